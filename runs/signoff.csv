name,figure,value
chalawan_lbt,bench_busy_latency_cycles,6
chalawan_lbt,bench_histogram_clear_crossover_cycles,6
chalawan_lbt,bench_irq_clear_cycle,7
chalawan_lbt,bench_long_burst_cycles,67213
chalawan_lbt,bench_long_burst_windows,1100
chalawan_lbt,bench_release_crossover_offset,0
chalawan_lbt,bench_stream_msps,245.76
chalawan_lbt,bench_workload_bursts,69
chalawan_lbt,bench_workload_detection_event,1
chalawan_lbt,bench_workload_records_both,16
chalawan_lbt,bench_workload_records_lte_laa,18
chalawan_lbt,bench_workload_records_nr_u,19
chalawan_lbt,bench_workload_syncs,76
chalawan_lbt,cell_area_um2,840318
chalawan_lbt,core_area_um2,3.21717e+06
chalawan_lbt,die_area_um2,3.29774e+06
chalawan_lbt,excepted_endpoints,18720
chalawan_lbt,exceptions,13
chalawan_lbt,hold_slack_ns,0.084447
chalawan_lbt,max_delays_ns,7.5
chalawan_lbt,period_ns,7.5
chalawan_lbt,power_mw,55.5902
chalawan_lbt,setup_slack_ns,0.313038
chalawan_lbt,synth_cells,39552
chalawan_lbt,timed_endpoints,39138
chalawan_lbt,wire_length_um,2.66949e+06
chalawan_lbt-eco,bench_busy_latency_cycles,6
chalawan_lbt-eco,bench_histogram_clear_crossover_cycles,6
chalawan_lbt-eco,bench_irq_clear_cycle,7
chalawan_lbt-eco,bench_long_burst_cycles,67266
chalawan_lbt-eco,bench_long_burst_windows,1100
chalawan_lbt-eco,bench_overrun_clear_crossover_offset,0
chalawan_lbt-eco,bench_overrun_read_last_seen_offset,-2
chalawan_lbt-eco,bench_release_crossover_offset,0
chalawan_lbt-eco,bench_stream_msps,245.76
chalawan_lbt-eco,bench_workload_bursts,65
chalawan_lbt-eco,bench_workload_detection_event,1
chalawan_lbt-eco,bench_workload_records_both,19
chalawan_lbt-eco,bench_workload_records_lte_laa,14
chalawan_lbt-eco,bench_workload_records_nr_u,20
chalawan_lbt-eco,bench_workload_syncs,79
chalawan_lbt-eco,cell_area_um2,803901
chalawan_lbt-eco,cells_moved_or_removed,0
chalawan_lbt-eco,core_area_um2,3.21717e+06
chalawan_lbt-eco,die_area_um2,3.29774e+06
chalawan_lbt-eco,excepted_endpoints,18728
chalawan_lbt-eco,exceptions,13
chalawan_lbt-eco,hold_slack_ns,0.069492
chalawan_lbt-eco,max_delays_ns,7.5
chalawan_lbt-eco,period_ns,7.5
chalawan_lbt-eco,power_mw,55.0913
chalawan_lbt-eco,setup_slack_ns,0.254722
chalawan_lbt-eco,synth_cells,39456
chalawan_lbt-eco,timed_endpoints,39187
chalawan_lbt-eco,wire_length_um,2.64645e+06
chalawan_lbt-eco2,bench_busy_latency_cycles,6
chalawan_lbt-eco2,bench_histogram_clear_crossover_cycles,6
chalawan_lbt-eco2,bench_irq_clear_cycle,7
chalawan_lbt-eco2,bench_long_burst_cycles,67213
chalawan_lbt-eco2,bench_long_burst_windows,1100
chalawan_lbt-eco2,bench_overrun_clear_crossover_offset,0
chalawan_lbt-eco2,bench_overrun_read_last_seen_offset,-2
chalawan_lbt-eco2,bench_release_crossover_offset,0
chalawan_lbt-eco2,bench_stream_msps,245.76
chalawan_lbt-eco2,bench_workload_bursts,69
chalawan_lbt-eco2,bench_workload_detection_event,1
chalawan_lbt-eco2,bench_workload_records_both,16
chalawan_lbt-eco2,bench_workload_records_lte_laa,18
chalawan_lbt-eco2,bench_workload_records_nr_u,19
chalawan_lbt-eco2,bench_workload_syncs,76
chalawan_lbt-eco2,cell_area_um2,840318
chalawan_lbt-eco2,core_area_um2,3.21717e+06
chalawan_lbt-eco2,die_area_um2,3.29774e+06
chalawan_lbt-eco2,excepted_endpoints,18724
chalawan_lbt-eco2,exceptions,13
chalawan_lbt-eco2,hold_slack_ns,0.084447
chalawan_lbt-eco2,max_delays_ns,7.5
chalawan_lbt-eco2,period_ns,7.5
chalawan_lbt-eco2,power_mw,55.6012
chalawan_lbt-eco2,setup_slack_ns,0.31156
chalawan_lbt-eco2,synth_cells,39491
chalawan_lbt-eco2,timed_endpoints,39145
chalawan_lbt-eco2,wire_length_um,2.67197e+06
