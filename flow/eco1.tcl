# ============================================================================
# eco1.tcl
# ECO 1 on the routed block of release 1.1: the step-range logic of each
# corr_lane placed in free sites and only the changed nets routed
# ============================================================================

# Reads the released final database (ECO_START) with its extraction and
# writes, in FLOW_BUILD, eco1_placed.odb (netlist changed, new cells
# placed, before routing) and 5_fix_1.odb (routed), the name that the fix
# stage's second round reads. The netlist change is the mapped
# flow/eco1_lane.sv, one copy a lane, whose cell list scripts/eco1_cells.py
# wrote; its ports are mapped onto the block's nets below.
#
# No cell of the start database moves or goes: the new cells are placed at
# their nets' pins and legalized with every other cell locked. The fill
# comes out for the new cells and back afterwards.

source flow/common.tcl
source flow/clock.tcl
source flow/eco_procs.tcl
source flow/spef.tcl

set start     $::env(ECO_START)
set start_dir [file dirname $start]
set start_name [file rootname [file tail $start]]

open_stage $start
set_parasitics_model
dont_use_cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc read_start_extraction {} {
    global rc_scale start_dir start_name
    foreach {corner scale} $rc_scale {
        read_spef -corner $corner $start_dir/${start_name}_$corner.spef
    }
}
read_start_extraction
read_constraints 1
read_start_extraction

set report $build/eco1_timing.rpt
tee -file $report [list report_timing_summary "$start_name, extracted (start)"]

# ----------------------------------------------------------------------------
# State before the change
# ----------------------------------------------------------------------------

set before [net_signatures]
set placed {}
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
set_routing_layers -signal [join $route_signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# ----------------------------------------------------------------------------
# Port nets of one lane
# ----------------------------------------------------------------------------

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { utl::error FLW 200 "ECO 1: no cell $name in the start database." }
    return $inst
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        utl::error FLW 201 "ECO 1: [$inst getName]/$pin has no net."
    }
    return [$iterm getNet]
}

