# ============================================================================
# check_floorplan.tcl
# Floorplan, keep-out, pin and scan checks on the placed block
# ============================================================================

source flow/settings.tcl
source flow/scan.tcl

set build $::env(FLOW_BUILD)

set verdict_width 22
source scripts/verdict.tcl

proc um {value} { return [expr {$value / double($::dbu)}] }

# ----------------------------------------------------------------------------
# Utilization at floorplan
# ----------------------------------------------------------------------------

set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $build/2_floorplan.odb
set floorplan [[$floorplan_db getChip] getBlock]
set dbu [$floorplan getDbUnitsPerMicron]

set area 0.0
set macro_area 0.0
foreach inst [$floorplan getInsts] {
    set master [$inst getMaster]
    set size [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set area [expr {$area + $size}]
    if {[$master isBlock]} { set macro_area [expr {$macro_area + $size}] }
}
set core [$floorplan getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set frozen_core [expr {($frozen_cell_area + $macro_area) / $utilization}]
verdict frozen_core [expr {abs($core_area - $frozen_core) <= 0.01 * $frozen_core}] \
    [format "core %.0f um2, %.0f um2 for the frozen netlist at %.0f%%" $core_area $frozen_core \
        [expr {100.0 * $utilization}]]

# The outline stays that of the frozen netlist, so a grown netlist starts
# denser; 4 points over the plan is the most that is accepted.
set used [expr {100.0 * $area / $core_area}]
verdict utilization [expr {$used <= 100.0 * $utilization + 4.0}] \
    [format "%.1f%% of the core at floorplan, at most %.0f%%" $used [expr {100.0 * $utilization + 4.0}]]

set ratio [expr {[um [$core dx]] / [um [$core dy]]}]
verdict outline [expr {abs($ratio - $aspect) <= 0.01 * $aspect}] \
    [format "core %.1f x %.1f um, ratio %.3f" [um [$core dx]] [um [$core dy]] $ratio]

# ----------------------------------------------------------------------------
# Placed design, with an optional damaged case
# ----------------------------------------------------------------------------

read_db $build/4_place.odb
set block [ord::get_db_block]
if {[info exists ::env(FLOOR_CASE)]} {
    puts "Case $::env(FLOOR_CASE)"
    source $::env(FLOOR_CASE)
}
set core [$block getCoreArea]
set die  [$block getDieArea]

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}

# ----------------------------------------------------------------------------
# Macros: count, legality, orientation and edges
# ----------------------------------------------------------------------------

set expected [dict create $sram_fifo 2 $sram_window 2 $sram_plan 1 $sram_table 2]
set counted {}
foreach inst $macros { dict incr counted [[$inst getMaster] getName] }
set ok 1
dict for {master count} $expected {
    if {![dict exists $counted $master] || [dict get $counted $master] != $count} { set ok 0 }
}
verdict macro_count $ok "[llength $macros] macros: $counted"

set problems {}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend problems "[$inst getName] outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % 5 || $y % 5} { lappend problems "[$inst getName] off the 5 nm grid" }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend problems "[$inst getName] not fixed" }
    foreach other $macros {
        if {$other eq $inst} continue
        set obox [$other getBBox]
        if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
            lappend problems "[$inst getName] overlaps [$other getName]"
        }
    }
}
verdict macro_legal [expr {![llength $problems]}] [expr {[llength $problems] ? [join $problems "; "] : "inside the core, on grid, fixed, no overlap"}]

