name,figure,value
marb,bench_grants_per_cycle,1
marb,bench_rd_gbps,13.605
marb,cell_area_um2,16401.4
marb,core_area_um2,46656
marb,die_area_um2,47593.8
marb,excepted_endpoints,188
marb,exceptions,17
marb,hold_slack_ns,0.012358
marb,max_delays_ns,6.176
marb,period_ns,1.176
marb,power_mw,106.015
marb,setup_slack_ns,0.037534
marb,synth_cells,78536
marb,timed_endpoints,111664
marb,wire_length_um,798640
marb_1g,bench_grants_per_cycle,1
marb_1g,bench_rd_gbps,16
marb_1g,cell_area_um2,16547.2
marb_1g,core_area_um2,46656
marb_1g,die_area_um2,47593.8
marb_1g,excepted_endpoints,188
marb_1g,exceptions,17
marb_1g,hold_slack_ns,0.012993
marb_1g,max_delays_ns,6
marb_1g,period_ns,1
marb_1g,power_mw,125.843
marb_1g,setup_slack_ns,0.046087
marb_1g,synth_cells,78593
marb_1g,timed_endpoints,111664
marb_1g,wire_length_um,801459
marb_1g_eco,bench_grants_per_cycle,1
marb_1g_eco,bench_rd_gbps,16
marb_1g_eco,cell_area_um2,16598.8
marb_1g_eco,core_area_um2,46656
marb_1g_eco,die_area_um2,47593.8
marb_1g_eco,excepted_endpoints,188
marb_1g_eco,exceptions,17
marb_1g_eco,hold_slack_ns,0.012728
marb_1g_eco,max_delays_ns,6
marb_1g_eco,period_ns,1
marb_1g_eco,power_mw,126.227
marb_1g_eco,setup_slack_ns,0.000438
marb_1g_eco,synth_cells,78593
marb_1g_eco,timed_endpoints,111664
marb_1g_eco,wire_length_um,935416
marb_eco,bench_grants_per_cycle,1
marb_eco,bench_rd_gbps,13.605
marb_eco,cell_area_um2,16460.6
marb_eco,core_area_um2,46656
marb_eco,die_area_um2,47593.8
marb_eco,excepted_endpoints,188
marb_eco,exceptions,17
marb_eco,hold_slack_ns,0.001656
marb_eco,max_delays_ns,6.176
marb_eco,period_ns,1.176
marb_eco,power_mw,106.367
marb_eco,setup_slack_ns,0.015946
marb_eco,synth_cells,78536
marb_eco,timed_endpoints,111664
marb_eco,wire_length_um,931250
marb_meco,bench_grants_per_cycle,1
marb_meco,bench_pressure_changes_h0,278
marb_meco,bench_pressure_changes_h1,2
marb_meco,bench_rd_gbps,13.605
marb_meco,cell_area_um2,16460.6
marb_meco,core_area_um2,46656
marb_meco,die_area_um2,47593.8
marb_meco,excepted_endpoints,188
marb_meco,exceptions,17
marb_meco,hold_slack_ns,0.001656
marb_meco,max_delays_ns,6.176
marb_meco,period_ns,1.176
marb_meco,power_mw,106.371
marb_meco,setup_slack_ns,0.016362
marb_meco,synth_cells,78705
marb_meco,timed_endpoints,111688
marb_meco,wire_length_um,936596
