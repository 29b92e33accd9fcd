name,figure,value
saft,bench_column_cycles,384
saft,bench_mbist_cycles,5129
saft,cell_area_um2,465443
saft,core_area_um2,7.16498e+06
saft,die_area_um2,7.22141e+06
saft,excepted_endpoints,1794
saft,exceptions,11
saft,hold_slack_ns,0.127725
saft,max_delays_ns,12.5
saft,period_ns,12.5
saft,power_mw,175.974
saft,setup_slack_ns,0.983072
saft,synth_cells,26940
saft,timed_endpoints,53202
saft,wire_length_um,2.19331e+06
