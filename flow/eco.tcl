# ============================================================================
# eco.tcl
# One round of repair of the routed block on extracted parasitics
# ============================================================================

# ECO_FROM names the routed database and its extracted parasitics
# (ECO_FROM_CORNER.spef), ECO_TO the database written.

source flow/common.tcl
source flow/clock.tcl
source flow/eco_procs.tcl

set from $::env(ECO_FROM)
set to   $::env(ECO_TO)

open_stage $build/$from.odb
set_parasitics_model

# Port budgets take their reference registers from the propagated clock
# arrival, so the extraction is read ahead of the constraints as well.
foreach {corner scale} $rc_scale {
    read_spef -corner $corner $build/${from}_$corner.spef
}
read_constraints 1
dont_use_cells
set block [ord::get_db_block]

# Extra setup slack sought by the repair: new nets are timed without
# their wires, and the router detours around the macros, so a margin
# stands in for both.
set eco_setup_margin 0.1

# ----------------------------------------------------------------------------
# State before the repairs
# ----------------------------------------------------------------------------

set before [net_signatures]
set placed [cell_places]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The extraction of the routed block (extract.tcl, run beforehand). Nets
# that the repairs make get no estimate: the fitted model cannot be
# loaded under an extraction (EST-0104), so the resizer times them as
# wires of no length (EST-0027), and the margin above covers them.
foreach {corner scale} $rc_scale {
    read_spef -corner $corner $build/${from}_$corner.spef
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

set report $build/${to}_timing.rpt
tee -file $report {report_timing_summary "routed, extracted"}
tee -file $report -append {report_check_types -max_slew -max_capacitance -violators}

# A clean block is passed on unchanged.
if {![violations]} {
    utl::info FLW 70 "No violation on the routed block."
    file copy -force $build/$from.odb $build/$to.odb
    exit
}

# ----------------------------------------------------------------------------
# Sizing and buffering
# ----------------------------------------------------------------------------

route_layers

# ----------------------------------------------------------------------------
# Buffers at the drivers of overloaded nets
# ----------------------------------------------------------------------------

# Under an extraction the resizer cannot build buffer trees (RSZ-0075), so
# every net over a slew or capacitance limit gets one buffer by hand. A
# signal net's buffer stands at its driver, outside the pin halo for a
# macro, and drives the whole net. Clock nets are left as the tree was
# built: a clock leaf net with more than $clock_wire_limit pF of wire is
# only counted, since a buffer added there would mend a detour with
# latency.
set clock_wire_limit 0.12

proc overloaded_nets {} {
    tee -quiet -variable text {report_check_types -max_slew -max_capacitance -violators}
    set nets {}
    foreach line [split $text "\n"] {
        if {![string match "*VIOLATED*" $line]} continue
        set pin [get_pins -quiet [lindex $line 0]]
        if {![llength $pin]} continue
        set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
        if {$net ne "NULL" && $net ni $nets} { lappend nets $net }
    }
    return $nets
}

proc buffer_location {net} {
    global halo_pin
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set driver [driver_iterm $net]
    lassign [$driver getAvgXY] found x y
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set clearance [expr {round(($halo_pin + 2.0) * $dbu)}]
        if {abs($y - [$box yMax]) < abs($y - [$box yMin])} {
            set y [expr {[$box yMax] + $clearance}]
        } else {
            set y [expr {[$box yMin] - $clearance}]
        }
    }
    return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

proc buffer_overloaded_nets {clock_wire_limit} {
    set count 0
    set drives 0
    foreach net [overloaded_nets] {
        if {[$net getSigType] eq "CLOCK" || [$net isDoNotTouch] || [driver_iterm $net] eq "NULL"} continue
        set name [fresh_name eco_drive count]
        incr drives
        insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_4 -location [buffer_location $net] \
            -buffer_name $name -net_name "${name}_net"
    }
    set long 0
    foreach net [[ord::get_db_block] getNets] {
        if {[long_clock_leaf $net $clock_wire_limit]} { incr long }
    }
    utl::info FLW 73 "$drives signal nets buffered, $long clock leaf nets over $clock_wire_limit pF left as built."
}

# The repairs judge unchanged nets by their extracted parasitics. Pin
# swaps and buffer removal are left out, so that few nets change.
remove_fillers
buffer_overloaded_nets $clock_wire_limit
repair_design
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent

# Cells that exist now keep their place; only new and resized cells move.
with_unchanged_locked $placed detailed_placement

# ----------------------------------------------------------------------------
# Route of the changed nets
# ----------------------------------------------------------------------------

# Fill goes in ahead of the router, around the legalized new cells.
filler_placement $fill_cells
global_connect

set rerouted [unroute_changed_nets $before]
utl::info FLW 71 "$rerouted nets to route again."
global_route -congestion_iterations 50 -congestion_report_file $build/${to}_congestion.rpt

detailed_route \
    -output_drc $build/${to}_drc.rpt \
    -droute_end_iter $route_end_iteration \
    -verbose 1

repair_routed_antennas $to

global_connect
save_stage $to
