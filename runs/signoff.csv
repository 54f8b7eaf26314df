name,figure,value
dsf,bench_held_sets,2
dsf,bench_set_cycles,941
dsf,bench_short_set_cycles,1029
dsf,cell_area_um2,711502
dsf,core_area_um2,2.59573e+06
dsf,die_area_um2,2.73808e+06
dsf,excepted_endpoints,0
dsf,exceptions,4
dsf,hold_slack_ns,0.080734
dsf,period_ns,7.5
dsf,power_mw,39.8011
dsf,setup_slack_ns,1.43422
dsf,synth_cells,29858
dsf,timed_endpoints,35270
dsf,wire_length_um,3.13386e+06
dsf_160,bench_held_sets,2
dsf_160,bench_set_cycles,941
dsf_160,bench_short_set_cycles,1029
dsf_160,cell_area_um2,711502
dsf_160,core_area_um2,2.59573e+06
dsf_160,die_area_um2,2.73808e+06
dsf_160,excepted_endpoints,0
dsf_160,exceptions,4
dsf_160,hold_slack_ns,0.080734
dsf_160,period_ns,6.25
dsf_160,power_mw,47.7592
dsf_160,setup_slack_ns,0.184218
dsf_160,synth_cells,29858
dsf_160,timed_endpoints,35270
dsf_160,wire_length_um,3.13386e+06
dsf_deep,bench_held_sets,4
dsf_deep,bench_set_cycles,941
dsf_deep,bench_short_set_cycles,1029
dsf_deep,cell_area_um2,724076
dsf_deep,core_area_um2,3.42922e+06
dsf_deep,die_area_um2,3.59256e+06
dsf_deep,excepted_endpoints,0
dsf_deep,exceptions,4
dsf_deep,hold_slack_ns,0.079801
dsf_deep,period_ns,7.5
dsf_deep,power_mw,42.5753
dsf_deep,setup_slack_ns,0.478161
dsf_deep,synth_cells,30054
dsf_deep,timed_endpoints,35404
dsf_deep,wire_length_um,3.41951e+06
dsf_deep_eco,bench_held_sets,4
dsf_deep_eco,bench_pressure_set_cycles,800
dsf_deep_eco,bench_set_cycles,935
dsf_deep_eco,bench_short_set_cycles,1039
dsf_deep_eco,cell_area_um2,724724
dsf_deep_eco,cells_disturbed,0
dsf_deep_eco,core_area_um2,3.42922e+06
dsf_deep_eco,die_area_um2,3.59256e+06
dsf_deep_eco,excepted_endpoints,0
dsf_deep_eco,exceptions,4
dsf_deep_eco,hold_slack_ns,0.079801
dsf_deep_eco,period_ns,7.5
dsf_deep_eco,power_mw,42.5779
dsf_deep_eco,setup_slack_ns,0.470022
dsf_deep_eco,synth_cells,30367
dsf_deep_eco,timed_endpoints,35410
dsf_deep_eco,wire_length_um,3.42318e+06
dsf_eco,bench_pressure_set_cycles,929
dsf_eco,bench_set_cycles,935
dsf_eco,bench_short_set_cycles,1039
dsf_eco,cell_area_um2,712083
dsf_eco,cells_disturbed,2
dsf_eco,core_area_um2,2.59573e+06
dsf_eco,die_area_um2,2.73808e+06
dsf_eco,excepted_endpoints,0
dsf_eco,exceptions,4
dsf_eco,hold_slack_ns,0.080736
dsf_eco,period_ns,7.5
dsf_eco,power_mw,39.8082
dsf_eco,setup_slack_ns,1.44233
dsf_eco,synth_cells,30023
dsf_eco,timed_endpoints,35276
dsf_eco,wire_length_um,3.13798e+06
dsf_eco_160,bench_pressure_set_cycles,929
dsf_eco_160,bench_set_cycles,935
dsf_eco_160,bench_short_set_cycles,1039
dsf_eco_160,cell_area_um2,712083
dsf_eco_160,cells_disturbed,2
dsf_eco_160,core_area_um2,2.59573e+06
dsf_eco_160,die_area_um2,2.73808e+06
dsf_eco_160,excepted_endpoints,0
dsf_eco_160,exceptions,4
dsf_eco_160,hold_slack_ns,0.080736
dsf_eco_160,period_ns,6.25
dsf_eco_160,power_mw,47.7678
dsf_eco_160,setup_slack_ns,0.192327
dsf_eco_160,synth_cells,30023
dsf_eco_160,timed_endpoints,35276
dsf_eco_160,wire_length_um,3.13798e+06
dsf_metal,bench_pressure_set_cycles,958
dsf_metal,bench_set_cycles,955
dsf_metal,bench_short_set_cycles,1036
dsf_metal,cell_area_um2,712083
dsf_metal,cells_disturbed,0
dsf_metal,core_area_um2,2.59573e+06
dsf_metal,die_area_um2,2.73808e+06
dsf_metal,excepted_endpoints,0
dsf_metal,exceptions,4
dsf_metal,hold_slack_ns,0.080693
dsf_metal,period_ns,7.5
dsf_metal,power_mw,40.0768
dsf_metal,setup_slack_ns,1.30553
dsf_metal,synth_cells,29885
dsf_metal,timed_endpoints,35276
dsf_metal,wire_length_um,3.14001e+06
dsf_metal_160,bench_pressure_set_cycles,958
dsf_metal_160,bench_set_cycles,955
dsf_metal_160,bench_short_set_cycles,1036
dsf_metal_160,cell_area_um2,712083
dsf_metal_160,cells_disturbed,0
dsf_metal_160,core_area_um2,2.59573e+06
dsf_metal_160,die_area_um2,2.73808e+06
dsf_metal_160,excepted_endpoints,0
dsf_metal_160,exceptions,4
dsf_metal_160,hold_slack_ns,0.080693
dsf_metal_160,period_ns,6.25
dsf_metal_160,power_mw,48.0901
dsf_metal_160,setup_slack_ns,0.055533
dsf_metal_160,synth_cells,29885
dsf_metal_160,timed_endpoints,35276
dsf_metal_160,wire_length_um,3.14001e+06
