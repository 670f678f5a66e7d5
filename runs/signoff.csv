name,figure,value
marb,bench_grants_per_cycle,1
marb,bench_rd_gbps,13.605
marb,cell_area_um2,16954.4
marb,core_area_um2,46656
marb,die_area_um2,47593.8
marb,excepted_endpoints,188
marb,exceptions,17
marb,hold_slack_ns,0.010715
marb,max_delays_ns,6.176
marb,period_ns,1.176
marb,power_mw,105.487
marb,setup_slack_ns,0.086585
marb,synth_cells,78097
marb,timed_endpoints,111228
marb,wire_length_um,810235
