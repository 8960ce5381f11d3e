# ============================================================================
# fix.tcl
# Last fixes on the routed block, in rounds: each repairs on the previous
# database's own extraction and routes only the changed nets again
# ============================================================================

# Round 1 reads 5_patch and its extraction (5_patch_CORNER.spef) and writes
# 5_fix_1; round 2 reads 5_fix_1 and its extraction and writes 5_fix.
#
# The patch stage repairs on the extraction of the ECO round and then routes
# every clock net again, which moves the capture clocks and lengthens some
# nets; in run 010 that left 5 setup endpoints at -0.045 ns and one SRAM
# address pin over its slew limit. Here those are repaired on the routed
# block's own extraction: drivers and data-path cells are sized, the leaf
# buffer of a capture register still short is sized down, the register
# that launches a path still short takes the scan flop of twice the drive,
# and hold takes delay cells on data nets. Only the nets at a resized leaf
# buffer or register change among the clock nets. New buffers on the setup
# paths are left out: the resizer builds them from global routes, which an
# extracted block does not match (RSZ-0074).
#
# A net whose driver is sized is routed again, and its old extraction no
# longer holds: in run 016 one SRAM data input's driver was sized for
# slew, its net came back 0.07 pF shorter, and the input missed hold by
# 0.056 ns at the slow corner although the repair had read +0.160 ns.
# Round 2 therefore repairs hold, slew and setup again on round 1's own
# extraction; it changes nothing where nothing is left to repair.

source flow/common.tcl
source flow/clock.tcl
source flow/eco_procs.tcl
source flow/routed_procs.tcl
source flow/spef.tcl

set fix_round $::env(FIX_ROUND)
set fix_from [dict get {1 5_patch 2 5_fix_1} $fix_round]
set fix_to   [dict get {1 5_fix_1 2 5_fix} $fix_round]

open_stage $build/$fix_from.odb
set_parasitics_model
dont_use_cells
set block [ord::get_db_block]

# The input database's extraction, its wire capacitance raised by MARGIN
proc read_extraction {margin} {
    global build rc_scale fix_from
    if {$margin == 1.0} {
        set files [lmap {corner scale} $rc_scale {list $corner $build/${fix_from}_$corner.spef}]
    } else {
        set files [write_corner_spefs $fix_from $margin _margin]
    }
    dict for {corner file} [concat {*}$files] {
        read_spef -corner $corner $file
    }
}

# Port budgets take their reference registers from the propagated clock
# arrival, so the extraction is read ahead of the constraints as well.
read_extraction 1.0
read_constraints 1
read_extraction 1.0

# Setup margin: the resized cells' nets are routed again and their
# neighbours' wires may move a little. Hold margin: the flow's extraction
# and sign-off's agreed to the ps on run 010 (+0.028 ns fast corner).
set fix_setup_margin 0.08
set fix_hold_margin  0.03

set report $build/fix_${fix_round}_timing.rpt
tee -file $report [list report_timing_summary "$fix_from, extracted"]
tee -file $report -append {report_check_types -max_slew -max_capacitance -max_fanout -violators}

# ----------------------------------------------------------------------------
# State before the fixes
# ----------------------------------------------------------------------------

set before [net_signatures]
set placed [cell_places]

# ----------------------------------------------------------------------------
# Repairs
# ----------------------------------------------------------------------------

remove_fillers

# The global router follows the edits from here on, so that it routes the
# changed nets alone at the end. Without it the resizer's first resize on
# this routed database crashed in the router's change callback.
route_layers
global_route -start_incremental

# ----------------------------------------------------------------------------
# Leaf clock pins handed to a sibling leaf (round 1)
# ----------------------------------------------------------------------------

# The leaf nets that route over 1.5 times their pin box route at 0.90 to
# 1.14 times the rectilinear spanning tree of their pins (run 017, median
# 0.94 over all leaves): the spread of their pins, not a detour, makes the
# length. Each leaf routed over 1.45 times its box hands a register clock
# pin to another leaf whose buffer hangs on the same parent net or on a
# net of the same grandparent buffer, so the register stays in its gating
# domain at the same depth. A move is taken where the spanning tree of
# both nets is then at most 1.35 times their pin box, the pin lies within
# the reach of the receiving buffer, the receiving leaf keeps at most 8
# loads, and every other pin of the register has 0.2 ns of setup and
# 0.1 ns of hold, since both nets' extraction is stale until round 2.
# Where no move qualifies, two pins trade places between the leaves. Where
# neither does, a first move within twice the reach that takes the leaf's
# spanning tree 0.08 nearer the limit may be followed by a second.
set leaf_route_limit  1.45
set leaf_spread_limit 1.35
set leaf_hand_reach   120.0

