name,figure,value
bogra_bme,bench_cycles,102781
bogra_bme,bench_re_per_panel_cycle,2
bogra_bme,bench_result_latency_cycles,153
bogra_bme,cell_area_um2,8592.36
bogra_bme,core_area_um2,19166.3
bogra_bme,die_area_um2,20407.3
bogra_bme,excepted_endpoints,0
bogra_bme,exceptions,2
bogra_bme,hold_slack_ns,0.00794
bogra_bme,period_ns,1
bogra_bme,power_mw,66.6647
bogra_bme,setup_slack_ns,0.076379
bogra_bme,synth_cells,58399
bogra_bme,timed_endpoints,34332
bogra_bme,wire_length_um,315525
bogra_bme_p4,bench_cycles,102877
bogra_bme_p4,bench_re_per_panel_cycle,2
bogra_bme_p4,bench_result_latency_cycles,153
bogra_bme_p4,cell_area_um2,11113
bogra_bme_p4,core_area_um2,24910.8
bogra_bme_p4,die_area_um2,26326.4
bogra_bme_p4,excepted_endpoints,0
bogra_bme_p4,exceptions,2
bogra_bme_p4,hold_slack_ns,0.004835
bogra_bme_p4,period_ns,1
bogra_bme_p4,power_mw,86.7469
bogra_bme_p4,setup_slack_ns,0.017656
bogra_bme_p4,synth_cells,74725
bogra_bme_p4,timed_endpoints,44698
bogra_bme_p4,wire_length_um,581649
bogra_bme_p4_1g1,bench_cycles,102877
bogra_bme_p4_1g1,bench_re_per_panel_cycle,2
bogra_bme_p4_1g1,bench_result_latency_cycles,153
bogra_bme_p4_1g1,cell_area_um2,11029.6
bogra_bme_p4_1g1,core_area_um2,24910.8
bogra_bme_p4_1g1,die_area_um2,26326.4
bogra_bme_p4_1g1,excepted_endpoints,0
bogra_bme_p4_1g1,exceptions,2
bogra_bme_p4_1g1,hold_slack_ns,0.01108
bogra_bme_p4_1g1,period_ns,0.909
bogra_bme_p4_1g1,power_mw,95.3085
bogra_bme_p4_1g1,setup_slack_ns,0.009143
bogra_bme_p4_1g1,synth_cells,74594
bogra_bme_p4_1g1,timed_endpoints,44666
bogra_bme_p4_1g1,wire_length_um,506677
bogra_bme_p4_eco1,bench_cycles,102877
bogra_bme_p4_eco1,bench_re_per_panel_cycle,2
bogra_bme_p4_eco1,bench_result_latency_cycles,153
bogra_bme_p4_eco1,cell_area_um2,11165.1
bogra_bme_p4_eco1,core_area_um2,24910.8
bogra_bme_p4_eco1,die_area_um2,26326.4
bogra_bme_p4_eco1,excepted_endpoints,0
bogra_bme_p4_eco1,exceptions,2
bogra_bme_p4_eco1,hold_slack_ns,0.009241
bogra_bme_p4_eco1,period_ns,1
bogra_bme_p4_eco1,power_mw,86.7524
bogra_bme_p4_eco1,setup_slack_ns,0.002103
bogra_bme_p4_eco1,synth_cells,74662
bogra_bme_p4_eco1,timed_endpoints,44698
bogra_bme_p4_eco1,wire_length_um,560278