# Rows and columns: the pin edge (bottom in R0, top in MX) faces the logic
set row [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set problems {}
set core_top [um [$core yMax]]
set core_bottom [um [$core yMin]]
set core_west [um [$core xMin]]
foreach inst $macros {
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    set orient [$inst getOrient]
    set name [$inst getName]
    if {$master in [list $sram_window $sram_plan]} {
        if {$orient ne "R0"} { lappend problems "$name is $orient, north row needs R0" }
        if {$core_top - [um [$box yMax]] > $row} { lappend problems "$name is not on the north edge" }
    } elseif {$master eq $sram_table} {
        if {$orient ne "MX"} { lappend problems "$name is $orient, south row needs MX" }
        if {[um [$box yMin]] - $core_bottom > $row} { lappend problems "$name is not on the south edge" }
    } elseif {$master eq $sram_fifo} {
        if {[um [$box xMin]] - $core_west > 1.0} { lappend problems "$name is not on the west edge" }
    }
}
set fifo_orient {}
foreach inst $macros {
    if {[[$inst getMaster] getName] eq $sram_fifo} { dict set fifo_orient [$inst getOrient] [um [[$inst getBBox] yMin]] }
}
if {![dict exists $fifo_orient R0] || ![dict exists $fifo_orient MX] || [dict get $fifo_orient R0] < [dict get $fifo_orient MX]} {
    lappend problems "FIFOs do not face each other (R0 above MX): $fifo_orient"
}
verdict macro_orientation [expr {![llength $problems]}] [expr {[llength $problems] ? [join $problems "; "] : "north R0, south MX, FIFOs R0 over MX on the west edge"}]

# South row leaves the centre to the pins
set tables [lsort -real -index 0 [lmap inst $macros {
    if {[[$inst getMaster] getName] ne $sram_table} continue
    list [um [[$inst getBBox] xMin]] [um [[$inst getBBox] xMax]]
}]]
set gap [expr {[llength $tables] == 2 ? [lindex $tables 1 0] - [lindex $tables 0 1] : 0}]
verdict pin_gap [expr {$gap >= $min_pin_gap}] [format "%.1f um between the tables, %.0f needed" $gap $min_pin_gap]

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# Each macro's halo is a hard blockage, and no cell stands inside it.
set keepouts {}
foreach inst $macros {
    set box [$inst getBBox]
    set pin_low  [expr {[$inst getOrient] eq "R0" ? $halo_pin : $halo_side}]
    set pin_high [expr {[$inst getOrient] eq "MX" ? $halo_pin : $halo_side}]
    lappend keepouts [list [$inst getName] \
        [expr {max([$box xMin] - int($halo_side * $dbu), [$core xMin])}] \
        [expr {max([$box yMin] - int($pin_low * $dbu), [$core yMin])}] \
        [expr {min([$box xMax] + int($halo_side * $dbu), [$core xMax])}] \
        [expr {min([$box yMax] + int($pin_high * $dbu), [$core yMax])}]]
}
set covered 0
foreach keepout $keepouts {
    lassign $keepout name x0 y0 x1 y1
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set box [$blockage getBBox]
        if {[$box xMin] <= $x0 + 1 && [$box yMin] <= $y0 + 1 && [$box xMax] >= $x1 - 1 && [$box yMax] >= $y1 - 1} {
            incr covered
            break
        }
    }
}
verdict halo_blockages [expr {$covered == [llength $macros]}] "$covered of [llength $macros] macros have a hard blockage over their halo"

set intruders {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach keepout $keepouts {
        lassign $keepout name x0 y0 x1 y1
        if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
            lappend intruders "[$inst getName] in $name"
            break
        }
    }
}
verdict halo_clear [expr {![llength $intruders]}] \
    "[llength $intruders] cells inside a halo[expr {[llength $intruders] ? ": [join [lrange $intruders 0 4] {, }]" : ""}]"

set soft 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} { incr soft }
}
set north 0
foreach inst $macros {
    if {[[$inst getMaster] getName] in [list $sram_window $sram_plan]} { incr north }
}
verdict channel_mouths [expr {$soft >= $north - 1}] "$soft soft blockages for [expr {$north - 1}] north channels"

# ----------------------------------------------------------------------------
# Block pins by interface
# ----------------------------------------------------------------------------

proc pin_edge {bterm} {
    global die
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        if {[$box xMin] <= [$die xMin]} { return west }
        if {[$box xMax] >= [$die xMax]} { return east }
        if {[$box yMin] <= [$die yMin]} { return south }
        if {[$box yMax] >= [$die yMax]} { return north }
    }
    return none
}

# Port patterns name a bus as bus[*]: compare bus names
proc expected_edge {name} {
    global pin_west_ports pin_east_ports pin_south_ports
    regsub {\[\d+\]$} $name {} bus
    foreach {edge patterns} [list west $pin_west_ports east $pin_east_ports south $pin_south_ports] {
        foreach pattern $patterns {
            if {[string map {{[*]} {}} $pattern] eq $bus} { return $edge }
        }
    }
    return unlisted
}

set misplaced {}
set south_span [list [lindex $tables 0 1] [lindex $tables 1 0]]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set edge [pin_edge $bterm]
    set want [expected_edge $name]
    if {$edge ne $want} { lappend misplaced "$name on $edge, wants $want"; continue }
    if {$edge eq "south"} {
        set x [um [[[lindex [$bterm getBPins] 0] getBBox] xCenter]]
        if {$x < [lindex $south_span 0] || $x > [lindex $south_span 1]} { lappend misplaced "$name outside the south centre" }
    }
}
verdict pin_sides [expr {![llength $misplaced]}] \
    "[llength $misplaced] misplaced[expr {[llength $misplaced] ? ": [join [lrange $misplaced 0 5] {; }]" : ", none north"}]"

set clock [$block findBTerm clk_core]
set offset [expr {abs([um [[[lindex [$clock getBPins] 0] getBBox] xCenter]] - [um [$die xCenter]])}]
verdict clock_pin [expr {[pin_edge $clock] eq "south" && $offset <= 5.0}] [format "clk_core %.1f um from the south centre" $offset]

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