# A leaf across a macro can route over it or round it, and a later round's
# routes can take the other way, so it hands over from 1.2 times its box.
set leaf_macro_route_limit 1.2

# Half perimeter of the box of POINTS in um, at least 20 um, as in
# scripts/clock_nets.py
proc points_span {points} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                     + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    return [expr {max($span, 20.0)}]
}

# Rectilinear spanning tree of POINTS against their box
proc spread_ratio {points} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set count [llength $points]
    set reached [lrepeat $count 0]
    set distance [lrepeat $count 1e30]
    lset distance 0 0.0
    set length 0.0
    for {set step 0} {$step < $count} {incr step} {
        set next -1
        for {set i 0} {$i < $count} {incr i} {
            if {![lindex $reached $i] && ($next < 0 || [lindex $distance $i] < [lindex $distance $next])} {
                set next $i
            }
        }
        lset reached $next 1
        set length [expr {$length + [lindex $distance $next]}]
        lassign [lindex $points $next] nx ny
        for {set i 0} {$i < $count} {incr i} {
            if {[lindex $reached $i]} continue
            lassign [lindex $points $i] x y
            set d [expr {abs($x - $nx) + abs($y - $ny)}]
            if {$d < [lindex $distance $i]} { lset distance $i $d }
        }
    }
    return [expr {$length / double($dbu) / [points_span $points]}]
}

# Routed length of NET against its pin box
proc routed_ratio {net} {
    if {[$net getWire] eq "NULL"} { return 0 }
    tee -quiet -variable text [list report_wire_length -net [$net getName] -detailed_route]
    if {![regexp {detailed route wire length: ([0-9.]+)um} $text -> length]} {
        utl::error FLW 109 "No routed length for [$net getName]: $text"
    }
    return [expr {$length / [points_span [net_points $net]]}]
}

# Pin centres of NET, less WITHOUT and with WITH
proc net_points {net {without ""} {with ""}} {
    set points {}
    foreach iterm [$net getITerms] {
        if {$iterm ne $without} { lappend points [iterm_point $iterm] }
    }
    if {$with ne ""} { lappend points [iterm_point $with] }
    return $points
}

# Manhattan distance in um from ITERM to the driver of NET
proc driver_distance {iterm net} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [iterm_point $iterm] x y
    lassign [iterm_point [driver_iterm $net]] dx dy
    return [expr {(abs($x - $dx) + abs($y - $dy)) / double($dbu)}]
}

# A clock leaf net driven by a buffer
proc buffered_leaf {net} {
    if {[$net getSigType] ne "CLOCK" || ![clock_leaf $net]} { return 0 }
    set driver [driver_iterm $net]
    return [expr {$driver ne "NULL" && [is_tree_buffer [$driver getInst]]}]
}

# A register clock pin whose register has SETUP and HOLD slack at every
# other pin
proc movable_sink {iterm setup hold} {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] ne "CLOCK"} { return 0 }
    set inst [$iterm getInst]
    if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} { return 0 }
    foreach pin_iterm [$inst getITerms] {
        if {[$pin_iterm getNet] eq "NULL" || [[$pin_iterm getMTerm] getSigType] in {CLOCK POWER GROUND}} continue
        set pin [get_pins -quiet "[$inst getName]/[[$pin_iterm getMTerm] getName]"]
        if {![llength $pin]} continue
        if {[get_property $pin slack_max] < $setup || [get_property $pin slack_min] < $hold} { return 0 }
    }
    return 1
}

# Buffered leaves with a free load whose buffer hangs on the same parent
# net as NET's, or on a net that the grandparent net's buffers drive
proc leaf_siblings {net} {
    set parent [[[[driver_iterm $net] getInst] findITerm A] getNet]
    set parents [list $parent]
    set grand_driver [driver_iterm $parent]
    if {$grand_driver ne "NULL" && [is_tree_buffer [$grand_driver getInst]]} {
        foreach iterm [[[[$grand_driver getInst] findITerm A] getNet] getITerms] {
            if {![$iterm isInputSignal] || ![is_tree_buffer [$iterm getInst]]} continue
            set uncle [[[$iterm getInst] findITerm X] getNet]
            if {$uncle ne "NULL" && $uncle ne $parent} { lappend parents $uncle }
        }
    }
    set siblings {}
    foreach above $parents {
        foreach iterm [$above getITerms] {
            if {![$iterm isInputSignal] || ![is_tree_buffer [$iterm getInst]]} continue
            set sibling [[[$iterm getInst] findITerm X] getNet]
            if {$sibling eq "NULL" || $sibling eq $net || ![buffered_leaf $sibling]} continue
            if {[load_count $sibling] >= 8} continue
            lappend siblings $sibling
        }
    }
    return $siblings
}

