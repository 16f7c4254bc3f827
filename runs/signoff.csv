name,figure,value
ackagg,bench_ack_latency_max_cycles,12
ackagg,bench_passthrough_max_cycles,2
ackagg,bench_passthrough_min_cycles,2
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
ackagg,synth_cells,114804
ackagg,timed_endpoints,86548
ackagg,wire_length_um,1.42796e+06
ackagg_grid,bench_ack_latency_max_cycles,12
ackagg_grid,bench_passthrough_max_cycles,2
ackagg_grid,bench_passthrough_min_cycles,2
ackagg_grid,bench_records_per_cycle,8
ackagg_grid,cell_area_um2,18958.6
ackagg_grid,core_area_um2,44613.9
ackagg_grid,die_area_um2,45675.3
ackagg_grid,excepted_endpoints,0
ackagg_grid,exceptions,2
ackagg_grid,hold_slack_ns,0.009156
ackagg_grid,period_ns,0.941
ackagg_grid,power_mw,145.645
ackagg_grid,setup_slack_ns,0.021482
ackagg_grid,synth_cells,114804
ackagg_grid,timed_endpoints,86548
ackagg_grid,wire_length_um,1.42796e+06
ackagg_hot,bench_ack_latency_max_cycles,12
ackagg_hot,bench_aligned_hot_acks_per_cycle,1
ackagg_hot,bench_aligned_hot_other_latency_max,12
ackagg_hot,bench_aligned_hot_pair_share_min_pct,50
ackagg_hot,bench_aligned_hot_pair_wait_max,16
ackagg_hot,bench_burst_credit_free_deferred,0
ackagg_hot,bench_burst_credit_free_latency_max,22
ackagg_hot,bench_held_burst_credit_free_deferred,0
ackagg_hot,bench_held_burst_credit_free_latency_max,12
ackagg_hot,bench_held_hot_credit_free_deferred,0
ackagg_hot,bench_held_hot_credit_free_latency_max,12
ackagg_hot,bench_held_turns_after_contended,0
ackagg_hot,bench_held_turns_after_deferred_pct,0
ackagg_hot,bench_held_turns_after_latency_max,12
ackagg_hot,bench_held_turns_hold1_free_deferred_pct,0
ackagg_hot,bench_held_turns_hold1_free_latency_max,12
ackagg_hot,bench_held_turns_hold2_free_deferred_pct,0
ackagg_hot,bench_held_turns_hold2_free_latency_max,14
ackagg_hot,bench_held_turns_hold3_free_deferred_pct,0
ackagg_hot,bench_held_turns_hold3_free_latency_max,15
ackagg_hot,bench_held_turns_hold4_free_deferred_pct,0
ackagg_hot,bench_held_turns_hold4_free_latency_max,15
ackagg_hot,bench_hot_beside_stream_latency_max,18
ackagg_hot,bench_hot_link_burst_other_deferred,0
ackagg_hot,bench_hot_link_burst_other_deferred_pct,0
ackagg_hot,bench_hot_link_burst_other_latency_max,12
ackagg_hot,bench_hot_link_fixed_hot_acks_per_cycle,1
ackagg_hot,bench_hot_link_fixed_other_deferred_pct,0
ackagg_hot,bench_hot_link_fixed_other_latency_max,12
ackagg_hot,bench_hot_link_fixed_records_per_cycle,8
ackagg_hot,bench_hot_link_four_banks_hot_acks_per_cycle,0.967
ackagg_hot,bench_hot_link_held_hot_acks_per_cycle,0.998
ackagg_hot,bench_hot_link_held_other_deferred_pct,0
ackagg_hot,bench_hot_link_held_other_latency_max,12
ackagg_hot,bench_hot_link_held_records_per_cycle,8
ackagg_hot,bench_hot_link_random_hot_acks_per_cycle,1
ackagg_hot,bench_hot_link_random_other_deferred_pct,0.142
ackagg_hot,bench_hot_link_random_other_latency_max,20
ackagg_hot,bench_hot_link_random_records_per_cycle,8
ackagg_hot,bench_hot_link_staggered_hot_acks_per_cycle,1
ackagg_hot,bench_hot_link_staggered_other_deferred_pct,0
ackagg_hot,bench_hot_link_staggered_other_late_pct,0
ackagg_hot,bench_hot_link_staggered_other_latency_max,12
ackagg_hot,bench_hot_link_staggered_random_hot_acks_per_cycle,0.993
ackagg_hot,bench_hot_link_staggered_random_other_deferred_pct,0
ackagg_hot,bench_hot_link_staggered_random_other_late_pct,0
ackagg_hot,bench_hot_link_staggered_random_other_latency_max,12
ackagg_hot,bench_hot_link_staggered_random_records_per_cycle,8
ackagg_hot,bench_hot_link_staggered_records_per_cycle,8
ackagg_hot,bench_hot_link_three_banks_hot_acks_per_cycle,0.83
ackagg_hot,bench_hot_turns_2_pairs_acks_min,31
ackagg_hot,bench_hot_turns_4_pairs_acks_min,15
ackagg_hot,bench_own_beside_hot4_deferred,0
ackagg_hot,bench_own_beside_hot4_hot_acks_per_cycle,0.984
ackagg_hot,bench_own_beside_hot4_latency_max,12
ackagg_hot,bench_own_beside_hot5_deferred,0
ackagg_hot,bench_own_beside_hot5_hot_acks_per_cycle,0.975
ackagg_hot,bench_own_beside_hot5_latency_max,12
ackagg_hot,bench_pass_over_other_deferred,0
ackagg_hot,bench_pass_over_other_latency_max,13
ackagg_hot,bench_passthrough_max_cycles,2
ackagg_hot,bench_passthrough_min_cycles,2
ackagg_hot,bench_random_link_acks_per_cycle,7.603
ackagg_hot,bench_random_link_deferred_pct,4.938
ackagg_hot,bench_records_per_cycle,8
ackagg_hot,bench_staggered_hold_deferred_pct,0
ackagg_hot,bench_staggered_hold_late_pct,0
ackagg_hot,bench_staggered_hold_latency_max,12
ackagg_hot,cell_area_um2,23565.8
ackagg_hot,core_area_um2,44613.9
ackagg_hot,die_area_um2,45675.3
ackagg_hot,excepted_endpoints,0
ackagg_hot,exceptions,2
ackagg_hot,hold_slack_ns,0.008312
ackagg_hot,period_ns,0.941
ackagg_hot,power_mw,150.29
ackagg_hot,setup_slack_ns,0.015792
ackagg_hot,synth_cells,146741
ackagg_hot,timed_endpoints,86548
ackagg_hot,wire_length_um,1.66213e+06
