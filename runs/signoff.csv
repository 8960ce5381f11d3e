name,figure,value
dcd_slice,bench_msps,196.92
dcd_slice,cell_area_um2,1.2349e+06
dcd_slice,core_area_um2,3.69109e+06
dcd_slice,die_area_um2,3.80062e+06
dcd_slice,excepted_endpoints,8808
dcd_slice,exceptions,15
dcd_slice,hold_slack_ns,0.031138
dcd_slice,max_delays_ns,8
dcd_slice,period_ns,8.333
dcd_slice,power_mw,73.1066
dcd_slice,setup_slack_ns,0.023149
dcd_slice,synth_cells,126135
dcd_slice,timed_endpoints,43351
dcd_slice,wire_length_um,3.85942e+06