# The best move of one pin off NET: a list of the larger spread after it,
# the pin and the receiving net, or "" if none qualifies. PARTIAL asks for
# a first move instead, within twice the reach, that takes NET's spread
# 0.08 nearer its present value CURRENT.
proc best_move {net siblings spread_limit reach current partial} {
    set best ""
    foreach sink [$net getITerms] {
        if {![movable_sink $sink 0.2 0.1]} continue
        set donor_spread [spread_ratio [net_points $net $sink]]
        foreach sibling $siblings {
            set distance [driver_distance $sink $sibling]
            set receiver_spread [spread_ratio [net_points $sibling "" $sink]]
            if {$partial} {
                if {$distance > 2 * $reach || $receiver_spread > $spread_limit
                    || $donor_spread > $current - 0.08} continue
                set cost $donor_spread
            } else {
                if {$distance > $reach} continue
                set cost [expr {max($donor_spread, $receiver_spread)}]
                if {$cost > $spread_limit} continue
            }
            if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $sink $sibling] }
        }
    }
    return $best
}

# The best trade of a pin of NET for a pin of a sibling leaf
proc best_trade {net siblings spread_limit reach} {
    set best ""
    foreach sink [$net getITerms] {
        if {![movable_sink $sink 0.2 0.1]} continue
        foreach sibling $siblings {
            if {[driver_distance $sink $sibling] > $reach} continue
            foreach other [$sibling getITerms] {
                if {[[$other getMTerm] getSigType] ne "CLOCK" || ![$other isInputSignal]} continue
                if {[driver_distance $other $net] > $reach} continue
                set donor_spread [spread_ratio [net_points $net $sink $other]]
                if {$donor_spread > $spread_limit} continue
                set cost [expr {max($donor_spread, [spread_ratio [net_points $sibling $other $sink]])}]
                if {$cost > $spread_limit || ($best ne "" && $cost >= [lindex $best 0])} continue
                if {![movable_sink $other 0.2 0.1]} continue
                set best [list $cost $sink $sibling $other]
            }
        }
    }
    return $best
}

# Area in um2 by which the box of POINTS covers the macros
proc macro_cover {points} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [points_box $points] x0 y0 x1 y1
    set cover 0.0
    foreach box $::macro_boxes {
        lassign $box mx0 my0 mx1 my1
        set w [expr {min($x1, $mx1) - max($x0, $mx0)}]
        set h [expr {min($y1, $my1) - max($y0, $my0)}]
        if {$w > 0 && $h > 0} { set cover [expr {$cover + double($w) * $h / $dbu / $dbu}] }
    }
    return $cover
}

# The move of one pin off NET that leaves the least of its box over a
# macro, to a sibling whose box stays off the macros: a list of that
# cover, the pin and the receiving net, or "" if none lessens it
proc best_macro_move {net siblings spread_limit reach} {
    set best ""
    set current [macro_cover [net_points $net]]
    foreach sink [$net getITerms] {
        if {![movable_sink $sink 0.2 0.1]} continue
        set cover [macro_cover [net_points $net $sink]]
        if {$cover >= $current} continue
        foreach sibling $siblings {
            if {[driver_distance $sink $sibling] > $reach} continue
            set with [net_points $sibling "" $sink]
            if {[macro_cover $with] > 0 || [spread_ratio $with] > $spread_limit} continue
            if {$best eq "" || $cover < [lindex $best 0]} { set best [list $cover $sink $sibling] }
        }
    }
    return $best
}

