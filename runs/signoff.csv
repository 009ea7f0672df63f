name,figure,value
hsu,bench_fire_latency_cycles,6
hsu,bench_idle_end_ns,26984
hsu,bench_idle_start_ns,178
hsu,bench_line_cycles,526
hsu,bench_readout_cycles,264
hsu,bench_workload_end_ns,76702
hsu,bench_workload_start_ns,34524
hsu,cell_area_um2,2.08037e+06
hsu,core_area_um2,6.6574e+06
hsu,die_area_um2,6.71974e+06
hsu,excepted_endpoints,15036
hsu,exceptions,12
hsu,hold_slack_ns,0.086152
hsu,max_delays_ns,6.4
hsu,period_ns,6.6667
hsu,power_mw,76.3797
hsu,setup_slack_ns,0.298233
hsu,synth_cells,85567
hsu,timed_endpoints,91761
hsu,wire_length_um,1.03067e+07
hsu_150-0.1.3,bench_fire_latency_cycles,6
hsu_150-0.1.3,bench_idle_end_ns,26984
hsu_150-0.1.3,bench_idle_start_ns,178
hsu_150-0.1.3,bench_line_cycles,526
hsu_150-0.1.3,bench_readout_cycles,264
hsu_150-0.1.3,bench_workload_end_ns,76702
hsu_150-0.1.3,bench_workload_start_ns,34524
hsu_150-0.1.3,cell_area_um2,2.08057e+06
hsu_150-0.1.3,core_area_um2,6.6574e+06
hsu_150-0.1.3,die_area_um2,6.71974e+06
hsu_150-0.1.3,eco_cells_touched,615
hsu_150-0.1.3,excepted_endpoints,14240
hsu_150-0.1.3,exceptions,12
hsu_150-0.1.3,hold_slack_ns,0.095481
hsu_150-0.1.3,max_delays_ns,6.4
hsu_150-0.1.3,patch_cells_touched,589
hsu_150-0.1.3,period_ns,6.6667
hsu_150-0.1.3,power_mw,146.27
hsu_150-0.1.3,setup_slack_ns,0.298122
hsu_150-0.1.3,synth_cells,85567
hsu_150-0.1.3,timed_endpoints,91761
hsu_150-0.1.3,wire_length_um,1.03072e+07
hsu_150-0.1.4,bench_fire_latency_cycles,6
hsu_150-0.1.4,bench_idle_end_ns,26984
hsu_150-0.1.4,bench_idle_start_ns,178
hsu_150-0.1.4,bench_line_cycles,526
hsu_150-0.1.4,bench_readout_cycles,264
hsu_150-0.1.4,bench_workload_end_ns,76702
hsu_150-0.1.4,bench_workload_start_ns,34524
hsu_150-0.1.4,cell_area_um2,2.08057e+06
hsu_150-0.1.4,core_area_um2,6.6574e+06
hsu_150-0.1.4,die_area_um2,6.71974e+06
hsu_150-0.1.4,eco_cells_touched,615
hsu_150-0.1.4,excepted_endpoints,14240
hsu_150-0.1.4,exceptions,12
hsu_150-0.1.4,hold_slack_ns,0.008807
hsu_150-0.1.4,max_delays_ns,6.4
hsu_150-0.1.4,patch_cells_touched,589
hsu_150-0.1.4,period_ns,6.6667
hsu_150-0.1.4,power_mw,147.831
hsu_150-0.1.4,setup_slack_ns,0.111806
hsu_150-0.1.4,synth_cells,85567
hsu_150-0.1.4,timed_endpoints,91761
hsu_150-0.1.4,wire_length_um,1.03072e+07
hsu_156,bench_fire_latency_cycles,6
hsu_156,bench_idle_end_ns,26984
hsu_156,bench_idle_start_ns,178
hsu_156,bench_line_cycles,526
hsu_156,bench_readout_cycles,264
hsu_156,bench_workload_end_ns,76702
hsu_156,bench_workload_start_ns,34524
hsu_156,cell_area_um2,2.08043e+06
hsu_156,core_area_um2,6.6574e+06
hsu_156,die_area_um2,6.71974e+06
hsu_156,eco_cells_touched,45
hsu_156,excepted_endpoints,15036
hsu_156,exceptions,12
hsu_156,hold_slack_ns,0.08613
hsu_156,max_delays_ns,6.4
hsu_156,period_ns,6.4103
hsu_156,power_mw,79.2043
hsu_156,setup_slack_ns,0.162165
hsu_156,synth_cells,85567
hsu_156,timed_endpoints,91761
hsu_156,wire_length_um,1.03069e+07
hsu_156-0.1.3,bench_fire_latency_cycles,6
hsu_156-0.1.3,bench_idle_end_ns,26984
hsu_156-0.1.3,bench_idle_start_ns,178
hsu_156-0.1.3,bench_line_cycles,526
hsu_156-0.1.3,bench_readout_cycles,264
hsu_156-0.1.3,bench_workload_end_ns,76702
hsu_156-0.1.3,bench_workload_start_ns,34524
hsu_156-0.1.3,cell_area_um2,2.08213e+06
hsu_156-0.1.3,core_area_um2,6.6574e+06
hsu_156-0.1.3,die_area_um2,6.71974e+06
hsu_156-0.1.3,eco_cells_touched,1021
hsu_156-0.1.3,excepted_endpoints,14240
hsu_156-0.1.3,exceptions,12
hsu_156-0.1.3,hold_slack_ns,0.09542
hsu_156-0.1.3,max_delays_ns,6.4
hsu_156-0.1.3,patch_cells_touched,589
hsu_156-0.1.3,period_ns,6.4103
hsu_156-0.1.3,power_mw,151.983
hsu_156-0.1.3,setup_slack_ns,0.301255
hsu_156-0.1.3,synth_cells,85567
hsu_156-0.1.3,timed_endpoints,91761
hsu_156-0.1.3,wire_length_um,1.03091e+07
hsu_156-0.1.4,bench_fire_latency_cycles,6
hsu_156-0.1.4,bench_idle_end_ns,26984
hsu_156-0.1.4,bench_idle_start_ns,178
hsu_156-0.1.4,bench_line_cycles,526
hsu_156-0.1.4,bench_readout_cycles,264
hsu_156-0.1.4,bench_workload_end_ns,76702
hsu_156-0.1.4,bench_workload_start_ns,34524
hsu_156-0.1.4,cell_area_um2,2.08213e+06
hsu_156-0.1.4,core_area_um2,6.6574e+06
hsu_156-0.1.4,die_area_um2,6.71974e+06
hsu_156-0.1.4,eco_cells_touched,1021
hsu_156-0.1.4,excepted_endpoints,14240
hsu_156-0.1.4,exceptions,12
hsu_156-0.1.4,hold_slack_ns,0.013294
hsu_156-0.1.4,max_delays_ns,6.4
hsu_156-0.1.4,patch_cells_touched,589
hsu_156-0.1.4,period_ns,6.4103
hsu_156-0.1.4,power_mw,153.605
hsu_156-0.1.4,setup_slack_ns,0.109286
hsu_156-0.1.4,synth_cells,85567
hsu_156-0.1.4,timed_endpoints,91761
hsu_156-0.1.4,wire_length_um,1.03091e+07
