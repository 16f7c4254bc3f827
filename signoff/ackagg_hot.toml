# Sarawak-ACKAGG sign-off of release 1.3, the fix for an overloaded link
# The fix and its bench phases are patches on copies of the RTL and bench
# (eco/hot_link_rtl.patch, eco/hot_link_tb.patch). The fixed RTL is
# implemented whole with the frozen flow and the grid ECO. The settings are
# release 1.2's, and its database is the start of the [frozen] table. The
# feed points lie under the bump array at the worst phase of this layout's
# own sweep.
include = ["signoff/ackagg.limits.toml", "signoff/ackagg_hot.bumps.toml"]
# No name is set, so the run record and the pending rows go by the file's name.
design = "eco/hot_link.json"

# The timing audit searches from every input twice, about 3 s an input at this
# size, so its time-out is 8 hours.
patience = 8

# clk and axi_clk come from one root, axi_clk divided by two outside the block
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/hot/full/ackagg/synth/ackagg.v"
def = "build/hot/full/ackagg/grid/ackagg.def"
gds = "build/hot/full/ackagg/grid/ackagg.gds"

# A new placement and clock tree; the block's edge, its pins and the supply
# grid above M7 stay as release 1.2 has them.
[frozen]
start = "build/ackagg/grid/ackagg.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["M8", "V8", "M9"]

# release 1.3's own targets: the hot-link phases of test=backpressure
[[goal]]
figure = "bench_hot_link_fixed_records_per_cycle"
min = 8.0

[[goal]]
figure = "bench_hot_link_random_records_per_cycle"
min = 8.0

[[goal]]
figure = "bench_hot_link_held_records_per_cycle"
min = 8.0

[[goal]]
figure = "bench_hot_link_fixed_hot_acks_per_cycle"
min = 0.8

[[goal]]
figure = "bench_hot_link_random_hot_acks_per_cycle"
min = 0.8

[[goal]]
figure = "bench_hot_link_held_hot_acks_per_cycle"
min = 0.8

[[goal]]
figure = "bench_hot_link_fixed_other_latency_max"
max = 13

[[goal]]
figure = "bench_hot_link_held_other_latency_max"
max = 13

[[goal]]
figure = "bench_hot_link_fixed_other_deferred_pct"
max = 0.0

[[goal]]
figure = "bench_hot_link_held_other_deferred_pct"
max = 0.0

[[goal]]
figure = "bench_hot_link_random_other_deferred_pct"
max = 2.0

# a backlog at the east end drains once the links are free
[[goal]]
figure = "bench_staggered_hold_latency_max"
max = 13

[[goal]]
figure = "bench_staggered_hold_deferred_pct"
max = 0.0

[[goal]]
figure = "bench_hot_link_staggered_other_latency_max"
max = 13

[[goal]]
figure = "bench_hot_link_staggered_other_deferred_pct"
max = 0.0

[[goal]]
figure = "bench_held_turns_after_latency_max"
max = 13

# the pairs of an aligned hot link share it
[[goal]]
figure = "bench_aligned_hot_pair_share_min_pct"
min = 33.3

# a link that three banks load carries the hot link's rate
[[goal]]
figure = "bench_hot_link_three_banks_hot_acks_per_cycle"
min = 0.8

# a burst to a link whose hot mark is clear defers no other link's ack
[[goal]]
figure = "bench_hot_link_burst_other_deferred"
max = 0

[[goal]]
figure = "bench_hot_link_burst_other_latency_max"
max = 13

# links of the banks' own keep their latency beside a hot and a shared link
[[goal]]
figure = "bench_own_beside_hot4_latency_max"
max = 13

[[goal]]
figure = "bench_own_beside_hot4_deferred"
max = 0

[[goal]]
figure = "bench_own_beside_hot5_latency_max"
max = 13

[[goal]]
figure = "bench_own_beside_hot5_deferred"
max = 0

# a burst to a link whose mark is clear beside three held hot links
[[goal]]
figure = "bench_held_burst_credit_free_latency_max"
max = 13

[[goal]]
figure = "bench_held_burst_credit_free_deferred"
max = 0

# the drop at the worst phase of the bump array stays within the limit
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