# The net at the head of the buffers and inverters above NET, and whether
# an odd number of inverters lies between: {net inverted}
proc tree_root {net} {
    set inverted 0
    while 1 {
        set driver [driver_iterm $net]
        if {$driver eq "NULL"} break
        set master [[[$driver getInst] getMaster] getName]
        if {[string match sg13g2_buf_* $master]} {
        } elseif {[string match sg13g2_inv_* $master]} {
            set inverted [expr {!$inverted}]
        } else break
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return [list $net $inverted]
}

# A single root (net, polarity) among the candidates, or an error naming WHAT
proc single_root {roots what} {
    set roots [lsort -unique $roots]
    if {[llength $roots] != 1} {
        utl::error FLW 202 "ECO 1: $what is not one net: [lmap r $roots {list [[lindex $r 0] getName] [lindex $r 1]}]."
    }
    return [lindex $roots 0]
}

# The released D logic of the lane's registers gives the two selects:
# - not load: each acceleration register below bit 9 loads through a
#   multiplexer that takes the register's own output at select 1;
# - keep (not load and not advance): each rate register whose D gate is an
#   AND-OR pair with the register's own output takes it with the keep
#   select. Every register that shows the pattern must give the same net.
proc lane_selects {lane} {
    set prefix "g_lane\\\[$lane\\\].u_corr_lane"
    set nload_roots {}
    for {set bit 0} {$bit < 9} {incr bit} {
        set reg [find_inst "$prefix.u_delay.accel_q\\\[$bit\\\]_reg"]
        set q [output_net $reg Q]
        set driver [driver_iterm [output_net $reg D]]
        if {$driver eq "NULL"} continue
        set gate [$driver getInst]
        if {![string match sg13g2_mux2_* [[$gate getMaster] getName]]} continue
        if {[[$gate findITerm A1] getNet] ne $q} continue
        lappend nload_roots [tree_root [[$gate findITerm S] getNet]]
    }
    set keep_roots {}
    for {set bit 0} {$bit < 32} {incr bit} {
        set reg [find_inst "$prefix.step_rate\\\[$bit\\\]_reg"]
        set q [output_net $reg Q]
        set driver [driver_iterm [output_net $reg D]]
        if {$driver eq "NULL"} continue
        foreach iterm [[$driver getInst] getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set inner [driver_iterm [$iterm getNet]]
            if {$inner eq "NULL"} continue
            set gate [$inner getInst]
            if {![string match sg13g2_a22oi_* [[$gate getMaster] getName]]} continue
            foreach {own other} {B1 B2 B2 B1 A1 A2 A2 A1} {
                if {[[$gate findITerm $own] getNet] eq $q} {
                    lappend keep_roots [tree_root [[$gate findITerm $other] getNet]]
                }
            }
        }
    }
    if {[llength $nload_roots] < 4 || [llength $keep_roots] < 16} {
        utl::error FLW 203 "ECO 1: lane $lane shows the select pattern at [llength $nload_roots] acceleration and [llength $keep_roots] rate registers."
    }
    lassign [single_root $nload_roots "lane $lane's load select"] nload nload_inverted
    lassign [single_root $keep_roots "lane $lane's keep select"] keep keep_inverted
    if {$nload_inverted || $keep_inverted} {
        utl::error FLW 204 "ECO 1: lane $lane's selects come through an odd number of inverters."
    }
    return [list $nload $keep]
}

# Block net of each port bit of eco1_lane in LANE, and the D pins that move
# to the new nets
proc lane_ports {lane} {
    set prefix "g_lane\\\[$lane\\\].u_corr_lane"
    lassign [lane_selects $lane] nload keep
    set ports [dict create nload $nload keep $keep]
    dict set ports started [output_net [find_inst "$prefix.started_q_reg"] Q]
    set moved {}
    for {set bit 0} {$bit < 32} {incr bit} {
        set reg [find_inst "$prefix.step_rate\\\[$bit\\\]_reg"]
        dict set ports "rate_q\[$bit\]" [output_net $reg Q]
        if {$bit >= 15} { dict set ports "step\[$bit\]" [output_net $reg Q] }
        dict set ports "rate_d\[$bit\]" [output_net $reg D]
        lappend moved [$reg findITerm D] "rate_new\[$bit\]"
    }
    for {set bit 9} {$bit < 16} {incr bit} {
        set reg [find_inst "$prefix.u_delay.accel_q\\\[$bit\\\]_reg"]
        dict set ports "accel_d\[$bit\]" [output_net $reg D]
        lappend moved [$reg findITerm D] "accel_new\[$bit\]"
    }
    utl::info FLW 205 "ECO 1 lane $lane: not load [$nload getName], keep [$keep getName]."
    return [list $ports $moved]
}

# ----------------------------------------------------------------------------
# The change
# ----------------------------------------------------------------------------

source $build/eco1_cells.tcl
set new_cells {}
foreach lane {0 1} {
    lassign [lane_ports $lane] ports moved
    set nets $ports
    # New nets: the internal ones and the new D nets
    foreach {iterm port} $moved {
        dict set nets $port [odb::dbNet_create $block "eco1_lane${lane}_[string map {[ _ ] {}} $port]"]
    }
    foreach cell $eco1_cells {
        lassign $cell name master connections
        foreach {pin port} $connections {
            if {![dict exists $nets $port]} {
                if {[string match {n[0-9]*} $port]} {
                    dict set nets $port [odb::dbNet_create $block "eco1_lane${lane}_$port"]
                } else {
                    utl::error FLW 206 "ECO 1: port $port of the mapped logic has no net in lane $lane."
                }
            }
        }
    }
    foreach {iterm port} $moved {
        $iterm disconnect
        $iterm connect [dict get $nets $port]
    }
    foreach cell $eco1_cells {
        lassign $cell name master connections
        set lib_master [[ord::get_db] findMaster $master]
        if {$lib_master eq "NULL"} { utl::error FLW 207 "ECO 1: no master $master." }
        set inst [odb::dbInst_create $block $lib_master "eco1_lane${lane}_$name"]
        foreach {pin port} $connections {
            [$inst findITerm $pin] connect [dict get $nets $port]
        }
        lappend new_cells $inst
    }
}
global_connect
utl::info FLW 208 "ECO 1: [llength $new_cells] cells added."

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------

# A new cell that drives a register's D pin goes to that register, so
# that the released D logic keeps its short net into it. The others go to
# the mean of the placed pins on their nets, over a few passes, leaving
# out nets of more than 16 pins (the hold selects), which would pull every
# cell to the middle of the lane: a first placement by the mean of all
# pins put D multiplexers 700 um from their registers and gave the
# released D gates 4 ns of slew.
proc register_load {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal] && [[[$load getInst] getMaster] isSequential]} { return [$load getInst] }
        }
    }
    return ""
}