# Returns the names of the nets changed
proc hand_over_leaf_pins {route_limit spread_limit reach} {
    set block [ord::get_db_block]
    set donors {}
    foreach net [$block getNets] {
        if {![buffered_leaf $net]} continue
        # Leaves whose pins span little route short: only those spread wider
        # than the limit allows are measured (the router's report of each
        # net's length is limited to 1,000 nets a session).
        set across [expr {[macro_cover [net_points $net]] > 0}]
        if {!$across && [spread_ratio [net_points $net]] <= $spread_limit} continue
        set ratio [routed_ratio $net]
        set limit [expr {$across ? $::leaf_macro_route_limit : $route_limit}]
        if {$ratio > $limit} { lappend donors [list $ratio $net $across] }
    }
    set changed {}
    foreach donor [lsort -real -decreasing -index 0 $donors] {
        lassign $donor ratio net across
        # A leaf across a macro routes round it whatever its spread: its pins
        # on the far side go to siblings there, one at a time.
        if {$across} {
            for {set move 1} {$move <= 4} {incr move} {
                set choice [best_macro_move $net [leaf_siblings $net] $spread_limit $reach]
                if {$choice eq ""} {
                    if {$move == 1} {
                        utl::info FLW 130 [format "%s routed at %.2f of its box across a macro: no pin to hand over." \
                            [$net getName] $ratio]
                    }
                    break
                }
                lassign $choice cover sink sibling
                move_sink $sink $sibling
                lappend changed [$net getName] [$sibling getName]
                utl::info FLW 131 [format "%s routed at %.2f of its box across a macro: %s to %s, %.0f um2 of its box left over macros." \
                    [$net getName] $ratio [[$sink getInst] getName] [$sibling getName] $cover]
                if {$cover == 0} break
            }
            continue
        }
        for {set move 1} {$move <= 2} {incr move} {
            set current [spread_ratio [net_points $net]]
            if {$move > 1 && $current <= $spread_limit} break
            set siblings [leaf_siblings $net]
            set choice [best_move $net $siblings $spread_limit $reach $current 0]
            if {$choice eq "" && $move == 1} {
                set choice [best_trade $net $siblings $spread_limit $reach]
            }
            if {$choice eq "" && $move == 1} {
                set choice [best_move $net $siblings $spread_limit $reach $current 1]
            }
            if {$choice eq ""} {
                if {$move == 1} {
                    utl::info FLW 108 [format "%s routed at %.2f of its box: no pin to hand over." [$net getName] $ratio]
                }
                break
            }
            lassign $choice spread sink sibling other
            move_sink $sink $sibling
            lappend changed [$net getName] [$sibling getName]
            if {$other ne ""} {
                move_sink $other $net
                utl::info FLW 110 [format "%s routed at %.2f of its box: %s to %s and %s back, spanning trees within %.2f." \
                    [$net getName] $ratio [[$sink getInst] getName] [$sibling getName] [[$other getInst] getName] $spread]
                break
            }
            utl::info FLW 107 [format "%s routed at %.2f of its box: %s to %s, spanning tree %.2f." \
                [$net getName] $ratio [[$sink getInst] getName] [$sibling getName] $spread]
        }
    }
    return [lsort -unique $changed]
}

set macro_boxes [macro_boxes 0]

set handed_nets {}
if {$fix_round == 1} {
    set handed_nets [hand_over_leaf_pins $leaf_route_limit $leaf_spread_limit $leaf_hand_reach]
}

# The clock nets' drivers and sinks keep their masters through the
# data-path repairs.
set held {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock]} continue
        $inst setDoNotTouch 1
        lappend held $inst
    }
}

# Slew and capacitance: the driver of each pin over its limit takes the
# smallest equivalent cell that clears every pin of its net. repair_design
# would also buffer nets over the fanout limit, which needs new nets and
# may not put a buffer at a held register's pin (RSZ-3006).
proc violating_on {net} {
    tee -quiet -variable text {report_check_types -max_slew -max_capacitance -violators}
    set pins [lmap pin [get_pins -of_objects $net] {get_full_name $pin}]
    foreach line [split $text "\n"] {
        if {[string match "*VIOLATED*" $line] && [lindex $line 0] in $pins} { return 1 }
    }
    return 0
}

