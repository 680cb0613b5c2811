name,figure,value
ceq,bench_chunk_cycles,3856
ceq,bench_power_end_ns,91272
ceq,bench_power_start_ns,50072
ceq,cell_area_um2,19555.9
ceq,core_area_um2,45425.1
ceq,die_area_um2,47296.7
ceq,excepted_endpoints,24
ceq,exceptions,17
ceq,hold_slack_ns,0.008044
ceq,max_delays_ns,4.71266
ceq,period_ns,0.90422
ceq,power_mw,100.823
ceq,setup_slack_ns,0.007152
ceq,synth_cells,136304
ceq,timed_endpoints,125966
ceq,wire_length_um,1.05197e+06
