name,figure,value
mlseg,cell_area_um2,569725
mlseg,core_area_um2,3.43739e+06
mlseg,die_area_um2,3.56663e+06
mlseg,excepted_endpoints,2288
mlseg,exceptions,5
mlseg,hold_slack_ns,-0.164748
mlseg,max_delays_ns,48.695
mlseg,period_ns,8.695
mlseg,power_mw,135.993
mlseg,setup_slack_ns,0.37363
mlseg,timed_endpoints,23149
mlseg,wire_length_um,1.81686e+06
