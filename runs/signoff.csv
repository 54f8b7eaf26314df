name,figure,value
dsf,bench_held_sets,2
dsf,bench_set_cycles,941
dsf,bench_short_set_cycles,1029
dsf,cell_area_um2,723390
dsf,core_area_um2,2.62018e+06
dsf,die_area_um2,2.73517e+06
dsf,excepted_endpoints,0
dsf,exceptions,3
dsf,hold_slack_ns,0.08594
dsf,period_ns,7.5
dsf,power_mw,39.8343
dsf,setup_slack_ns,1.54921
dsf,synth_cells,30228
dsf,timed_endpoints,41437
dsf,wire_length_um,3.076e+06
dsf_160,bench_held_sets,2
dsf_160,bench_set_cycles,941
dsf_160,bench_short_set_cycles,1029
dsf_160,cell_area_um2,723390
dsf_160,core_area_um2,2.62018e+06
dsf_160,die_area_um2,2.73517e+06
dsf_160,excepted_endpoints,0
dsf_160,exceptions,3
dsf_160,hold_slack_ns,0.08594
dsf_160,period_ns,6.25
dsf_160,power_mw,47.7989
dsf_160,setup_slack_ns,0.299206
dsf_160,synth_cells,30228
dsf_160,timed_endpoints,41437
dsf_160,wire_length_um,3.076e+06
dsf_deep,bench_held_sets,4
dsf_deep,bench_set_cycles,941
dsf_deep,bench_short_set_cycles,1029
dsf_deep,cell_area_um2,726596
dsf_deep,core_area_um2,3.42994e+06
dsf_deep,die_area_um2,3.59167e+06
dsf_deep,excepted_endpoints,0
dsf_deep,exceptions,3
dsf_deep,hold_slack_ns,0.076014
dsf_deep,period_ns,7.5
dsf_deep,power_mw,43.8695
dsf_deep,setup_slack_ns,0.213802
dsf_deep,synth_cells,30070
dsf_deep,timed_endpoints,41590
dsf_deep,wire_length_um,3.66452e+06
dsf_deep_eco,bench_held_sets,4
dsf_deep_eco,bench_pressure_set_cycles,800
dsf_deep_eco,bench_set_cycles,935
dsf_deep_eco,bench_short_set_cycles,1039
dsf_deep_eco,cell_area_um2,727583
dsf_deep_eco,cells_disturbed,126
dsf_deep_eco,core_area_um2,3.42994e+06
dsf_deep_eco,die_area_um2,3.59167e+06
dsf_deep_eco,excepted_endpoints,0
dsf_deep_eco,exceptions,3
dsf_deep_eco,hold_slack_ns,0.076232
dsf_deep_eco,period_ns,7.5
dsf_deep_eco,power_mw,43.8881
dsf_deep_eco,setup_slack_ns,0.35265
dsf_deep_eco,synth_cells,30019
dsf_deep_eco,timed_endpoints,41597
dsf_deep_eco,wire_length_um,3.66645e+06
dsf_eco,bench_pressure_set_cycles,929
dsf_eco,bench_set_cycles,935
dsf_eco,bench_short_set_cycles,1039
dsf_eco,cell_area_um2,724098
dsf_eco,cells_disturbed,4
dsf_eco,core_area_um2,2.62018e+06
dsf_eco,die_area_um2,2.73517e+06
dsf_eco,excepted_endpoints,0
dsf_eco,exceptions,3
dsf_eco,hold_slack_ns,0.086057
dsf_eco,period_ns,7.5
dsf_eco,power_mw,39.8571
dsf_eco,setup_slack_ns,1.53916
dsf_eco,synth_cells,30080
dsf_eco,timed_endpoints,41442
dsf_eco,wire_length_um,3.08096e+06
dsf_eco_160,bench_pressure_set_cycles,929
dsf_eco_160,bench_set_cycles,935
dsf_eco_160,bench_short_set_cycles,1039
dsf_eco_160,cell_area_um2,724098
dsf_eco_160,cells_disturbed,4
dsf_eco_160,core_area_um2,2.62018e+06
dsf_eco_160,die_area_um2,2.73517e+06
dsf_eco_160,excepted_endpoints,0
dsf_eco_160,exceptions,3
dsf_eco_160,hold_slack_ns,0.086057
dsf_eco_160,period_ns,6.25
dsf_eco_160,power_mw,47.8264
dsf_eco_160,setup_slack_ns,0.28916
dsf_eco_160,synth_cells,30080
dsf_eco_160,timed_endpoints,41442
dsf_eco_160,wire_length_um,3.08096e+06
dsf_metal,bench_pressure_set_cycles,958
dsf_metal,bench_set_cycles,955
dsf_metal,bench_short_set_cycles,1036
dsf_metal,cell_area_um2,724098
dsf_metal,cells_disturbed,0
dsf_metal,core_area_um2,2.62018e+06
dsf_metal,die_area_um2,2.73517e+06
dsf_metal,excepted_endpoints,0
dsf_metal,exceptions,3
dsf_metal,hold_slack_ns,0.086136
dsf_metal,period_ns,7.5
dsf_metal,power_mw,40.1168
dsf_metal,setup_slack_ns,1.37777
dsf_metal,synth_cells,29907
dsf_metal,timed_endpoints,41442
dsf_metal,wire_length_um,3.08316e+06
dsf_metal_160,bench_pressure_set_cycles,958
dsf_metal_160,bench_set_cycles,955
dsf_metal_160,bench_short_set_cycles,1036
dsf_metal_160,cell_area_um2,724098
dsf_metal_160,cells_disturbed,0
dsf_metal_160,core_area_um2,2.62018e+06
dsf_metal_160,die_area_um2,2.73517e+06
dsf_metal_160,excepted_endpoints,0
dsf_metal_160,exceptions,3
dsf_metal_160,hold_slack_ns,0.086136
dsf_metal_160,period_ns,6.25
dsf_metal_160,power_mw,48.138
dsf_metal_160,setup_slack_ns,0.127771
dsf_metal_160,synth_cells,29907
dsf_metal_160,timed_endpoints,41442
dsf_metal_160,wire_length_um,3.08316e+06
