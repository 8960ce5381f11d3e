# ============================================================================
# routed_procs.tcl
# Edits of the routed block: extraction, buffers at pins, and the reroute
# of the changed nets, shared by the trim, skew and closure stages
# ============================================================================

# Each stage that edits the routed block reads the extraction of its input
# database, opens an edit, changes cells and pins, and finishes the edit:
# only the nets whose pins, or whose cells' places or masters, changed lose
# their wiring and are routed again.

# Parasitics of database NAME by corner, as flow/extract.tcl wrote them
proc read_stage_extraction {name} {
    global build rc_scale
    foreach {corner scale} $rc_scale {
        read_spef -corner $corner $build/${name}_$corner.spef
    }
}

# Place of ITERM in microns: its pins' mean, or its cell's origin
proc pin_location {iterm} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [$iterm getAvgXY] found x y
    if {!$found} { lassign [[$iterm getInst] getLocation] x y }
    return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# ----------------------------------------------------------------------------
# Pins, diodes and moves between nets
# ----------------------------------------------------------------------------

# Centre of ITERM's pin box in database units
proc iterm_point {iterm} {
    set box [$iterm getBBox]
    return [list [$box xCenter] [$box yCenter]]
}

# Manhattan distance in um between two points in database units
proc point_distance {a b} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / double($dbu)}]
}

proc is_diode {inst} {
    return [expr {[[$inst getMaster] getName] eq $::antenna_cell}]
}

# Loads of NET that are no diodes
proc real_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![is_diode [$iterm getInst]]} { lappend loads $iterm }
    }
    return $loads
}

# The antenna repair puts a diode beside the pin it protects, within
# diode_reach of it. A pin that moves to another net takes along the
# diodes of its old net that lie nearer to it than to any other pin of
# that net; left behind, they would keep the old net's route reaching for
# them (two slot buffer leaves routed round FIFO ch1 so in run 027).
set diode_reach 40.0

proc move_sink {iterm net} {
    set old [$iterm getNet]
    set pins [$old getITerms]
    foreach diode $pins {
        if {![is_diode [$diode getInst]]} continue
        set point [iterm_point $diode]
        set nearest ""
        foreach other $pins {
            if {[is_diode [$other getInst]]} continue
            set far [point_distance $point [iterm_point $other]]
            if {$nearest eq "" || $far < [lindex $nearest 0]} { set nearest [list $far $other] }
        }
        if {[lindex $nearest 1] eq $iterm && [lindex $nearest 0] <= $::diode_reach} {
            $diode disconnect
            $diode connect $net
        }
    }
    $iterm disconnect
    $iterm connect $net
}

# ----------------------------------------------------------------------------
# Buffers and the reroute
# ----------------------------------------------------------------------------

# Each net of NAMES takes a buffer of MASTER at its driver, named
# PREFIX_buffer_N and PREFIX_net_N from N = FIRST on. Returns the next N.
proc buffer_at_drivers {names master prefix first} {
    set index $first
    foreach name $names {
        set net [sta::sta_to_db_net [get_nets $name]]
        insert_buffer -buffer_cell $master -net [get_nets $name] \
            -location [pin_location [driver_iterm $net]] \
            -buffer_name ${prefix}_buffer_$index -net_name ${prefix}_net_$index
        incr index
    }
    return $index
}

# Each pin of NAMES takes a buffer of MASTER at the pin, numbered as above
proc buffer_at_pins {names master prefix first} {
    set index $first
    foreach name $names {
        set iterm [sta::sta_to_db_pin [get_pins $name]]
        insert_buffer -buffer_cell $master -load_pins [get_pins $name] \
            -location [pin_location $iterm] \
            -buffer_name ${prefix}_buffer_$index -net_name ${prefix}_net_$index
        incr index
    }
    return $index
}

# Opens an edit: the nets' signatures and the cells' places before it, and
# the incremental global route. Returns both for finish_routed_edit.
proc begin_routed_edit {} {
    global fill_cells
    set before [net_signatures]
    set placed [cell_places]
    remove_fillers
    route_layers
    global_route -start_incremental
    return [list $before $placed]
}

# Finishes an edit: new and moved cells are legalized with the rest
# locked, the fill goes back, and the changed nets are routed again. With
# CLOCKS_FIXED a changed clock net stops the stage with message ID. STAGE
# names the reports. Returns the count of nets routed again.
proc finish_routed_edit {edit stage clocks_fixed id} {
    global build fill_cells route_end_iteration
    lassign $edit before placed
    with_unchanged_locked $placed detailed_placement
    filler_placement $fill_cells
    global_connect
    if {$clocks_fixed} {
        foreach net [[ord::get_db_block] getNets] {
            if {[$net getSigType] ne "CLOCK"} continue
            set name [$net getName]
            if {![dict exists $before $name] || [dict get $before $name] ne [net_signature $net]} {
                utl::error FLW $id "Clock net $name changed in the $stage stage."
            }
        }
    }
    set rerouted [unroute_changed_nets $before]
    global_route -end_incremental -congestion_report_file $build/${stage}_congestion.rpt
    detailed_route -output_drc $build/${stage}_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
    repair_routed_antennas $stage
    global_connect
    return $rerouted
}
