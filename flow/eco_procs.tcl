# ============================================================================
# eco_procs.tcl
# Procedures shared by the route, ECO and patch stages
# ============================================================================

# ----------------------------------------------------------------------------
# Tie nets
# ----------------------------------------------------------------------------

# Tie nets are dont_touch from placement on: a repair buffer on one hides
# the constant from the timer. Antenna repair must be free to put a diode
# on one, so the mark is lifted around it and set again afterwards.
proc mark_tie_nets {flag} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch $flag }
        }
    }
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

# A tie in place drives nothing but up to GROUP pins of one macro, spread
# over at most SPAN um, and stands clear of the pin halo, within SPAN um
# of each pin along the edge and of the halo across it. The regrouping
# below makes such ties.
proc tie_in_place {tie output group span} {
    global halo_pin
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set net [$output getNet]
    if {[llength [$net getBTerms]]} { return 0 }
    set macro ""
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$inst eq $tie} continue
        if {![[$inst getMaster] isBlock] || ($macro ne "" && $inst ne $macro)} { return 0 }
        set macro $inst
        lassign [$iterm getAvgXY] found x y
        if {!$found} { return 0 }
        lappend xs $x
        lappend ys $y
    }
    if {$macro eq "" || [llength $xs] > $group} { return 0 }
    set reach [expr {$span * $dbu}]
    set halo  [expr {$halo_pin * $dbu}]
    if {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > $reach} { return 0 }

    set box  [$macro getBBox]
    set cell [$tie getBBox]
    if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo
        && [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo} { return 0 }
    set centre_x [expr {([$cell xMin] + [$cell xMax]) / 2}]
    set centre_y [expr {([$cell yMin] + [$cell yMax]) / 2}]
    foreach x $xs y $ys {
        if {abs($x - $centre_x) > $reach || abs($y - $centre_y) > $halo + $reach} { return 0 }
    }
    return 1
}

# Placement grouped tie loads by their cell's place, which for a macro is
# its origin, so one tie served eight pins up to 650 um apart (1.3 ns of
# slew at the FIFO bit masks). Each macro pin on a tie net now gets a tie
# of its own kind for every four neighbouring pins, just outside the pin
# halo. A tie net left without loads goes with its cell, and ties already
# in place are left alone.
proc regroup_macro_ties {group span} {
    global halo_pin
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set count 0
    set made 0
    set kept 0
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
        if {[tie_in_place $tie $output $group $span]} {
            incr kept
            continue
        }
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
    utl::info FLW 72 "$made tie cells at macro pins, $kept left in place."
}

# ----------------------------------------------------------------------------
# Cells in place and routing layers
# ----------------------------------------------------------------------------

# Each cell's place and master, to tell afterwards the cells that a repair
# left alone
proc cell_places {} {
    set places {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }
    return $places
}

# SCRIPT runs in the caller with every PLACED cell that PLACES holds
# unchanged LOCKED, so that its legalization moves only new and resized
# cells. FIRM cells, such as the diodes in the macro pin halos, stay FIRM.
proc with_unchanged_locked {places script} {
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $places $name]
            && [dict get $places $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
            $inst setPlacementStatus LOCKED
        }
    }
    uplevel 1 $script
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
    }
}

# The route stage's signal and clock layers and its layer adjustments
proc route_layers {} {
    global route_signal_layers clock_layers route_adjustment
    set_routing_layers -signal [join $route_signal_layers -] -clock [join $clock_layers -]
    foreach {layer adjustment} $route_adjustment {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}

# ----------------------------------------------------------------------------
# Changed nets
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

proc net_signatures {} {
    set signatures {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        dict set signatures [$net getName] [net_signature $net]
    }
    return $signatures
}

# Every net whose pins, or whose cells' places or masters, changed since
# BEFORE loses its wiring, so the router routes it again; the rest keep
# theirs. Returns the count.
proc unroute_changed_nets {before} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [net_signature $net]} continue
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        incr count
    }
    return $count
}

# ----------------------------------------------------------------------------
# Clock leaf nets
# ----------------------------------------------------------------------------

# A driven clock net with sinks and no clock buffer among them, whose
# wire is over LIMIT pF on the extracted block
proc long_clock_leaf {net limit} {
    if {[$net getSigType] ne "CLOCK" || [driver_iterm $net] eq "NULL"} { return 0 }
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[string match sg13g2_buf* [[[$iterm getInst] getMaster] getName]]} { return 0 }
        incr sinks
    }
    if {!$sinks} { return 0 }
    set sta_net [get_nets -quiet [$net getName]]
    if {![llength $sta_net]} { return 0 }
    return [expr {[sta::Net_wire_capacitance $sta_net [sta::cmd_scene] max] * 1e12 >= $limit}]
}

# ----------------------------------------------------------------------------
# Antennas after detailed routing
# ----------------------------------------------------------------------------

# Rerouted nets can break the antenna rules again. The diodes need free
# sites, so the fill comes out around their repair. STAGE names the
# antenna and DRC reports.
proc repair_routed_antennas {stage} {
    global build antenna_cell fill_cells route_end_iteration
    if {![check_antennas -report_file $build/${stage}_antennas.rpt]} return
    remove_fillers
    unset_dont_use [get_lib_cells $antenna_cell]
    mark_tie_nets 0
    repair_antennas $antenna_cell -iterations 1 -ratio_margin 10
    mark_tie_nets 1
    filler_placement $fill_cells
    global_connect
    detailed_route \
        -output_drc $build/${stage}_drc.rpt \
        -droute_end_iter $route_end_iteration \
        -verbose 1
    check_antennas -report_file $build/${stage}_antennas.rpt
}
