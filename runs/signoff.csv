name,figure,value
saft,bench_column_cycles,384
saft,bench_mbist_cycles,5129
saft,cell_area_um2,460532
saft,core_area_um2,7.16498e+06
saft,die_area_um2,7.22141e+06
saft,excepted_endpoints,1838
saft,exceptions,11
saft,hold_slack_ns,0.12657
saft,max_delays_ns,22.5
saft,period_ns,10
saft,power_mw,188.837
saft,setup_slack_ns,0.256677
saft,synth_cells,28218
saft,timed_endpoints,52282
saft,wire_length_um,2.32027e+06