proc pin_points {inst} {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] > 16} continue
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell eq $inst || [$cell getPlacementStatus] eq "NONE"} continue
            lassign [$other getAvgXY] found x y
            if {!$found} {
                set box [$cell getBBox]
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
            }
            lappend points [list $x $y]
        }
    }
    return $points
}

set anchored {}
foreach inst $new_cells {
    set register [register_load $inst]
    if {$register eq ""} continue
    $inst setLocation {*}[$register getLocation]
    $inst setPlacementStatus PLACED
    dict set anchored $inst $register
}
for {set pass 0} {$pass < 6} {incr pass} {
    foreach inst $new_cells {
        if {[dict exists $anchored $inst]} continue
        set points [pin_points $inst]
        if {![llength $points]} continue
        set x [expr {round([tcl::mathop::+ {*}[lmap p $points {lindex $p 0}]] / double([llength $points]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap p $points {lindex $p 1}]] / double([llength $points]))}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
}
foreach inst $new_cells {
    if {[$inst getPlacementStatus] eq "NONE"} { utl::error FLW 209 "ECO 1: [$inst getName] has no placed neighbour." }
}

# Fanout, slew and load of the new nets: the buffers that this adds are
# new cells too.
repair_design
tee -file $report -append {report_timing_summary "changed, placed, before legalizing"}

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
set moved_cells 0
dict for {name place} $placed {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        if {[string match FILLER* $name]} continue
        utl::error FLW 210 "ECO 1: start cell $name is gone."
    }
    if {[list [$inst getLocation] [[$inst getMaster] getName]] ne $place} {
        utl::warn FLW 211 "ECO 1: start cell $name moved or changed."
        incr moved_cells
    }
}
if {$moved_cells} { utl::error FLW 212 "ECO 1: $moved_cells start cells moved or changed." }
# Each cell at a register D pin must have found a site near it.
set register_reach 25.0
dict for {inst register} $anchored {
    lassign [$inst getLocation] x y
    lassign [$register getLocation] rx ry
    set distance [expr {(abs($x - $rx) + abs($y - $ry)) / double($dbu)}]
    if {$distance > $register_reach} {
        utl::error FLW 214 [format "ECO 1: %s placed %.1f um from %s." [$inst getName] $distance [$register getName]]
    }
}
filler_placement $fill_cells
global_connect
check_placement -verbose
save_stage eco1_placed

# ----------------------------------------------------------------------------
# Route of the changed nets
# ----------------------------------------------------------------------------

set rerouted [unroute_changed_nets $before]
set added 0
foreach inst [$block getInsts] {
    if {![dict exists $placed [$inst getName]] && ![string match FILLER* [$inst getName]]} { incr added }
}
utl::info FLW 213 "ECO 1: $added cells added, $rerouted nets to route."

global_route -end_incremental -congestion_report_file $build/eco1_congestion.rpt
detailed_route -output_drc $build/eco1_drc.rpt -droute_end_iter $route_end_iteration -verbose 1

repair_routed_antennas eco1

# Die, macros and the new cells, for the picture of the ECO
# (scripts/eco1_picture.py)
set handle [open $build/eco1_cells.csv w]
puts $handle "kind,name,x0,y0,x1,y1"
proc box_line {handle kind name box} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    puts $handle [format "%s,%s,%.3f,%.3f,%.3f,%.3f" $kind $name [expr {[$box xMin] / double($dbu)}] \
        [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
box_line $handle die [$block getName] [$block getDieArea]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        box_line $handle macro [$inst getName] [$inst getBBox]
    } elseif {![dict exists $placed [$inst getName]] && ![string match FILLER* [$inst getName]]
              && [[$inst getMaster] getName] ne $antenna_cell} {
        box_line $handle cell [$inst getName] [$inst getBBox]
    }
}
close $handle

global_connect
save_stage 5_fix_1
