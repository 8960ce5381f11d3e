# ============================================================================
# trim.tcl
# Buffers on long nets of the setup paths left short
# ============================================================================

# The fix stage sizes cells only. A setup path that it leaves short can
# pass a net whose driver has no larger size: in run 023 an sg13g2_xor2_1
# drove 0.19 pF of wire to an evaluator register at a slew of 2.5 ns and
# missed by 0.018 ns, and in run 024 two sg13g2_o21ai_1 drove 0.06 pF at
# slews of 0.9 and 1.0 ns on a path that missed by 0.091 ns. Here such a
# net takes a buffer at its driver, and only the changed nets are routed
# again. The stage reads 5_fix and its extraction and writes 5_trim; with
# no path short it changes nothing.

source flow/common.tcl
source flow/clock.tcl
source flow/eco_procs.tcl
source flow/routed_procs.tcl
source flow/spef.tcl

open_stage $build/5_fix.odb
set_parasitics_model
dont_use_cells
set block [ord::get_db_block]

read_stage_extraction 5_fix
read_constraints 1
read_stage_extraction 5_fix

set report $build/trim_timing.rpt
tee -file $report {report_timing_summary "5_fix, extracted"}

# Endpoints under the target are examined, and a net on their worst path
# takes a buffer when its driver is a logic cell and either its wire is
# over the limit or the driver has no larger size and its slow-corner
# transition is over the limit. The fix stage's setup margin is the
# target.
set trim_target     0.08
set trim_wire_limit 0.10
set trim_slew_limit 0.35
set trim_buffer     sg13g2_buf_4

# ----------------------------------------------------------------------------
# Long nets on the short paths
# ----------------------------------------------------------------------------

set long_nets {}
foreach path [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 \
                  -slack_max $trim_target -sort_by_slack] {
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[sta::object_type $pin] ne "Pin" || [get_property $pin direction] ne "output"} continue
        set cell [get_cells -of_objects $pin]
        if {![llength $cell]} continue
        set master [get_property $cell ref_name]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_sdf* $master]} continue
        set net [get_nets -of_objects $pin]
        set wire [expr {[sta::Net_wire_capacitance $net [sta::cmd_scene] max] * 1e12}]
        set slew [get_property $pin slew_max]

        # A larger usable size of the driver's family, found as the fix stage finds its sizes
        set sizable 0
        if {[regexp {_([0-9]+)$} $master -> size]} {
            foreach equiv [get_lib_cells [regsub {_[0-9]+$} $master {}]_*] {
                if {[regexp {_([0-9]+)$} [get_name $equiv] -> other] && $other > $size
                    && ![get_property $equiv dont_use]} {
                    set sizable 1
                }
            }
        }
        if {$wire < $trim_wire_limit && ($sizable || $slew < $trim_slew_limit)} continue
        set name [get_full_name $net]
        if {[lsearch -exact $long_nets $name] >= 0} continue
        lappend long_nets $name
        utl::info FLW 140 [format "%s (%s) drives %s, %.3f pF of wire at %.2f ns, on a path to %s at %+.3f ns." \
            [get_full_name $cell] $master $name $wire $slew [get_full_name [get_property $path endpoint]] \
            [get_property $path slack]]
    }
}
if {[info exists ::env(TRIM_DRY_RUN)]} { exit }

# ----------------------------------------------------------------------------
# Buffers
# ----------------------------------------------------------------------------

set edit [begin_routed_edit]
foreach name $long_nets {
    utl::info FLW 141 "$name takes a $trim_buffer at its driver."
}
set count [buffer_at_drivers $long_nets $trim_buffer trim 0]

# ----------------------------------------------------------------------------
# Route of the changed nets
# ----------------------------------------------------------------------------

# Cells that exist now keep their place; only the new buffers move. No
# clock net may change.
set rerouted [finish_routed_edit $edit trim 1 142]
utl::info FLW 143 "$count buffers, $rerouted changed nets routed again."
save_stage 5_trim
