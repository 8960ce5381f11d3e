name,figure,value
dcd_slice,bench_msps,196.92
dcd_slice,cell_area_um2,1.2795e+06
dcd_slice,core_area_um2,3.67318e+06
dcd_slice,die_area_um2,3.78244e+06
dcd_slice,excepted_endpoints,8956
dcd_slice,exceptions,15
dcd_slice,hold_slack_ns,0.020243
dcd_slice,max_delays_ns,8
dcd_slice,period_ns,8.333
dcd_slice,power_mw,64.274
dcd_slice,setup_slack_ns,0.103214
dcd_slice,synth_cells,136245
dcd_slice,timed_endpoints,47195
dcd_slice,wire_length_um,4.19984e+06
