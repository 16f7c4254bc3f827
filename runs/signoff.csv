name,figure,value
ackagg,bench_ack_latency_max_cycles,12
ackagg,bench_passthrough_max_cycles,2
ackagg,bench_passthrough_min_cycles,2
ackagg,bench_records_per_cycle,8
ackagg,cell_area_um2,19469.3
ackagg,core_area_um2,44613.9
ackagg,die_area_um2,45675.3
ackagg,hold_slack_ns,0.008434
ackagg,period_ns,0.941
ackagg,power_mw,209.147
ackagg,setup_slack_ns,0.033639
ackagg,synth_cells,113278
ackagg,wire_length_um,1.42492e+06
