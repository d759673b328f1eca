name,figure,value
camas_mud,bench_burst_cycles,3265
camas_mud,bench_slot_cycles,25280
camas_mud,cell_area_um2,790979
camas_mud,core_area_um2,6.13921e+06
camas_mud,die_area_um2,6.24511e+06
camas_mud,excepted_endpoints,1492
camas_mud,exceptions,28
camas_mud,hold_slack_ns,0.099267
camas_mud,max_delays_ns,95.23
camas_mud,period_ns,12
camas_mud,power_mw,144.469
camas_mud,setup_slack_ns,0.948331
camas_mud,synth_cells,72874
camas_mud,timed_endpoints,43099
camas_mud,wire_length_um,4.3391e+06
