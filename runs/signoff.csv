name,figure,value
htp,bench_ingress_stall_cycles,0
htp,bench_latency_cycles,14
htp,bench_line_cycles,2061
htp,cell_area_um2,850121
htp,core_area_um2,2.08899e+06
htp,die_area_um2,2.21677e+06
htp,excepted_endpoints,12176
htp,exceptions,12
htp,hold_slack_ns,0.067141
htp,max_delays_ns,69.708
htp,period_ns,9.708
htp,power_mw,21.536
htp,setup_slack_ns,0.115143
htp,synth_cells,49740
htp,timed_endpoints,37434
htp,wire_length_um,3.34316e+06
