name,figure,value
dsf,cell_area_um2,731775
dsf,core_area_um2,2.63912e+06
dsf,die_area_um2,2.78265e+06
dsf,excepted_endpoints,0
dsf,exceptions,4
dsf,hold_slack_ns,0.063041
dsf,period_ns,7.5
dsf,power_mw,46.6671
dsf,setup_slack_ns,0.376311
dsf,synth_cells,29842
dsf,timed_endpoints,37386
dsf,wire_length_um,3.1998e+06
