name,figure,value
dsf,bench_set_cycles,941
dsf,bench_short_set_cycles,1029
dsf,cell_area_um2,712143
dsf,core_area_um2,2.58261e+06
dsf,die_area_um2,2.72459e+06
dsf,excepted_endpoints,0
dsf,exceptions,4
dsf,hold_slack_ns,0.076763
dsf,period_ns,7.5
dsf,power_mw,40.0564
dsf,setup_slack_ns,1.37929
dsf,synth_cells,29858
dsf,timed_endpoints,35270
dsf,wire_length_um,3.14847e+06
dsf_160,bench_set_cycles,941
dsf_160,bench_short_set_cycles,1029
dsf_160,cell_area_um2,712143
dsf_160,core_area_um2,2.58261e+06
dsf_160,die_area_um2,2.72459e+06
dsf_160,excepted_endpoints,0
dsf_160,exceptions,4
dsf_160,hold_slack_ns,0.076763
dsf_160,period_ns,6.25
dsf_160,power_mw,48.0656
dsf_160,setup_slack_ns,0.129286
dsf_160,synth_cells,29858
dsf_160,timed_endpoints,35270
dsf_160,wire_length_um,3.14847e+06
dsf_eco,bench_pressure_set_cycles,929
dsf_eco,bench_set_cycles,935
dsf_eco,bench_short_set_cycles,1039
dsf_eco,cell_area_um2,712834
dsf_eco,cells_disturbed,26
dsf_eco,core_area_um2,2.58261e+06
dsf_eco,die_area_um2,2.72459e+06
dsf_eco,excepted_endpoints,0
dsf_eco,exceptions,4
dsf_eco,hold_slack_ns,0.076811
dsf_eco,period_ns,7.5
dsf_eco,power_mw,40.0615
dsf_eco,setup_slack_ns,1.41549
dsf_eco,synth_cells,30023
dsf_eco,timed_endpoints,35276
dsf_eco,wire_length_um,3.15411e+06
dsf_eco_160,bench_pressure_set_cycles,929
dsf_eco_160,bench_set_cycles,935
dsf_eco_160,bench_short_set_cycles,1039
dsf_eco_160,cell_area_um2,712834
dsf_eco_160,cells_disturbed,26
dsf_eco_160,core_area_um2,2.58261e+06
dsf_eco_160,die_area_um2,2.72459e+06
dsf_eco_160,excepted_endpoints,0
dsf_eco_160,exceptions,4
dsf_eco_160,hold_slack_ns,0.076811
dsf_eco_160,period_ns,6.25
dsf_eco_160,power_mw,48.0717
dsf_eco_160,setup_slack_ns,0.165491
dsf_eco_160,synth_cells,30023
dsf_eco_160,timed_endpoints,35276
dsf_eco_160,wire_length_um,3.15411e+06
dsf_metal,bench_pressure_set_cycles,958
dsf_metal,bench_set_cycles,955
dsf_metal,bench_short_set_cycles,1036
dsf_metal,cell_area_um2,712834
dsf_metal,cells_disturbed,0
dsf_metal,core_area_um2,2.58261e+06
dsf_metal,die_area_um2,2.72459e+06
dsf_metal,excepted_endpoints,0
dsf_metal,exceptions,4
dsf_metal,hold_slack_ns,0.076806
dsf_metal,period_ns,7.5
dsf_metal,power_mw,40.3271
dsf_metal,setup_slack_ns,1.41522
dsf_metal,synth_cells,29885
dsf_metal,timed_endpoints,35276
dsf_metal,wire_length_um,3.156e+06
dsf_metal_160,bench_pressure_set_cycles,958
dsf_metal_160,bench_set_cycles,955
dsf_metal_160,bench_short_set_cycles,1036
dsf_metal_160,cell_area_um2,712834
dsf_metal_160,cells_disturbed,0
dsf_metal_160,core_area_um2,2.58261e+06
dsf_metal_160,die_area_um2,2.72459e+06
dsf_metal_160,excepted_endpoints,0
dsf_metal_160,exceptions,4
dsf_metal_160,hold_slack_ns,0.076806
dsf_metal_160,period_ns,6.25
dsf_metal_160,power_mw,48.3905
dsf_metal_160,setup_slack_ns,0.165221
dsf_metal_160,synth_cells,29885
dsf_metal_160,timed_endpoints,35276
dsf_metal_160,wire_length_um,3.156e+06
