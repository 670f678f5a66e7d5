name,figure,value
marb,bench_grants_per_cycle,1
marb,bench_rd_gbps,13.605
marb,cell_area_um2,16456.1
marb,core_area_um2,46656
marb,die_area_um2,47593.8
marb,excepted_endpoints,188
marb,exceptions,17
marb,hold_slack_ns,0.012106
marb,max_delays_ns,6.176
marb,period_ns,1.176
marb,power_mw,105.95
marb,setup_slack_ns,0.062815
marb,synth_cells,78306
marb,timed_endpoints,111664
marb,wire_length_um,784698
marb_1g,bench_grants_per_cycle,1
marb_1g,bench_rd_gbps,16
marb_1g,cell_area_um2,16446.1
marb_1g,core_area_um2,46656
marb_1g,die_area_um2,47593.8
marb_1g,excepted_endpoints,188
marb_1g,exceptions,17
marb_1g,hold_slack_ns,0.002515
marb_1g,max_delays_ns,6
marb_1g,period_ns,1
marb_1g,power_mw,124.989
marb_1g,setup_slack_ns,0.071716
marb_1g,synth_cells,78363
marb_1g,timed_endpoints,111664
marb_1g,wire_length_um,797246
marb_1g_eco,bench_grants_per_cycle,1
marb_1g_eco,bench_rd_gbps,16
marb_1g_eco,cell_area_um2,16534.2
marb_1g_eco,core_area_um2,46656
marb_1g_eco,die_area_um2,47593.8
marb_1g_eco,excepted_endpoints,188
marb_1g_eco,exceptions,17
marb_1g_eco,hold_slack_ns,0.012962
marb_1g_eco,max_delays_ns,6
marb_1g_eco,period_ns,1
marb_1g_eco,power_mw,125.38
marb_1g_eco,setup_slack_ns,0.012358
marb_1g_eco,synth_cells,78363
marb_1g_eco,timed_endpoints,111664
marb_1g_eco,wire_length_um,930696
marb_eco,bench_grants_per_cycle,1
marb_eco,bench_rd_gbps,13.605
marb_eco,cell_area_um2,16516.5
marb_eco,core_area_um2,46656
marb_eco,die_area_um2,47593.8
marb_eco,excepted_endpoints,188
marb_eco,exceptions,17
marb_eco,hold_slack_ns,0.008959
marb_eco,max_delays_ns,6.176
marb_eco,period_ns,1.176
marb_eco,power_mw,106.261
marb_eco,setup_slack_ns,0.017341
marb_eco,synth_cells,78306
marb_eco,timed_endpoints,111664
marb_eco,wire_length_um,913543
marb_meco,bench_grants_per_cycle,1
marb_meco,bench_pressure_changes_h0,278
marb_meco,bench_pressure_changes_h1,2
marb_meco,bench_rd_gbps,13.605
marb_meco,cell_area_um2,16516.5
marb_meco,core_area_um2,46656
marb_meco,die_area_um2,47593.8
marb_meco,excepted_endpoints,188
marb_meco,exceptions,17
marb_meco,hold_slack_ns,0.008221
marb_meco,max_delays_ns,6.176
marb_meco,period_ns,1.176
marb_meco,power_mw,106.266
marb_meco,setup_slack_ns,0.014864
marb_meco,synth_cells,78520
marb_meco,timed_endpoints,111688
marb_meco,wire_length_um,917765
