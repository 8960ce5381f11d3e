# ============================================================================
# eco.tcl
# One round of repair of the routed block on extracted parasitics
# ============================================================================

# ECO_FROM names the routed database and its extracted parasitics
# (ECO_FROM_CORNER.spef), ECO_TO the database written.

source flow/common.tcl
source flow/clock.tcl
source flow/ties.tcl

set from $::env(ECO_FROM)
set to   $::env(ECO_TO)

open_stage $build/$from.odb
read_constraints 1
set_parasitics_model
dont_use_cells
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Extra setup slack sought by the repair: new nets are timed without
# their wires, and the router detours around the macros, so a margin
# stands in for both.
set eco_setup_margin 0.1

# ----------------------------------------------------------------------------
# State before the repairs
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

# PREFIX_N with the counter's next value N that no cell or net of an
# earlier round already has
proc fresh_name {prefix counter} {
    upvar $counter count
    set block [ord::get_db_block]
    while 1 {
        set name "${prefix}_[incr count]"
        if {[$block findInst $name] eq "NULL" && [$block findNet $name] eq "NULL"
            && [$block findNet "${name}_net"] eq "NULL"} { return $name }
    }
}

# ----------------------------------------------------------------------------
# Tie cells at the macro pins
# ----------------------------------------------------------------------------

# Placement grouped tie loads by their cell's place, which for a macro is
# its origin, so one tie served eight pins up to 650 um apart (1.3 ns of
# slew at the FIFO bit masks). Each macro pin on a tie net now gets a tie
# of its own kind for every four neighbouring pins, just outside the pin
# halo. A tie net left without loads goes with its cell.
proc regroup_macro_ties {group span} {
    global halo_pin
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set count 0
    set made 0
    set ties {}
    foreach inst [$block getInsts] {
        if {[string match sg13g2_tie* [[$inst getMaster] getName]]} { lappend ties $inst }
    }
    foreach tie $ties {
        set master_name [[$tie getMaster] getName]
        foreach iterm [$tie getITerms] {
            if {[$iterm isOutputSignal]} { set output $iterm }
        }
        set net [$output getNet]
        if {$net eq "NULL"} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![[$inst getMaster] isBlock]} continue
            lassign [$iterm getAvgXY] found x y
            if {!$found} continue
            lappend pins [list $x $y $iterm]
        }
        if {![llength $pins]} continue
        set pins [lsort -integer -index 0 $pins]
        set groups {}
        set current {}
        foreach pin $pins {
            if {[llength $current] == $group
                || ([llength $current] && [lindex $pin 0] - [lindex $current 0 0] > $span * $dbu)} {
                lappend groups $current
                set current {}
            }
            lappend current $pin
        }
        lappend groups $current
        foreach members $groups {
            set first [lindex $members 0 2]
            set box [[$first getInst] getBBox]
            set x [expr {round([tcl::mathop::+ {*}[lmap m $members {lindex $m 0}]] / double([llength $members]))}]
            set y [lindex $members 0 1]
            set clearance [expr {round(($halo_pin + 2.0) * $dbu)}]
            if {abs($y - [$box yMax]) < abs($y - [$box yMin])} {
                set y [expr {[$box yMax] + $clearance}]
            } else {
                set y [expr {[$box yMin] - $clearance}]
            }
            set name [fresh_name "[string map {sg13g2_ {}} $master_name]_macro" count]
            incr made
            set cell [odb::dbInst_create $block [$tie getMaster] $name]
            set tied [odb::dbNet_create $block "${name}_net"]
            [$cell findITerm [[$output getMTerm] getName]] connect $tied
            foreach m $members {
                set iterm [lindex $m 2]
                $iterm disconnect
                $iterm connect $tied
            }
            $cell setLocation $x $y
            $cell setPlacementStatus PLACED
        }
        if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
            odb::dbInst_destroy $tie
        }
    }
    utl::info FLW 72 "$made tie cells at macro pins."
}

mark_tie_nets 0
regroup_macro_ties 4 60.0
mark_tie_nets 1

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

set_routing_layers -signal [join $route_signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# Buffers at the drivers of overloaded nets
# ----------------------------------------------------------------------------

# Under an extraction the resizer cannot build buffer trees (RSZ-0075), so
# every net over a slew or capacitance limit gets one buffer by hand. A
# signal net's buffer stands at its driver, outside the pin halo for a
# macro, and drives the whole net. A clock net whose wire is over
# $clock_wire_limit pF (the router's detours around the macros) gets its
# buffer amid its sinks, so their clock pins see a short wire; only leaf
# nets, which drive registers, gates and macros, are judged so.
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

proc sink_centre {net} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    return [list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu}] \
                 [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $dbu}]]
}

# A clock net that drives no clock buffer
proc leaf_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match sg13g2_buf* [[[$iterm getInst] getMaster] getName]]} { return 0 }
    }
    return 1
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
    set clocks 0
    set clock_drives 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK" || [driver_iterm $net] eq "NULL" || ![leaf_net $net]} continue
        set sta_net [get_nets -quiet [$net getName]]
        if {![llength $sta_net]} continue
        if {[sta::Net_wire_capacitance $sta_net [sta::cmd_scene] max] * 1e12 < $clock_wire_limit} continue
        set name [fresh_name eco_clock clocks]
        incr clock_drives
        insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_8 -location [sink_centre $net] \
            -buffer_name $name -net_name "${name}_net"
    }
    utl::info FLW 73 "$drives signal nets and $clock_drives clock nets buffered."
}

# The repairs judge unchanged nets by their extracted parasitics. Pin
# swaps and buffer removal are left out, so that few nets change.
remove_fillers
buffer_overloaded_nets $clock_wire_limit
repair_design
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_buffer_removal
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
global_route -congestion_iterations 50 -congestion_report_file $build/${to}_congestion.rpt

detailed_route \
    -output_drc $build/${to}_drc.rpt \
    -droute_end_iter $route_end_iteration \
    -verbose 1

# Rerouted nets can break the antenna rules again; diodes need free sites.
if {[check_antennas -report_file $build/${to}_antennas.rpt]} {
    remove_fillers
    unset_dont_use [get_lib_cells $antenna_cell]
    mark_tie_nets 0
    repair_antennas $antenna_cell -iterations 1 -ratio_margin 10
    mark_tie_nets 1
    filler_placement $fill_cells
    global_connect
    detailed_route \
        -output_drc $build/${to}_drc.rpt \
        -droute_end_iter $route_end_iteration \
        -verbose 1
    check_antennas -report_file $build/${to}_antennas.rpt
}

global_connect
save_stage $to