# REGISTERS admits the registers' scan flops of higher drive, which the
# mapped logic keeps out, once the clock sinks are no longer held.
proc size_overloaded_drivers {{registers 0}} {
    global sized_registers
    tee -quiet -variable text {report_check_types -max_slew -max_capacitance -violators}
    set drivers {}
    foreach line [split $text "\n"] {
        if {![string match "*VIOLATED*" $line]} continue
        set pin [get_pins -quiet [lindex $line 0]]
        if {![llength $pin]} continue
        set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set driver [driver_iterm $net]
        if {$driver eq "NULL" || [[$driver getInst] isDoNotTouch]} continue
        set inst [$driver getInst]
        if {[[$inst getMaster] isBlock] || $inst in $drivers} continue
        lappend drivers $inst
    }
    set sized 0
    foreach inst $drivers {
        set name [$inst getName]
        # The same function at a higher drive: the kit names it by suffix.
        set master [[$inst getMaster] getName]
        set area [get_property [lindex [get_lib_cells $master] 0] area]
        set choices {}
        foreach equiv [get_lib_cells [regsub {_[0-9]+$} $master {}]_*] {
            set equiv_name [get_name $equiv]
            set admitted [expr {![get_property $equiv dont_use]
                || ($registers && [[[ord::get_db] findMaster $equiv_name] isSequential])}]
            if {![regexp {_[0-9]+$} $equiv_name] || !$admitted
                || [get_property $equiv area] <= $area} continue
            lappend choices [list [get_property $equiv area] $equiv_name]
        }
        set choices [lsort -unique $choices]
        set net [get_nets -of_objects [get_pins -of_objects [get_cells $name] -filter "direction == output"]]
        foreach choice [lsort -real -index 0 $choices] {
            $inst swapMaster [[ord::get_db] findMaster [lindex $choice 1]]
            if {![violating_on $net]} break
        }
        if {[[$inst getMaster] getName] eq $master} continue
        incr sized
        if {[[$inst getMaster] isSequential]} { lappend sized_registers $inst }
        utl::info FLW 102 "$name sized to [[$inst getMaster] getName]."
    }
    return $sized
}

# Data paths are sized only. A pin swap or a clone gives its nets new
# pins, whose extracted wire is then dropped: in a first trial the repair
# read +0.046 ns after 11 swaps and the routed block -0.073 ns.
# Sign-off read a driver at 300.5 fF against its 300 fF limit that the
# flow read just under it, once the sizing here had raised the pin load of
# its net. Drivers are sized on wire capacitance 3% above the extraction,
# and again until no more is sized, since each size loads the net above.
set sized_registers {}
read_extraction 1.03
for {set pass 0} {$pass < 4 && [size_overloaded_drivers]} {incr pass} {}
read_extraction 1.0
repair_timing -setup -setup_margin $fix_setup_margin \
    -skip_buffering -skip_gate_cloning -skip_pin_swap -skip_buffer_removal
foreach inst [lsort -unique $held] { $inst setDoNotTouch 0 }

# A register over its own output's load or slew limit (run 016: a
# configuration read-back register at 300 fF against 300) takes its scan
# flop of higher drive, on the same 3% wire margin.
read_extraction 1.03
size_overloaded_drivers 1
read_extraction 1.0

# ----------------------------------------------------------------------------
# Capture clock of the endpoints left
# ----------------------------------------------------------------------------

# The endpoints that sizing cannot mend end ripple carries of 40 levels
# (two-input cells have no drive above _2 here) whose capture register
# sits 0.25 ns earlier on its gated tree than the launch register. Their
# leaf buffer is sized down, which delays the capture clock of its few
# registers. A size is kept only if the endpoints gain, setup elsewhere
# and hold do not lose, and the leaf's clock pins stay under the slew
# limit below (slow corner; 150 ps at the typical corner is the bar).
set leaf_setup_target 0.05
set leaf_slew_limit   0.13
set leaf_masters {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}

# Register data inputs whose setup slack is under BELOW
proc failing_endpoints {{below 0.0}} {
    tee -quiet -variable text [list report_checks -path_delay max -group_path_count 100 \
                                   -slack_max $below -format end -digits 4]
    set ends {}
    foreach line [split $text "\n"] {
        if {![string match "*_reg/D" [lindex $line 0]]
            || ![regexp {\((MET|VIOLATED)\)$} [string trim $line]]} continue
        set slack [lindex $line end-1]
        if {![string is double -strict $slack]} { utl::error FLW 105 "Unread endpoint line: $line" }
        if {$slack < $below} { lappend ends [lindex $line 0] }
    }
    return [lsort -unique $ends]
}

# The tree builder's dummy loads and the antenna diodes drive nothing
proc drives_nothing {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return 0 }
    }
    return 1
}

# The buffer that drives only register clock pins, including this one,
# besides loads that drive nothing
proc capture_leaf {endpoint} {
    set clock_pin [get_pins [regsub {/D$} $endpoint /CLK]]
    set net [sta::sta_to_db_net [get_nets -of_objects $clock_pin]]
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} { return "" }
    foreach iterm [$net getITerms] {
        if {$iterm eq $driver} continue
        if {[[[$iterm getInst] getMaster] isSequential]} continue
        if {![drives_nothing [$iterm getInst]]} { return "" }
    }
    return $inst
}

