# Sarawak-ACKAGG sign-off limits, from the specification

kind = "block"
kit = "asap7"

# ceiling: the synthesized netlist may hold at most 1.5 times this. The
# specification's estimate was about 50,000 cells with scan; eight banks
# measured 113,278 at synthesis.
cells = 100000

[limits]
ir_drop_pct = 3

# signals on M1 to M7, M8 and M9 carry only the power mesh
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Static IR drop: the specification takes each SRAM at 4 mW at full rate. The
# register file's Liberty already gives it about 5.85 mW at the workload (both
# clock pins toggle every cycle), which covers that figure, so nothing is added
# on top of it.

# clocks: 1.0625 GHz core, 531.25 MHz AXI, 100 MHz scan shift
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.882
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# ingress links: the port receive logic is across the die, in both directions
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.520]
output_ns = [0.0, 0.520]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# egress links
[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# pass-through: the neighbours abut on both sides
[[timing.port]]
name = "pt_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# AXI4-Lite on axi_clk
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.940]
output_ns = [0.0, 0.940]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# throughput, latency and pass-through depth, as the testbench measures them
[[goal]]
figure = "bench_records_per_cycle"
min = 8.0

[[goal]]
figure = "bench_ack_latency_max_cycles"
max = 13

[[goal]]
figure = "bench_passthrough_min_cycles"
min = 2

[[goal]]
figure = "bench_passthrough_max_cycles"
max = 2

# outline fixed at RTL freeze: 3:1 at 48% of the frozen scan netlist,
# die 370.17 x 123.39 um
[[goal]]
figure = "die_area_um2"
min = 45600
max = 45700
