# ============================================================================
# eco.tcl
# Repair of the routed block on extracted parasitics
# ============================================================================

source flow/common.tcl
source flow/clock.tcl
source flow/ties.tcl

open_stage $build/5_route.odb
read_constraints 1
set_parasitics_model
dont_use_cells
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------

# extract.tcl wrote them from the routed database beforehand.
foreach {corner scale} $rc_scale {
    read_spef -corner $corner $build/5_route_$corner.spef
}

proc violations {} {
    set count 0
    foreach corner {slow fast} {
        if {[sta::worst_slack -scene $corner -max] < 0} { incr count }
        if {[sta::worst_slack -scene $corner -min] < 0} { incr count }
    }
    incr count [sta::max_slew_violation_count]
    incr count [sta::max_capacitance_violation_count]
    return $count
}

tee -file $build/eco_timing.rpt {report_timing_summary "routed, extracted"}
tee -file $build/eco_timing.rpt -append {report_check_types -max_slew -max_capacitance -violators}

# A clean block is passed on unchanged.
if {![violations]} {
    utl::info FLW 70 "No violation on the routed block."
    file copy -force $build/5_route.odb $build/5_eco.odb
    exit
}

# ----------------------------------------------------------------------------
# Sizing and buffering
# ----------------------------------------------------------------------------

# Each net's pins and their cells' places and masters, to find afterwards
# every net whose wiring no longer fits
proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [[$inst getMaster] getName]]
    }
    return [lsort $pins]
}

set before {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set before [$net getName] [net_signature $net]
}
set placed {}
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

set_routing_layers -signal [join $route_signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

# The repairs judge unchanged nets by their extracted parasitics and the
# nets they change by the fitted wire model. Pin swaps and buffer removal
# are left out, so that few nets change.
remove_fillers
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent

# Cells that exist now keep their place; only new and resized cells move.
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

# ----------------------------------------------------------------------------
# Route of the changed nets
# ----------------------------------------------------------------------------

# Fill goes in ahead of the router, around the legalized new cells.
filler_placement $fill_cells
global_connect

# Every net whose pins, or whose cells' places or masters, changed loses
# its wiring and is routed again; the rest keep theirs.
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [net_signature $net]} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    incr rerouted
}
utl::info FLW 71 "$rerouted nets to route again."
global_route -congestion_iterations 50 -congestion_report_file $build/eco_congestion.rpt

detailed_route \
    -output_drc $build/eco_drc.rpt \
    -droute_end_iter $route_end_iteration \
    -verbose 1

# Rerouted nets can break the antenna rules again; diodes need free sites.
if {[check_antennas -report_file $build/eco_antennas.rpt]} {
    remove_fillers
    unset_dont_use [get_lib_cells $antenna_cell]
    mark_tie_nets 0
    repair_antennas $antenna_cell -iterations 1 -ratio_margin 10
    mark_tie_nets 1
    filler_placement $fill_cells
    global_connect
    detailed_route \
        -output_drc $build/eco_drc.rpt \
        -droute_end_iter $route_end_iteration \
        -verbose 1
    check_antennas -report_file $build/eco_antennas.rpt
}

global_connect
save_stage 5_eco
