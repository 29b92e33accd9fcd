name,figure,value
saft,bench_column_cycles,384
saft,bench_mbist_cycles,5129
saft,cell_area_um2,456888
saft,core_area_um2,7.16498e+06
saft,die_area_um2,7.22141e+06
saft,excepted_endpoints,1918
saft,exceptions,11
saft,hold_slack_ns,0.125947
saft,max_delays_ns,22.5
saft,period_ns,10
saft,power_mw,190.246
saft,setup_slack_ns,0.274287
saft,synth_cells,28421
saft,timed_endpoints,52443
saft,wire_length_um,2.34166e+06
