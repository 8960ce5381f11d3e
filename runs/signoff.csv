name,figure,value
dcd_slice,bench_msps,196.92
dcd_slice,cell_area_um2,1.1609e+06
dcd_slice,core_area_um2,3.68506e+06
dcd_slice,die_area_um2,3.79448e+06
dcd_slice,excepted_endpoints,8854
dcd_slice,exceptions,15
dcd_slice,hold_slack_ns,0.035028
dcd_slice,max_delays_ns,8
dcd_slice,period_ns,8.333
dcd_slice,power_mw,62.7063
dcd_slice,setup_slack_ns,0.082078
dcd_slice,synth_cells,126064
dcd_slice,timed_endpoints,43434
dcd_slice,wire_length_um,3.85223e+06
dcd_slice_eco1,bench_msps,196.92
dcd_slice_eco1,cell_area_um2,1.16267e+06
dcd_slice_eco1,core_area_um2,3.68506e+06
dcd_slice_eco1,die_area_um2,3.79448e+06
dcd_slice_eco1,excepted_endpoints,8854
dcd_slice_eco1,exceptions,15
dcd_slice_eco1,hold_slack_ns,0.035016
dcd_slice_eco1,max_delays_ns,8
dcd_slice_eco1,period_ns,8.333
dcd_slice_eco1,power_mw,62.7266
dcd_slice_eco1,setup_slack_ns,0.082037
dcd_slice_eco1,synth_cells,125528
dcd_slice_eco1,timed_endpoints,43434
dcd_slice_eco1,wire_length_um,3.86525e+06
