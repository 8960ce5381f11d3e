name,figure,value
dcd_slice,bench_msps,196.92
dcd_slice,cell_area_um2,1.24265e+06
dcd_slice,core_area_um2,3.67318e+06
dcd_slice,die_area_um2,3.78244e+06
dcd_slice,excepted_endpoints,8766
dcd_slice,exceptions,15
dcd_slice,hold_slack_ns,0.029326
dcd_slice,max_delays_ns,8
dcd_slice,period_ns,8.333
dcd_slice,power_mw,72.762
dcd_slice,setup_slack_ns,0.205701
dcd_slice,synth_cells,125023
dcd_slice,timed_endpoints,43250
dcd_slice,wire_length_um,3.86845e+06
