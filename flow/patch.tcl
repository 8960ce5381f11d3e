# ============================================================================
# patch.tcl
# Last fixes on the repaired block: electrical limits, setup and hold
# ============================================================================

# Reads 5_eco_1 and its extraction (5_eco_1_CORNER.spef), writes 5_patch.
# The nets that the fixes touch are routed again, and every clock net.

source flow/common.tcl
source flow/clock.tcl
source flow/eco_procs.tcl

open_stage $build/5_eco_1.odb
set_parasitics_model
dont_use_cells
set block [ord::get_db_block]

# Port budgets take their reference registers from the propagated clock
# arrival, so the extraction is read ahead of the constraints as well.
foreach {corner scale} $rc_scale {
    read_spef -corner $corner $build/5_eco_1_$corner.spef
}
read_constraints 1
foreach {corner scale} $rc_scale {
    read_spef -corner $corner $build/5_eco_1_$corner.spef
}

# A clock leaf net with more wire than this (pF) leaves its clock pins
# over the specification's 150 ps slew at the typical corner. Such nets
# are counted, not buffered.
set leaf_wire_limit 0.08
# Hold margin of the last repair: the extraction here and sign-off's differ
# by some tens of ps on the short scan links.
set patch_hold_margin 0.06
set patch_setup_margin 0.05

tee -file $build/patch_timing.rpt {report_timing_summary "repaired block, extracted"}

# ----------------------------------------------------------------------------
# State before the fixes
# ----------------------------------------------------------------------------

set before [net_signatures]
set placed [cell_places]

# ----------------------------------------------------------------------------
# Electrical limits after the ECO's reroute
# ----------------------------------------------------------------------------

remove_fillers
set long 0
foreach net [$block getNets] {
    if {[long_clock_leaf $net $leaf_wire_limit]} { incr long }
}
utl::info FLW 80 "$long clock leaf nets over $leaf_wire_limit pF."
tee -file $build/patch_timing.rpt -append {report_check_types -max_slew -max_capacitance -max_fanout -violators}

# The resizer builds no buffer tree under an extraction (RSZ-0075), so a
# signal net over the fanout limit gets buffers by hand, each driving up
# to the limit of its loads in position order.
proc split_fanout_nets {limit} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set count 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net isDoNotTouch]} continue
        set driver [driver_iterm $net]
        if {$driver eq "NULL" || [llength [$net getBTerms]]} continue
        set loads {}
        foreach iterm [$net getITerms] {
            if {$iterm eq $driver} continue
            lassign [[$iterm getInst] getLocation] x y
            lappend loads [list $x $y $iterm]
        }
        if {[llength $loads] <= $limit} continue
        set loads [lsort -integer -index 1 [lsort -integer -index 0 $loads]]
        for {set first 0} {$first < [llength $loads]} {incr first $limit} {
            set group [lrange $loads $first [expr {$first + $limit - 1}]]
            set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / double([llength $group]) / $dbu}]
            set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]) / $dbu}]
            set name [fresh_name patch_fanout count]
            insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_4 -location [list $x $y] \
                -load_pins [lmap load $group {sta_pin [lindex $load 2]}] -buffer_name $name -net_name "${name}_net"
        }
    }
    return $count
}

utl::info FLW 82 "[split_fanout_nets 8] buffers on nets over the fanout limit."
repair_design

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------

repair_timing -setup -setup_margin $patch_setup_margin -skip_pin_swap -skip_buffer_removal
repair_timing -hold -hold_margin $patch_hold_margin -max_buffer_percent $hold_buffer_percent

# Cells that exist now keep their place; only new cells move.
with_unchanged_locked $placed detailed_placement
filler_placement $fill_cells
global_connect

# ----------------------------------------------------------------------------
# Route of the changed nets
# ----------------------------------------------------------------------------

# A second ECO round on a database that an ECO round had routed broke
# the connectivity of 114 clock nets in detailed routing (run 009). Every
# clock net is therefore routed again whole here. Among the finished
# signal routes the trunk's wide rule sent nets round the crowded channels
# (3.2 mm for a 0.74 mm box, 1 ns more latency), so they go back to the
# default rule.
set rerouted [unroute_changed_nets $before]
set clocks 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    $net setNonDefaultRule NULL
    incr clocks
}
utl::info FLW 81 "$rerouted changed nets and $clocks clock nets to route again."

route_layers
global_route -congestion_iterations 50 -congestion_report_file $build/patch_congestion.rpt
detailed_route -output_drc $build/patch_drc.rpt -droute_end_iter $route_end_iteration -verbose 1

repair_routed_antennas patch

global_connect
save_stage 5_patch
