# ============================================================================
# patch.tcl
# Last fixes on the repaired block: clock leaf slew and hold
# ============================================================================

# Reads 5_eco and its extraction (5_eco_CORNER.spef), writes 5_patch. Only
# the nets that the fixes touch are routed again.

source flow/common.tcl
source flow/clock.tcl
source flow/ties.tcl

open_stage $build/5_eco.odb
read_constraints 1
set_parasitics_model
dont_use_cells
set block [ord::get_db_block]
foreach {corner scale} $rc_scale {
    read_spef -corner $corner $build/5_eco_$corner.spef
}

# A clock leaf net with more wire than this (pF) leaves its clock pins
# over the specification's 150 ps slew at the typical corner; sign-off of
# the repaired block found such pins behind 0.09 to 0.12 pF.
set leaf_wire_limit 0.08
# Hold margin of the last repair: the extraction here and sign-off's differ
# by some tens of ps on the short scan links.
set patch_hold_margin 0.06

tee -file $build/patch_timing.rpt {report_timing_summary "repaired block, extracted"}

# ----------------------------------------------------------------------------
# State before the fixes
# ----------------------------------------------------------------------------

proc pin_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [[$inst getMaster] getName]]
    }
    return [lsort $pins]
}

set before {}
foreach net [$block getNets] {
    if {![$net isSpecial]} { dict set before [$net getName] [pin_signature $net] }
}
set placed {}
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# ----------------------------------------------------------------------------
# Clock leaf nets over the wire limit
# ----------------------------------------------------------------------------

# The buffer stands amid the sinks, so their clock pins see a short wire.
remove_fillers
set dbu [$block getDbUnitsPerMicron]
set buffered 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [driver_iterm $net] eq "NULL"} continue
    set xs {}
    set ys {}
    set leaf 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[string match sg13g2_buf* [[[$iterm getInst] getMaster] getName]]} { set leaf 0 }
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    if {!$leaf || ![llength $xs]} continue
    set sta_net [get_nets -quiet [$net getName]]
    if {![llength $sta_net]} continue
    if {[sta::Net_wire_capacitance $sta_net [sta::cmd_scene] max] * 1e12 < $leaf_wire_limit} continue
    set name "patch_clock_[incr buffered]"
    set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu}]
    set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $dbu}]
    insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_8 -location [list $x $y] \
        -buffer_name $name -net_name "${name}_net"
}
utl::info FLW 80 "$buffered clock leaf nets buffered."

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------

repair_timing -hold -hold_margin $patch_hold_margin -max_buffer_percent $hold_buffer_percent

# Cells that exist now keep their place; only new cells move.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name] && [dict get $placed $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
filler_placement $fill_cells
global_connect

# ----------------------------------------------------------------------------
# Route of the changed nets
# ----------------------------------------------------------------------------

set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [pin_signature $net]} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    incr rerouted
}
utl::info FLW 81 "$rerouted nets to route again."

set_routing_layers -signal [join $route_signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -congestion_report_file $build/patch_congestion.rpt
detailed_route -output_drc $build/patch_drc.rpt -droute_end_iter $route_end_iteration -verbose 1

if {[check_antennas -report_file $build/patch_antennas.rpt]} {
    remove_fillers
    unset_dont_use [get_lib_cells $antenna_cell]
    mark_tie_nets 0
    repair_antennas $antenna_cell -iterations 1 -ratio_margin 10
    mark_tie_nets 1
    filler_placement $fill_cells
    global_connect
    detailed_route -output_drc $build/patch_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
    check_antennas -report_file $build/patch_antennas.rpt
}

global_connect
save_stage 5_patch
