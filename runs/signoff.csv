name,figure,value
mlseg,bench_cycles,178801
mlseg,bench_field_cycles,129600
mlseg,bench_field_period_cycles,129600
mlseg,cell_area_um2,583689
mlseg,core_area_um2,2.97369e+06
mlseg,die_area_um2,2.99839e+06
mlseg,excepted_endpoints,2290
mlseg,exceptions,5
mlseg,hold_slack_ns,0.051785
mlseg,max_delays_ns,48.695
mlseg,period_ns,8.695
mlseg,power_mw,144.259
mlseg,setup_slack_ns,0.154286
mlseg,synth_cells,26303
mlseg,timed_endpoints,23150
mlseg,wire_length_um,2.14997e+06
