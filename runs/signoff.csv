name,figure,value
ackagg,bench_ack_latency_max_cycles,12
ackagg,bench_hot_link_fixed_hot_acks_per_cycle,1
ackagg,bench_hot_link_fixed_other_deferred_pct,0
ackagg,bench_hot_link_fixed_other_latency_max,12
ackagg,bench_hot_link_fixed_records_per_cycle,8
ackagg,bench_hot_link_held_hot_acks_per_cycle,0.999
ackagg,bench_hot_link_held_other_deferred_pct,0
ackagg,bench_hot_link_held_other_latency_max,12
ackagg,bench_hot_link_held_records_per_cycle,8
ackagg,bench_hot_link_random_hot_acks_per_cycle,0.894
ackagg,bench_hot_link_random_other_deferred_pct,0.478
ackagg,bench_hot_link_random_other_latency_max,25
ackagg,bench_hot_link_random_records_per_cycle,8
ackagg,bench_passthrough_max_cycles,2
ackagg,bench_passthrough_min_cycles,2
ackagg,bench_random_link_acks_per_cycle,5.927
ackagg,bench_random_link_deferred_pct,25.6
ackagg,bench_records_per_cycle,8
ackagg,cell_area_um2,18958.6
ackagg,core_area_um2,44613.9
ackagg,die_area_um2,45675.3
ackagg,excepted_endpoints,0
ackagg,exceptions,2
ackagg,hold_slack_ns,0.009156
ackagg,period_ns,0.941
ackagg,power_mw,145.645
ackagg,setup_slack_ns,0.021482
ackagg,synth_cells,119528
ackagg,timed_endpoints,86548
ackagg,wire_length_um,1.42796e+06
