# ============================================================================
# final.tcl
# Final database, netlist, DEF, parasitics and reports
# ============================================================================

source flow/common.tcl
source flow/clock.tcl
source flow/spef.tcl

open_stage $build/5_closure.odb

# ----------------------------------------------------------------------------
# Hand-off files
# ----------------------------------------------------------------------------

# Written ahead of extraction, which drops the router's patches.
save_stage 6_final
write_verilog $build/6_final.v
write_def $build/6_final.def

# ----------------------------------------------------------------------------
# Parasitics by corner
# ----------------------------------------------------------------------------

# The kit's extraction rules are nominal. Slow takes 12% more capacitance
# and fast 12% less, the spread of the kit's other rule sets.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/6_final.spef

dict for {corner file} [write_corner_spefs 6_final] {
    read_spef -corner $corner $file
}

# Port budgets take their reference registers from the propagated clock
# arrival, so the constraints follow the extraction, which is read again
# for their output loads.
read_constraints 1
write_sdc -no_timestamp $build/6_final.sdc
foreach {corner scale} $rc_scale {
    read_spef -corner $corner $build/6_final_$corner.spef
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

tee -file $build/final_timing.rpt {report_timing_summary "routed, extracted"}
tee -file $build/final_timing.rpt -append {report_checks -path_delay max -group_path_count 10 -format end}
tee -file $build/final_timing.rpt -append {report_checks -path_delay min -group_path_count 10 -format end}
tee -file $build/final_timing.rpt -append {report_checks -path_delay max -fields {slew capacitance fanout} -digits 3}
tee -file $build/final_timing.rpt -append {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -file $build/final_clocks.rpt {report_clock_latency_summary}
tee -file $build/final_clocks.rpt -append [list report_schedule [read_schedule flow/skew_schedule.csv]]
tee -file $build/final_area.rpt {report_design_area}
check_antennas -report_file $build/final_antennas.rpt
