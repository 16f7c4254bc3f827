# Sarawak-ACKAGG sign-off of the grid ECO on release 1.1's layout
# The settings are the base configuration's. The layout is the ECO's, the
# feed points lie under the assumed bump array at its worst phase, and the
# released database is the start of the [frozen] table.
include = ["signoff/ackagg.limits.toml", "signoff/ackagg_grid.bumps.toml"]
# No name is set, so the run record and the pending rows go by the file's name.
design = "design.json"

# The timing audit searches from every input twice, about 3 s an input at this
# size, and took 2 h 41 min on the routed layout, so its time-out is 8 hours.
patience = 8

# clk and axi_clk come from one root, axi_clk divided by two outside the block
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/ackagg/synth/ackagg.v"
def = "build/ackagg/grid/ackagg.def"
gds = "build/ackagg/grid/ackagg.gds"

# Only the supply grid above M7 may change: M8, V8 and M9.
[frozen]
start = "build/ackagg/final/ackagg.def"
keep = ["ports", "netlist", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7"]

# the ECO's own target: the drop at the worst phase of the bump array
[[goal]]
figure = "ir_drop_pct"
max = 3.0

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/ackagg_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ackagg_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# ports that the specification's budgets leave out
# Resets are registered at their pins, and get half a period of their clock.
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "axi_rst_n"
modes = ["func"]
input_ns = [0.0, 0.940]
driver = "BUFx2_ASAP7_75t_R"

# scan ports carry no data in the functional mode but stay timed
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*clk"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"

# shift mode at 100 MHz: the tester gets a fifth of the period each way
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# structure: what the netlist holds on purpose
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from clk registers to axi_clk registers"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp*", "s_axi_rresp*"]
reason = "every AXI4-Lite access ends with OKAY, as the interface specification states"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awprot*", "s_axi_arprot*", "s_axi_wstrb[3]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "address bits [1:0] and the protection bits are ignored, and no writable field lies in byte 3"
