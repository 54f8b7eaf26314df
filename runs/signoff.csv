name,figure,value
dsf,bench_set_cycles,941
dsf,bench_short_set_cycles,1029
dsf,cell_area_um2,730971
dsf,core_area_um2,2.63912e+06
dsf,die_area_um2,2.78265e+06
dsf,excepted_endpoints,0
dsf,exceptions,4
dsf,hold_slack_ns,0.078494
dsf,period_ns,7.5
dsf,power_mw,47.2251
dsf,setup_slack_ns,0.646226
dsf,synth_cells,30039
dsf,timed_endpoints,37386
dsf,wire_length_um,3.14419e+06