proc leaf_slew {inst} {
    set slew 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        foreach load [[$iterm getNet] getITerms] {
            if {$load eq $iterm} continue
            set pin [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
            foreach edge {rise fall} { set slew [expr {max($slew, [get_property $pin slew_max_$edge])}] }
        }
    }
    return $slew
}

# The worst setup elsewhere does not lose: it stays at or above the lower
# of its value before a change and zero, or at or above the slack of the
# endpoints that the change serves.
proc setup_kept {setup_before {served ""}} {
    set setup_after [sta::worst_slack -scene slow -max]
    if {$setup_after >= min($setup_before, 0.0) - 1e-6} { return 1 }
    return [expr {$served ne "" && $setup_after >= $served - 1e-6}]
}

proc endpoint_slack {endpoints} {
    return [tcl::mathfunc::min {*}[lmap end $endpoints {get_property [get_pins $end] slack_max}]]
}

# The buffer that drives this buffer's input, if it drives only buffers
proc parent_buffer {inst} {
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
    set driver [driver_iterm [$input getNet]]
    if {$driver eq "NULL"} { return "" }
    set parent [$driver getInst]
    if {![string match sg13g2_buf_* [[$parent getMaster] getName]]} { return "" }
    foreach iterm [[$input getNet] getITerms] {
        if {$iterm eq $driver} continue
        if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} continue
        if {![drives_nothing [$iterm getInst]]} { return "" }
    }
    return $parent
}

# Try each smaller master on BUFFER; keep the one that gives ENDS the most
# slack within the bars, stopping at TARGET. Returns the slack kept.
proc size_clock_buffer {buffer ends target slew_limit masters} {
    set db [ord::get_db]
    set original [[$buffer getMaster] getName]
    set original_area [[$buffer getMaster] getArea]
    set setup [sta::worst_slack -scene slow -max]
    set hold  [sta::worst_slack -scene fast -min]
    set best $original
    set best_slack [endpoint_slack $ends]
    foreach master $masters {
        if {[[$db findMaster $master] getArea] >= $original_area} continue
        $buffer swapMaster [$db findMaster $master]
        set slack [endpoint_slack $ends]
        if {[setup_kept $setup $slack] && [sta::worst_slack -scene fast -min] >= min($hold, 0.0)
            && [leaf_slew $buffer] <= $slew_limit && $slack > $best_slack} {
            set best $master
            set best_slack $slack
            if {$slack >= $target} break
        }
    }
    $buffer swapMaster [$db findMaster $best]
    utl::info FLW 104 "[$buffer getName] $original to $best, [llength $ends] endpoints at [format %.3f $best_slack] ns."
    return [list [expr {$best ne $original}] $best_slack]
}

# Leaf first, then the buffer above it if the leaf alone falls short
proc size_capture_leaves {target slew_limit masters} {
    set leaves {}
    foreach end [failing_endpoints] {
        set leaf [capture_leaf $end]
        if {$leaf eq ""} {
            utl::warn FLW 103 "No leaf buffer to size for $end."
            continue
        }
        dict lappend leaves $leaf $end
    }
    set sized {}
    dict for {leaf ends} $leaves {
        lassign [size_clock_buffer $leaf $ends $target $slew_limit $masters] changed slack
        if {$changed} { lappend sized $leaf }
        if {$slack >= $target} continue
        set parent [parent_buffer $leaf]
        if {$parent eq "" || $parent in $sized} continue
        lassign [size_clock_buffer $parent $ends $target $slew_limit $masters] changed slack
        if {$changed} { lappend sized $parent }
    }
    return $sized
}

# ----------------------------------------------------------------------------
# Launch register of the endpoints left
# ----------------------------------------------------------------------------

# Run 016's last endpoint (-0.017 ns) starts at a scan flop of the smallest
# drive whose output fans out to 8 pins: 0.63 ns from clock to output at a
# 0.45 ns slew, where the flop of twice the drive has the same function,
# scan and reset. The launch register of each endpoint under the leaf
# target takes it where the endpoint gains at least 5 ps and the worst
# setup elsewhere does not lose. Its clock pin loads its leaf a little
# more, and hold repair follows.
set register_twins {
    sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2
    sg13g2_sdfrbp_1  sg13g2_sdfrbp_2
}

