name,figure,value
saft,bench_column_cycles,384
saft,bench_mbist_cycles,5129
saft,cell_area_um2,473500
saft,core_area_um2,7.16498e+06
saft,die_area_um2,7.22141e+06
saft,excepted_endpoints,1796
saft,exceptions,11
saft,hold_slack_ns,0.120438
saft,max_delays_ns,22.5
saft,period_ns,10
saft,power_mw,223.581
saft,setup_slack_ns,0.261258
saft,synth_cells,27931
saft,timed_endpoints,53757
saft,wire_length_um,2.27415e+06
