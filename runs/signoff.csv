name,figure,value
mtr,bench_target_cycles,37062
mtr,cell_area_um2,1.00395e+06
mtr,core_area_um2,3.40864e+06
mtr,die_area_um2,3.4915e+06
mtr,excepted_endpoints,3124
mtr,exceptions,20
mtr,hold_slack_ns,0.035048
mtr,max_delays_ns,7.518
mtr,period_ns,7.518
mtr,power_mw,84.1961
mtr,setup_slack_ns,0.758365
mtr,synth_cells,48765
mtr,timed_endpoints,63275
mtr,wire_length_um,3.28237e+06