proc size_launch_registers {below twins} {
    global sized_registers
    set db [ord::get_db]
    foreach end [failing_endpoints $below] {
        set path [find_timing_paths -to [get_pins $end] -path_delay max]
        if {![llength $path]} continue
        set start [get_property [lindex $path 0] startpoint]
        if {[sta::object_type $start] ne "Pin"} continue
        set inst [sta::sta_to_db_inst [get_cells -of_objects $start]]
        if {$inst eq "NULL" || $inst in $sized_registers} continue
        set master [[$inst getMaster] getName]
        if {![dict exists $twins $master]} continue
        set slack [endpoint_slack [list $end]]
        set setup [sta::worst_slack -scene slow -max]
        $inst swapMaster [$db findMaster [dict get $twins $master]]
        set slack_after [endpoint_slack [list $end]]
        if {$slack_after >= $slack + 0.005 && [setup_kept $setup $slack_after]} {
            lappend sized_registers $inst
            utl::info FLW 106 "[$inst getName] $master to [dict get $twins $master], $end [format %.3f $slack] to [format %.3f $slack_after] ns."
        } else {
            $inst swapMaster [$db findMaster $master]
        }
    }
}

# Launch registers first, then the leaf buffers of the endpoints still
# short. A sized leaf delays the launch clock of its other registers, so
# the two steps repeat while an endpoint is short and a step changes a cell.
set sized_leaves {}
for {set pass 1} {$pass <= 3} {incr pass} {
    if {$pass > 1 && ![llength [failing_endpoints]]} break
    set registers_before [llength $sized_registers]
    size_launch_registers $leaf_setup_target $register_twins
    set leaves [size_capture_leaves $leaf_setup_target $leaf_slew_limit $leaf_masters]
    lappend sized_leaves {*}$leaves
    if {![llength $leaves] && [llength $sized_registers] == $registers_before} break
}
set sized_leaves [lsort -unique $sized_leaves]

# ----------------------------------------------------------------------------
# Scheduled macros re-aimed
# ----------------------------------------------------------------------------

