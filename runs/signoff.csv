name,figure,value
dcd_slice,bench_msps,196.92
dcd_slice,cell_area_um2,1.17204e+06
dcd_slice,core_area_um2,3.703e+06
dcd_slice,die_area_um2,3.81268e+06
dcd_slice,excepted_endpoints,8826
dcd_slice,exceptions,15
dcd_slice,hold_slack_ns,0.030593
dcd_slice,max_delays_ns,8
dcd_slice,period_ns,8.333
dcd_slice,power_mw,62.942
dcd_slice,setup_slack_ns,0.093934
dcd_slice,synth_cells,128357
dcd_slice,timed_endpoints,43405
dcd_slice,wire_length_um,3.95963e+06
