name,figure,value
htp,bench_ingress_stall_cycles,0
htp,bench_latency_cycles,14
htp,bench_line_cycles,2061
htp,cell_area_um2,850460
htp,core_area_um2,2.08899e+06
htp,die_area_um2,2.21677e+06
htp,excepted_endpoints,12692
htp,exceptions,12
htp,hold_slack_ns,0.052873
htp,max_delays_ns,69.708
htp,period_ns,9.708
htp,power_mw,21.9119
htp,setup_slack_ns,0.269527
htp,synth_cells,50046
htp,timed_endpoints,37950
htp,wire_length_um,3.44476e+06
