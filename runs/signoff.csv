name,figure,value
dcd_slice,bench_msps,196.92
dcd_slice,cell_area_um2,1.18114e+06
dcd_slice,core_area_um2,3.70829e+06
dcd_slice,die_area_um2,3.81806e+06
dcd_slice,excepted_endpoints,8826
dcd_slice,exceptions,15
dcd_slice,hold_slack_ns,0.031503
dcd_slice,max_delays_ns,8
dcd_slice,period_ns,8.333
dcd_slice,power_mw,63.0345
dcd_slice,setup_slack_ns,0.082656
dcd_slice,synth_cells,129851
dcd_slice,timed_endpoints,43419
dcd_slice,wire_length_um,4.0154e+06
