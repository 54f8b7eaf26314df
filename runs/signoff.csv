name,figure,value
dsf,bench_set_cycles,941
dsf,bench_short_set_cycles,1029
dsf,cell_area_um2,702969
dsf,core_area_um2,2.5951e+06
dsf,die_area_um2,2.73744e+06
dsf,excepted_endpoints,0
dsf,exceptions,4
dsf,hold_slack_ns,0.087356
dsf,period_ns,7.5
dsf,power_mw,39.3129
dsf,setup_slack_ns,0.673516
dsf,synth_cells,30039
dsf,timed_endpoints,35152
dsf,wire_length_um,2.98339e+06
dsf_eco,bench_pressure_set_cycles,929
dsf_eco,bench_set_cycles,935
dsf_eco,bench_short_set_cycles,1039
dsf_eco,cell_area_um2,703857
dsf_eco,cells_disturbed,92
dsf_eco,core_area_um2,2.5951e+06
dsf_eco,die_area_um2,2.73744e+06
dsf_eco,excepted_endpoints,0
dsf_eco,exceptions,4
dsf_eco,hold_slack_ns,0.087359
dsf_eco,period_ns,7.5
dsf_eco,power_mw,39.3398
dsf_eco,setup_slack_ns,0.606029
dsf_eco,synth_cells,29848
dsf_eco,timed_endpoints,35158
dsf_eco,wire_length_um,2.9914e+06
dsf_metal,bench_pressure_set_cycles,958
dsf_metal,bench_set_cycles,955
dsf_metal,bench_short_set_cycles,1036
dsf_metal,cell_area_um2,703857
dsf_metal,cells_disturbed,0
dsf_metal,core_area_um2,2.5951e+06
dsf_metal,die_area_um2,2.73744e+06
dsf_metal,excepted_endpoints,0
dsf_metal,exceptions,4
dsf_metal,hold_slack_ns,0.087359
dsf_metal,period_ns,7.5
dsf_metal,power_mw,39.6012
dsf_metal,setup_slack_ns,0.609123
dsf_metal,synth_cells,29892
dsf_metal,timed_endpoints,35158
dsf_metal,wire_length_um,2.99424e+06
