# ============================================================================
# check_mode.tcl
# Sign-off mode constraints against the placed block
# ============================================================================

source flow/common.tcl

set mode $::env(MODE)
open_stage $build/4_place.odb
set_parasitics_model

set ::clock_tree_built 0
tee -file $build/mode_$mode.sdc.rpt [list read_sdc constraints/$mode.sdc]
write_constraint_check $build/mode_$mode.rpt \
    {-no_input_delay -no_output_delay -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks}