set tech [[ord::get_db] getTech]
set top_signal [[$tech findLayer [lindex $signal_layers 1]] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {[$bterm getSigType] in {POWER GROUND}} {
                if {[$layer getName] ne "TopMetal1"} { lappend high "[$bterm getName] pin on [$layer getName]" }
            } elseif {[$layer getRoutingLevel] > $top_signal} {
                lappend high "[$bterm getName] on [$layer getName]"
            }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            if {[[$box getTechLayer] getName] eq "TopMetal2"} { lappend high "[$net getName] strap on TopMetal2"; break }
        }
    }
}
verdict layers [expr {$signal_layers eq {Metal1 Metal5} && ![llength $high]}] \
    "signals [join $signal_layers -], supply pins TopMetal1[expr {[llength $high] ? ": [join [lrange $high 0 4] {; }]" : ""}]"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

proc through_buffers {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            set out [[$inst findITerm X] getNet]
            if {$out ne "NULL"} { lappend loads {*}[through_buffers $out] }
        } else {
            lappend loads $iterm
        }
    }
    foreach bterm [$net getBTerms] { lappend loads $bterm }
    return $loads
}

set chains {}
set problems {}
set stitched 0
set scan_ports [llength [lsearch -all [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in*}]]
for {set port 0} {$port < $scan_ports} {incr port} {
    set net [[$block findBTerm "scan_in\[$port\]"] getNet]
    set length 0
    set domains {}
    set last ""
    set ended 0
    while {$net ne "NULL" && $length < 100000} {
        set next ""
        foreach load [through_buffers $net] {
            if {[string match *dbBTerm* $load] && [$load getName] eq "scan_out\[$port\]"} { set ended 1 }
            if {[string match *dbITerm* $load] && [[$load getMTerm] getName] eq "SCD"} { set next [$load getInst] }
        }
        if {$next eq "" || $ended} break
        incr length
        dict incr domains [register_domain $next]
        set last $next
        set net [[$next findITerm Q] getNet]
    }
    incr stitched $length
    lappend chains [list $port [dict keys $domains] $length]
    if {!$ended} { lappend problems "chain $port does not reach scan_out\[$port\]" }
    if {[dict size $domains] != 1} { lappend problems "chain $port mixes [dict keys $domains]" }
    if {$last ne "" && [is_first_stage $last [lindex [dict keys $domains] 0]]} {
        lappend problems "chain $port ends on synchronizer stage [$last getName]"
    }
}

set registers 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in [scan_masters]} { incr registers }
}
set wanted {}
foreach {clock mux count} $scan_domains { dict set wanted $clock $count }
set found {}
foreach chain $chains { dict incr found [lindex $chain 1] }
set ok [expr {![llength $problems] && $registers == $stitched}]
foreach {clock count} $wanted {
    if {![dict exists $found $clock] || [dict get $found $clock] != $count} { set ok 0 }
}
verdict scan_chains $ok "[llength $chains] chains ($found), $stitched of $registers scan flops[expr {[llength $problems] ? ": [join [lrange $problems 0 3] {; }]" : ""}]"

# ----------------------------------------------------------------------------
# SRAM input registers and resets
# ----------------------------------------------------------------------------

# No register that drives an SRAM input may be cleared by a domain's
# synchronized reset, which could change an address inside the macro's
# hold window.
proc driver_register {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {$master in [scan_masters]} { return $inst }
        if {![regexp {^sg13g2_(buf|inv|dlygate)} $master]} { return "" }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

proc from_reset_sync {net depth} {
    if {$depth > 6 || $net eq "NULL"} { return 0 }
    set driver [net_driver $net]
    if {$driver eq "NULL"} { return 0 }
    set inst [$driver getInst]
    if {[string match u_rst_sync_* [$inst getName]]} { return 1 }
    if {[[$inst getMaster] getName] in [scan_masters]} { return 0 }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [from_reset_sync [$iterm getNet] [expr {$depth + 1}]]} { return 1 }
    }
    return 0
}

set checked {}
set offenders {}
foreach inst $macros {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [string match *CLK [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set register [driver_register $net]
        if {$register eq "" || [dict exists $checked [$register getName]]} continue
        dict set checked [$register getName] 1
        if {[from_reset_sync [[$register findITerm RESET_B] getNet] 0]} {
            lappend offenders "[$register getName] -> [$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
verdict sram_input_reset [expr {![llength $offenders] && [dict size $checked] > 0}] \
    "[dict size $checked] registers drive SRAM inputs, [llength $offenders] reset by a synchronizer[expr {[llength $offenders] ? ": [join [lrange $offenders 0 3] {; }]" : ""}]"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures} {
    puts "FLOORPLAN CHECK FAIL ($failures)"
    exit 1
}
puts "FLOORPLAN CHECK PASS"
