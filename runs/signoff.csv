name,figure,value
marb,bench_grants_per_cycle,1
marb,bench_rd_gbps,13.605
marb,cell_area_um2,16269.5
marb,core_area_um2,46656
marb,die_area_um2,47593.8
marb,excepted_endpoints,188
marb,exceptions,17
marb,hold_slack_ns,0.013531
marb,max_delays_ns,6.176
marb,period_ns,1.176
marb,power_mw,105.364
marb,setup_slack_ns,0.081193
marb,synth_cells,78097
marb,timed_endpoints,111228
marb,wire_length_um,801051
marb_eco,bench_grants_per_cycle,1
marb_eco,bench_rd_gbps,13.605
marb_eco,cell_area_um2,16370.1
marb_eco,core_area_um2,46656
marb_eco,die_area_um2,47593.8
marb_eco,excepted_endpoints,188
marb_eco,exceptions,17
marb_eco,hold_slack_ns,0.006407
marb_eco,max_delays_ns,6.176
marb_eco,period_ns,1.176
marb_eco,power_mw,105.694
marb_eco,setup_slack_ns,0.025206
marb_eco,synth_cells,78097
marb_eco,timed_endpoints,111228
marb_eco,wire_length_um,937806