# The tree stage hangs each scheduled macro at its offset on placement
# parasitics, and the route moves both ends: in run 018 the routed tree
# raised the mean register latency by 0.067 ns while the plan memory's
# clock came 0.037 ns sooner, which left that memory 0.134 ns early against
# the 0.15 ns limit, and 0.151 ns in a rebuild of the same flow. A macro
# further than the bar from its target (the mean register latency plus
# its offset, slow corner, as the clock check reads it) takes on the
# buffer at its clock pin the master of the buffers and delay cells that
# brings it nearest, where its clock pins stay under the leaf slew limit
# and setup elsewhere does not lose. A later clock asks more hold of the
# macro's inputs, which the hold repair below gives.
set schedule_bar     0.08
set schedule_masters {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2
                      sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

proc schedule_error {pin clock target} {
    sta::worst_slack_cmd max
    set latency [pin_latency $pin $clock]
    if {$latency eq ""} { utl::error FLW 111 "[get_full_name $pin] has no $clock latency." }
    return [expr {$latency - $target}]
}

# A macro still late after its buffer's sizes, fed from a net whose driver
# is a tree buffer, moves its buffer's input one level up, to that driver's
# input net, where the net has a free load and the driver's own delay
# brings the macro nearer its target. The new wire is not in the
# extraction, so the move is judged by the driver's delay on the routes as
# they are, and only the first round moves, so that the second aims the
# macro again on its own routes. A second move in the last round left the
# plan memory 0.211 ns early with nothing after it to correct it.
# Returns the net that the buffer left, or nothing.
proc raise_schedule_feed {buffer clock error} {
    set input [$buffer findITerm A]
    set feed [$input getNet]
    set driver [driver_iterm $feed]
    if {$driver eq "NULL" || ![is_tree_buffer [$driver getInst]]} { return "" }
    set upper [[[$driver getInst] findITerm A] getNet]
    if {$upper eq "NULL" || [load_count $upper] >= 8} { return "" }
    set stage [expr {[pin_latency [sta_pin $driver] $clock] - [pin_latency [sta_pin [[$driver getInst] findITerm A]] $clock]}]
    set predicted [expr {$error - $stage}]
    if {abs($predicted) >= abs($error)} { return "" }
    $input disconnect
    $input connect $upper
    utl::info FLW 114 [format "%s moved from %s to %s: %+.3f ns, %+.3f ns expected." \
        [$buffer getName] [$feed getName] [$upper getName] $error $predicted]
    return [$feed getName]
}

# Returns the buffers whose master or input net changed
proc reaim_schedule {schedule bar masters slew_limit} {
    set db [ord::get_db]
    set aimed {}
    foreach group $schedule {
        dict with group {
            set target [expr {[mean_register_latency $clock] + $offset}]
            foreach macro [group_by_instance [schedule_iterms $instances $pins]] {
                set pin [sta_pin [lindex $macro 0]]
                set error [schedule_error $pin $clock $target]
                if {abs($error) <= $bar} continue
                set net [[lindex $macro 0] getNet]
                set driver [expr {$net eq "NULL" ? "NULL" : [driver_iterm $net]}]
                if {$driver eq "NULL" || ![string match schedule_* [[$driver getInst] getName]]} {
                    utl::error FLW 112 "[get_full_name $pin] is [format %+.3f $error] ns from its target and has no scheduled buffer."
                }
                set buffer [$driver getInst]
                set original [[$buffer getMaster] getName]
                set setup [sta::worst_slack -scene slow -max]
                set best $original
                set best_error $error
                foreach master $masters {
                    if {$master eq $original} continue
                    $buffer swapMaster [$db findMaster $master]
                    set trial [schedule_error $pin $clock $target]
                    if {abs($trial) < abs($best_error) && [setup_kept $setup]
                        && [leaf_slew $buffer] <= $slew_limit} {
                        set best $master
                        set best_error $trial
                    }
                }
                $buffer swapMaster [$db findMaster $best]
                utl::info FLW 113 [format "%s %s to %s: %s %+.3f to %+.3f ns from its target %.3f ns." \
                    [$buffer getName] $original $best [get_full_name $pin] $error $best_error $target]
                if {$best ne $original} { lappend aimed $buffer }
                if {$best_error > $bar && $::fix_round == 1} {
                    set moved [raise_schedule_feed $buffer $clock $best_error]
                    if {$moved ne ""} {
                        lappend aimed $buffer
                        lappend ::moved_feed_nets $moved
                    }
                }
            }
        }
    }
    return $aimed
}

set moved_feed_nets {}
set aimed_buffers [reaim_schedule [read_schedule flow/skew_schedule.csv] $schedule_bar $schedule_masters $leaf_slew_limit]

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------

# The hold repair legalizes the whole block around its buffers. Cells that
# exist and are unchanged keep their place, so that no clock buffer moves
# out from under the arrivals that the repair reads.
with_unchanged_locked $placed {
    repair_timing -hold -hold_margin $fix_hold_margin -max_buffer_percent $hold_buffer_percent
}

tee -file $report -append {report_timing_summary "repaired, before routing"}
tee -file $report -append [list report_checks -path_delay max -group_path_count 10 -slack_max $leaf_setup_target -format end]
tee -file $report -append {report_check_types -max_slew -max_capacitance -violators}
if {[info exists ::env(FIX_DRY_RUN)]} { exit }

# Only the nets at a sized leaf buffer, register or scheduled buffer may
# change among the clock nets: the repair read the others' arrivals as
# routed.
set leaf_nets {}
foreach leaf [concat $sized_leaves $sized_registers $aimed_buffers] {
    foreach iterm [$leaf getITerms] {
        if {[$iterm getNet] ne "NULL"} { lappend leaf_nets [[$iterm getNet] getName] }
    }
}
lappend leaf_nets {*}$handed_nets {*}$moved_feed_nets
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set name [$net getName]
    if {$name in $leaf_nets} continue
    if {![dict exists $before $name] || [dict get $before $name] ne [net_signature $net]} {
        utl::error FLW 100 "Clock net $name changed in the fix stage."
    }
}

# Cells that exist now keep their place; only new and resized cells move.
with_unchanged_locked $placed detailed_placement
filler_placement $fill_cells
global_connect

# ----------------------------------------------------------------------------
# Route of the changed nets
# ----------------------------------------------------------------------------

set rerouted [unroute_changed_nets $before]
set clock_rerouted 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getWire] eq "NULL" && [dict exists $before [$net getName]]} {
        incr clock_rerouted
    }
}
utl::info FLW 101 "$rerouted changed nets to route again, $clock_rerouted of them clock nets."

global_route -end_incremental -congestion_report_file $build/fix_${fix_round}_congestion.rpt
detailed_route -output_drc $build/fix_${fix_round}_drc.rpt -droute_end_iter $route_end_iteration -verbose 1

repair_routed_antennas fix_$fix_round

global_connect
save_stage $fix_to
