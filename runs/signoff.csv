name,figure,value
saft,bench_column_cycles,384
saft,bench_mbist_cycles,5129
saft,cell_area_um2,473410
saft,core_area_um2,7.16498e+06
saft,die_area_um2,7.22141e+06
saft,excepted_endpoints,1920
saft,exceptions,11
saft,hold_slack_ns,0.131152
saft,max_delays_ns,22.5
saft,period_ns,10
saft,power_mw,190.932
saft,setup_slack_ns,0.281352
saft,synth_cells,28776
saft,timed_endpoints,53727
saft,wire_length_um,2.33115e+06
