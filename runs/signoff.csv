name,figure,value
tm_partition,bench_accepted_per_kcycle,3997
tm_partition,bench_delivered_per_kcycle,3987
tm_partition,bench_four_single_min_limit_per_kcycle,4000
tm_partition,bench_four_single_port0_per_kcycle,1000
tm_partition,bench_four_single_port1_per_kcycle,1000
tm_partition,bench_four_single_port2_per_kcycle,1000
tm_partition,bench_four_single_port3_per_kcycle,1000
tm_partition,bench_four_single_queues_per_kcycle,4000
tm_partition,bench_partial_busy_per_kcycle,1000
tm_partition,bench_read_latency_cycles,10
tm_partition,bench_read_latency_spread_cycles,0
tm_partition,bench_single_busy_per_kcycle,1000
tm_partition,bench_single_queue_per_kcycle,1000
tm_partition,bench_watchdog_wait_alone_cycles,15
tm_partition,bench_watchdog_wait_behind_walk_cycles,243
tm_partition,cell_area_um2,3086.05
tm_partition,core_area_um2,19161.6
tm_partition,die_area_um2,19796.4
tm_partition,excepted_endpoints,0
tm_partition,exceptions,2
tm_partition,hold_slack_ns,0.013445
tm_partition,period_ns,1
tm_partition,power_mw,76.0652
tm_partition,setup_slack_ns,0.062463
tm_partition,synth_cells,11714
tm_partition,timed_endpoints,22238
tm_partition,wire_length_um,363220
tm_slice,bench_accepted_per_kcycle,4000
tm_slice,bench_delivered_per_kcycle,3788
tm_slice,bench_four_single_queues_per_kcycle,3250
tm_slice,bench_read_latency_cycles,10
tm_slice,bench_read_latency_spread_cycles,0
tm_slice,bench_single_queue_per_kcycle,1000
tm_slice,cell_area_um2,23036.3
tm_slice,core_area_um2,146996
tm_slice,die_area_um2,146996
tm_slice,excepted_endpoints,0
tm_slice,exceptions,2
tm_slice,hold_slack_ns,0.021165
tm_slice,period_ns,1
tm_slice,power_mw,427.473
tm_slice,setup_slack_ns,0.016185
tm_slice,synth_cells,138969
tm_slice,timed_endpoints,90430
tm_slice,wire_length_um,1.91944e+06
