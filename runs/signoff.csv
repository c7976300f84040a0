name,figure,value
mlseg,bench_cycles,178801
mlseg,bench_field_cycles,129600
mlseg,bench_field_period_cycles,129600
mlseg,cell_area_um2,593303
mlseg,core_area_um2,2.97369e+06
mlseg,die_area_um2,2.99839e+06
mlseg,excepted_endpoints,2396
mlseg,exceptions,5
mlseg,hold_slack_ns,0.052514
mlseg,max_delays_ns,48.695
mlseg,period_ns,8.695
mlseg,power_mw,145.197
mlseg,setup_slack_ns,0.205439
mlseg,synth_cells,26303
mlseg,timed_endpoints,23341
mlseg,wire_length_um,2.19151e+06
mlseg_final,bench_cycles,360699
mlseg_final,bench_field_cycles,129600
mlseg_final,bench_field_period_cycles,129600
mlseg_final,cell_area_um2,613247
mlseg_final,core_area_um2,2.97369e+06
mlseg_final,die_area_um2,2.99839e+06
mlseg_final,drop_cell_area_um2,47192.2
mlseg_final,drop_synth_cells,1275
mlseg_final,excepted_endpoints,2536
mlseg_final,exceptions,5
mlseg_final,hold_slack_ns,0.05933
mlseg_final,max_delays_ns,48.695
mlseg_final,period_ns,8.695
mlseg_final,plan_utilization_pct,55.7939
mlseg_final,power_mw,146.201
mlseg_final,setup_slack_ns,0.185073
mlseg_final,synth_cells,27578
mlseg_final,timed_endpoints,23991
mlseg_final,wire_length_um,2.29652e+06
mlseg_metal,bench_cycles,178797
mlseg_metal,bench_field_cycles,129600
mlseg_metal,bench_field_period_cycles,129600
mlseg_metal,cell_area_um2,593303
mlseg_metal,core_area_um2,2.97369e+06
mlseg_metal,die_area_um2,2.99839e+06
mlseg_metal,excepted_endpoints,2396
mlseg_metal,exceptions,5
mlseg_metal,hold_slack_ns,0.052514
mlseg_metal,max_delays_ns,48.695
mlseg_metal,period_ns,8.695
mlseg_metal,power_mw,145.146
mlseg_metal,setup_slack_ns,0.130894
mlseg_metal,synth_cells,26397
mlseg_metal,timed_endpoints,23345
mlseg_metal,wire_length_um,2.20286e+06
