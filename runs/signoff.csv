name,figure,value
camas_mud,bench_burst_cycles,3265
camas_mud,bench_slot_cycles,25280
camas_mud,cell_area_um2,770719
camas_mud,core_area_um2,6.10589e+06
camas_mud,die_area_um2,6.2115e+06
camas_mud,excepted_endpoints,1492
camas_mud,exceptions,28
camas_mud,hold_slack_ns,0.104383
camas_mud,max_delays_ns,95.23
camas_mud,period_ns,12
camas_mud,power_mw,108.939
camas_mud,setup_slack_ns,1.03475
camas_mud,synth_cells,69787
camas_mud,timed_endpoints,43373
camas_mud,wire_length_um,4.27354e+06
