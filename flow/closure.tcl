# ============================================================================
# closure.tcl
# Last slew and hold misses of the routed block
# ============================================================================

# The trim, skew and diodes stages route new nets beside old ones after
# the fix stage's last repair, and a clock leaf the fix stage could not
# mend, or a clock edit of the skew stage, can leave a register's hold
# short. Here each net over its slew limit at the slow corner takes a
# buffer at its driver, and each endpoint under the hold target takes a
# buffer at its pin where its setup slack allows. Only the changed nets
# are routed again. The stage reads 5_diodes and its
# extraction and writes 5_closure; with nothing to mend it changes nothing.

source flow/common.tcl
source flow/clock.tcl
source flow/eco_procs.tcl
source flow/routed_procs.tcl
source flow/spef.tcl

open_stage $build/5_diodes.odb
set_parasitics_model
dont_use_cells
set block [ord::get_db_block]

read_stage_extraction 5_diodes
read_constraints 1
read_stage_extraction 5_diodes

set report $build/closure_timing.rpt
tee -file $report {report_timing_summary "5_diodes, extracted"}

# The hold target covers the routing of the changed nets and the typical
# corner, which the flow does not time. A hold buffer is placed only where
# the endpoint keeps the setup floor after it.
set closure_hold_target  0.02
set closure_setup_floor  0.25
set closure_slew_buffer  sg13g2_buf_8
set closure_hold_buffer  sg13g2_buf_1

# An SRAM's hold time grows as its input slew falls: a buf_1 beside the
# window memory's A_DIN[8] added 0.15 ns and raised the hold time from 0.84
# to 0.99 ns at the slow corner. A macro input takes a delay gate of about
# 0.6 ns at the slow corner instead, where setup leaves room for it.
set closure_macro_buffer sg13g2_dlygate4sd3_1
set closure_macro_floor  1.0

# ----------------------------------------------------------------------------
# Misses
# ----------------------------------------------------------------------------

# The slew report is read once, for the stage's report and for the nets.
tee -quiet -variable slew_text {report_check_types -max_slew -violators}
set handle [open $report a]
puts $handle $slew_text
close $handle
tee -file $report -append {report_check_types -max_capacitance -violators}
set slew_nets {}
foreach line [split $slew_text "\n"] {
    if {![string match "*VIOLATED*" $line]} continue
    set pin [get_pins -quiet [lindex $line 0]]
    if {![llength $pin]} continue
    set net [get_nets -of_objects $pin]
    set name [get_full_name $net]
    if {[lsearch -exact $slew_nets $name] >= 0} continue
    if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
        utl::warn FLW 160 "Clock net $name is over its slew limit; it is left to the sign-off."
        continue
    }
    lappend slew_nets $name
    utl::info FLW 161 "$name over its slew limit at [get_full_name $pin] ([lindex $line 2] ns)."
}

# The path ends are read out before any other query, which frees them.
set hold_ends {}
foreach path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 \
                  -slack_max $closure_hold_target -sort_by_slack] {
    set name [get_full_name [get_property $path endpoint]]
    if {![dict exists $hold_ends $name]} { dict set hold_ends $name [get_property $path slack] }
}
set hold_pins {}
set macro_pins {}
dict for {name hold} $hold_ends {
    set setup [get_property [get_pins $name] slack_max]
    set master [[[sta::sta_to_db_pin [get_pins $name]] getInst] getMaster]
    set macro [$master isBlock]
    if {$setup < ($macro ? $closure_macro_floor : $closure_setup_floor)} {
        utl::warn FLW 162 [format "%s: hold %+.3f ns, setup %+.3f ns, no room for a buffer." $name $hold $setup]
        continue
    }
    if {$macro} {
        lappend macro_pins $name
    } else {
        lappend hold_pins $name
    }
    utl::info FLW 163 [format "%s: hold %+.3f ns, setup %+.3f ns." $name $hold $setup]
}
if {[info exists ::env(CLOSURE_DRY_RUN)]} { exit }

# ----------------------------------------------------------------------------
# Buffers
# ----------------------------------------------------------------------------

set edit [begin_routed_edit]
set count [buffer_at_drivers $slew_nets $closure_slew_buffer closure 0]
set count [buffer_at_pins $hold_pins $closure_hold_buffer closure $count]
set count [buffer_at_pins $macro_pins $closure_macro_buffer closure $count]

# ----------------------------------------------------------------------------
# Route of the changed nets
# ----------------------------------------------------------------------------

# Cells that exist now keep their place; only the new buffers move. No
# clock net may change.
set rerouted [finish_routed_edit $edit closure 1 164]
utl::info FLW 165 "[llength $slew_nets] slew buffers, [expr {[llength $hold_pins] + [llength $macro_pins]}] hold buffers, $rerouted changed nets routed again."
save_stage 5_closure
