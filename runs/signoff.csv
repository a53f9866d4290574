name,figure,value
petrolia_dfs,bench_pulse_latency_cycles,20
petrolia_dfs,bench_samples_end_ns,487620
petrolia_dfs,bench_samples_per_cycle,2
petrolia_dfs,bench_samples_start_ns,8171.1
petrolia_dfs,cell_area_um2,828496
petrolia_dfs,core_area_um2,5.01509e+06
petrolia_dfs,die_area_um2,5.11769e+06
petrolia_dfs,die_aspect_ratio,1.6
petrolia_dfs,excepted_endpoints,754
petrolia_dfs,exceptions,13
petrolia_dfs,hold_slack_ns,0.051273
petrolia_dfs,max_delays_ns,54
petrolia_dfs,period_ns,13.0208
petrolia_dfs,power_mw,90.027
petrolia_dfs,pulse_latency_spread_cycles,0
petrolia_dfs,setup_slack_ns,0.375881
petrolia_dfs,synth_cells,70932
petrolia_dfs,timed_endpoints,41447
petrolia_dfs,wire_length_um,3.4499e+06
petrolia_dfs_eco,bench_pulse_latency_cycles,20
petrolia_dfs_eco,bench_samples_end_ns,468145
petrolia_dfs_eco,bench_samples_per_cycle,2
petrolia_dfs_eco,bench_samples_start_ns,7844.8
petrolia_dfs_eco,cell_area_um2,828709
petrolia_dfs_eco,core_area_um2,5.01509e+06
petrolia_dfs_eco,die_area_um2,5.11769e+06
petrolia_dfs_eco,die_aspect_ratio,1.6
petrolia_dfs_eco,excepted_endpoints,754
petrolia_dfs_eco,exceptions,13
petrolia_dfs_eco,hold_slack_ns,0.050956
petrolia_dfs_eco,max_delays_ns,54
petrolia_dfs_eco,period_ns,12.5
petrolia_dfs_eco,power_mw,92.2519
petrolia_dfs_eco,pulse_latency_spread_cycles,0
petrolia_dfs_eco,setup_slack_ns,0.293905
petrolia_dfs_eco,synth_cells,70932
petrolia_dfs_eco,timed_endpoints,41447
petrolia_dfs_eco,wire_length_um,3.45004e+06
