name,figure,value
hsu,bench_fire_latency_cycles,6
hsu,bench_idle_end_ns,26984
hsu,bench_idle_start_ns,178
hsu,bench_line_cycles,526
hsu,bench_readout_cycles,264
hsu,bench_workload_end_ns,76702
hsu,bench_workload_start_ns,34524
hsu,cell_area_um2,2.09955e+06
hsu,core_area_um2,6.6574e+06
hsu,die_area_um2,6.71974e+06
hsu,excepted_endpoints,15036
hsu,exceptions,12
hsu,hold_slack_ns,0.107035
hsu,max_delays_ns,6.4
hsu,period_ns,6.6667
hsu,power_mw,75.4823
hsu,setup_slack_ns,0.294696
hsu,synth_cells,85567
hsu,timed_endpoints,91761
hsu,wire_length_um,1.03132e+07
