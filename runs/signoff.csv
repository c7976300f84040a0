name,figure,value
mlseg,bench_cycles,178801
mlseg,bench_field_cycles,129600
mlseg,bench_field_period_cycles,129600
mlseg,cell_area_um2,583522
mlseg,core_area_um2,2.97369e+06
mlseg,die_area_um2,2.99839e+06
mlseg,excepted_endpoints,2296
mlseg,exceptions,5
mlseg,hold_slack_ns,0.039052
mlseg,max_delays_ns,48.695
mlseg,period_ns,8.695
mlseg,power_mw,141.132
mlseg,setup_slack_ns,-0.333101
mlseg,synth_cells,26303
mlseg,timed_endpoints,23162
mlseg,wire_length_um,2.19098e+06
