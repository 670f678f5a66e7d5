name,figure,value
marb,bench_grants_per_cycle,1
marb,bench_rd_gbps,13.605
marb,cell_area_um2,16764.8
marb,core_area_um2,46656
marb,die_area_um2,47593.8
marb,excepted_endpoints,188
marb,exceptions,17
marb,hold_slack_ns,0.005134
marb,max_delays_ns,6.176
marb,period_ns,1.176
marb,power_mw,105.511
marb,setup_slack_ns,0.070387
marb,synth_cells,78097
marb,timed_endpoints,111228
marb,wire_length_um,808929
