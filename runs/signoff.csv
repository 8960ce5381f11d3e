name,figure,value
dcd_slice,bench_msps,196.92
dcd_slice,cell_area_um2,1.22614e+06
dcd_slice,core_area_um2,3.68506e+06
dcd_slice,die_area_um2,3.79448e+06
dcd_slice,excepted_endpoints,8844
dcd_slice,exceptions,15
dcd_slice,hold_slack_ns,0.0305
dcd_slice,max_delays_ns,8
dcd_slice,period_ns,8.333
dcd_slice,power_mw,76.037
dcd_slice,setup_slack_ns,0.085607
dcd_slice,synth_cells,126064
dcd_slice,timed_endpoints,43429
dcd_slice,wire_length_um,3.84349e+06
dcd_slice_eco1,bench_msps,196.92
dcd_slice_eco1,cell_area_um2,1.22791e+06
dcd_slice_eco1,core_area_um2,3.68506e+06
dcd_slice_eco1,die_area_um2,3.79448e+06
dcd_slice_eco1,excepted_endpoints,8844
dcd_slice_eco1,exceptions,15
dcd_slice_eco1,hold_slack_ns,0.030527
dcd_slice_eco1,max_delays_ns,8
dcd_slice_eco1,period_ns,8.333
dcd_slice_eco1,power_mw,76.0615
dcd_slice_eco1,setup_slack_ns,0.090429
dcd_slice_eco1,synth_cells,125528
dcd_slice_eco1,timed_endpoints,43429
dcd_slice_eco1,wire_length_um,3.8566e+06
