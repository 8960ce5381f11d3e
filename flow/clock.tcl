# ============================================================================
# clock.tcl
# Clock latency queries and skew schedule edits
# ============================================================================

# ----------------------------------------------------------------------------
# Schedule file
# ----------------------------------------------------------------------------

# One dict a group: name, clock, instances, pins, offset, reason
proc read_schedule {file} {
    set handle [open $file]
    set lines [split [read $handle] "\n"]
    close $handle
    set groups {}
    set header 1
    foreach line $lines {
        if {[string trim $line] eq "" || [string match "#*" $line]} continue
        if {$header} { set header 0; continue }
        set fields [split $line ,]
        if {[llength $fields] < 6} { utl::error FLW 40 "Schedule line not understood: $line" }
        lassign $fields name clock instances pins offset
        if {![string is double -strict $offset]} { utl::error FLW 41 "Schedule offset not a number: $line" }
        lappend groups [dict create name $name clock $clock instances $instances pins $pins \
            offset $offset reason [join [lrange $fields 5 end] ,]]
    }
    if {![llength $groups]} { utl::error FLW 42 "No groups in $file." }
    return $groups
}

proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Pins of the instances that match a group's pattern
proc schedule_iterms {pattern pins} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match $pattern [$inst getName]]} continue
        foreach pin $pins {
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} { utl::error FLW 43 "[$inst getName] has no pin $pin." }
            lappend found $iterm
        }
    }
    if {![llength $found]} { utl::error FLW 44 "No instance matches $pattern." }
    return $found
}

# Pins grouped by instance, in name order
proc group_by_instance {iterms} {
    set groups {}
    foreach iterm $iterms { dict lappend groups [[$iterm getInst] getName] $iterm }
    return [lmap name [lsort [dict keys $groups]] {dict get $groups $name}]
}

# ----------------------------------------------------------------------------
# Tree structure
# ----------------------------------------------------------------------------

proc clock_mux {clock} {
    global scan_domains
    foreach {domain mux chains} $scan_domains {
        if {$domain eq $clock} { return [[ord::get_db_block] findInst "$mux.u_mux"] }
    }
    utl::error FLW 45 "No clock mux for $clock."
}

proc root_net {clock} {
    return [[[clock_mux $clock] findITerm X] getNet]
}

# The three clock muxes stand side by side just inside the clk_core pin,
# where clk_scan also enters, so every tree starts at the south centre.
proc place_clock_muxes {} {
    global scan_domains
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set pin [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
    set x [expr {[$pin xCenter] - 10 * $dbu}]
    set y [expr {[[$block getCoreArea] yMin] + 4 * $dbu}]
    foreach {clock mux chains} $scan_domains {
        set inst [clock_mux $clock]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set x [expr {$x + 10 * $dbu}]
    }
}

proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc load_count {net} {
    return [expr {[llength [$net getITerms]] - 1}]
}

# Nets of a clock's ungated tree: the root and every net below it through
# buffers and delay cells
proc tree_nets {clock} {
    return [domain_nets [root_net $clock]]
}

# The builder can leave a root buffer with more than 8 loads. Every load
# of such a net gets one more buffer of the driver's size, in groups of 8 by
# position, so the branches below stay balanced.
proc split_clock_fanout {limit} {
    set block [ord::get_db_block]
    set split 0
    set nets {}
    foreach inst [$block getInsts] {
        if {![string match clkbuf_* [$inst getName]]} continue
        set net [[$inst findITerm X] getNet]
        if {$net ne "NULL" && [load_count $net] > $limit} { lappend nets $net }
    }
    foreach net $nets {
        set driver [driver_iterm $net]
        set master [[$driver getInst] getMaster]
        if {![string match sg13g2_buf_* [$master getName]]} {
            set master [[ord::get_db] findMaster sg13g2_buf_16]
        }
        set loads {}
        foreach iterm [$net getITerms] {
            if {$iterm eq $driver} continue
            lassign [[$iterm getInst] getLocation] x y
            lappend loads [list $x $y $iterm]
        }
        set loads [lsort -integer -index 1 [lsort -integer -index 0 $loads]]
        for {set first 0} {$first < [llength $loads]} {incr first $limit} {
            set group [lrange $loads $first [expr {$first + $limit - 1}]]
            set name "[$net getName]_split_[expr {$first / $limit}]"
            set cell [odb::dbInst_create $block $master $name]
            set x [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / double([llength $group]))}]
            set y [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]))}]
            $cell setLocation $x $y
            $cell setPlacementStatus PLACED
            set output [odb::dbNet_create $block "${name}_net"]
            $output setSigType CLOCK
            [$cell findITerm X] connect $output
            foreach load $group {
                set iterm [lindex $load 2]
                $iterm disconnect
                $iterm connect $output
            }
            [$cell findITerm A] connect $net
        }
        if {[load_count $net] > $limit} { utl::error FLW 36 "[$net getName] still drives [load_count $net] loads." }
        incr split
    }
    return $split
}

# ----------------------------------------------------------------------------
# Leaf buffers and trunk rule
# ----------------------------------------------------------------------------

# A leaf net drives register or macro clock pins, not only buffers and
# clock gates
proc clock_leaf {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_tree_buffer $inst] || [is_clock_gate $inst]} continue
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} { return 1 }
    }
    return 0
}

# Macro boxes grown by a margin, in database units
proc macro_boxes {margin} {
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
    return $boxes
}

proc box_hit {box boxes} {
    lassign $box x0 y0 x1 y1
    foreach other $boxes {
        lassign $other mx0 my0 mx1 my1
        if {$x0 < $mx1 && $x1 > $mx0 && $y0 < $my1 && $y1 > $my0} { return $other }
    }
    return ""
}

proc points_box {points} {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
                 [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

proc median {values} {
    set values [lsort -integer $values]
    return [lindex $values [expr {[llength $values] / 2}]]
}

# The builder sets its buffers on a grid that does not see the macros, and
# legalization can leave a leaf buffer on the far side of a FIFO from its
# registers. Metal3 and most of Metal4 are blocked over the SRAMs, so such
# a leaf net is routed round the macro, up to 2 mm for pins 300 um apart.
# A leaf buffer whose net reaches across a macro or its keep-out moves to
# the median of its sinks, and the trunk net above takes the distance on
# the wide rule. Sinks on both sides of a macro get a second buffer for
# the far side, driven from the net above when it has a free load. A far
# buffer below the near one was tried and left its sinks 0.14 to 0.24 ns
# late with nothing to balance them. Where the net above has no free load,
# the sinks on the smaller side go to a sibling leaf on their own side
# (run 026 left one lane register of the evaluator's daccel leaf across
# FIFO ch1, routed at 2.34 times its box with 192 ps of clock slew).
# Returns the counts of moved buffers, of far buffers, of sinks handed to
# a sibling, and of leaves left across a macro.
proc pull_leaf_buffers {margin limit} {
    set block [ord::get_db_block]
    set boxes [macro_boxes $margin]
    set moved 0
    set split 0
    set handed 0
    set left 0
    set drivers {}
    foreach inst [$block getInsts] {
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
        set output [$inst findITerm X]
        set net [$output getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || ![clock_leaf $net]} continue
        lappend drivers $inst
    }
    foreach inst $drivers {
        set net [[$inst findITerm X] getNet]
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] eq $inst} continue
            set box [$iterm getBBox]
            lappend sinks [list [$box xCenter] [$box yCenter] $iterm]
        }
        if {![llength $sinks]} continue
        lassign [$inst getLocation] x y
        if {[box_hit [points_box [concat $sinks [list [list $x $y]]]] $boxes] eq ""} continue

        # Sinks on both sides: split at the macro when the parent allows it
        set macro [box_hit [points_box $sinks] $boxes]
        set groups [list $sinks]
        if {$macro ne ""} {
            lassign $macro mx0 my0 mx1 my1
            set below [lmap sink $sinks {expr {[lindex $sink 1] < ($my0 + $my1) / 2 ? $sink : [continue]}}]
            set above [lmap sink $sinks {expr {[lindex $sink 1] >= ($my0 + $my1) / 2 ? $sink : [continue]}}]
            set source [[$inst findITerm A] getNet]
            if {[llength $below] && [llength $above]} {
                if {$source ne "NULL" && [load_count $source] < $limit} {
                    set groups [list $below $above]
                } else {
                    # No free load above: the smaller side joins a sibling
                    # leaf that lies wholly on that side, if one has room.
                    set smaller [expr {[llength $below] < [llength $above] ? $below : $above}]
                    set sibling ""
                    if {$source ne "NULL"} { set sibling [far_sibling $net $source $smaller $macro $limit] }
                    if {$sibling eq ""} {
                        incr left
                    } else {
                        foreach sink $smaller {
                            set iterm [lindex $sink 2]
                            $iterm disconnect
                            $iterm connect $sibling
                        }
                        set groups [list [expr {$smaller eq $below ? $above : $below}]]
                        incr handed [llength $smaller]
                    }
                }
            }
        }
        set first 1
        foreach group $groups {
            if {$first} {
                set cell $inst
                set first 0
            } else {
                set name "[$inst getName]_far"
                set cell [odb::dbInst_create $block [$inst getMaster] $name]
                set far [odb::dbNet_create $block "${name}_net"]
                $far setSigType CLOCK
                [$cell findITerm X] connect $far
                [$cell findITerm A] connect $source
                foreach sink $group {
                    set iterm [lindex $sink 2]
                    $iterm disconnect
                    $iterm connect $far
                }
                incr split
            }
            $cell setLocation [median [lmap sink $group {lindex $sink 0}]] [median [lmap sink $group {lindex $sink 1}]]
            $cell setPlacementStatus PLACED
        }
        incr moved
    }
    return [list $moved $split $handed $left]
}

# The nearest leaf on the same net above as NET that has room for the
# sinks SINKS and whose pins all lie on their side of the middle of the
# macro box MACRO; "" if none
proc far_sibling {net source sinks macro limit} {
    lassign $macro mx0 my0 mx1 my1
    set middle [expr {($my0 + $my1) / 2}]
    set x [median [lmap sink $sinks {lindex $sink 0}]]
    set y [median [lmap sink $sinks {lindex $sink 1}]]
    set below [expr {$y < $middle}]
    set best ""
    foreach iterm [$source getITerms] {
        if {![$iterm isInputSignal] || ![is_tree_buffer [$iterm getInst]]} continue
        set sibling [[[$iterm getInst] findITerm X] getNet]
        if {$sibling eq "NULL" || $sibling eq $net || ![clock_leaf $sibling]} continue
        if {[load_count $sibling] + [llength $sinks] > $limit} continue
        set apart 0
        foreach load [$sibling getITerms] {
            if {([[$load getBBox] yCenter] < $middle) != $below} { set apart 1 }
        }
        if {$apart} continue
        lassign [[$iterm getInst] getLocation] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $sibling] }
    }
    return [lindex $best 1]
}

# The builder moves each clock gate to the middle of its registers' box
# and builds the gated tree from a root buffer clear of the macros. Where
# that middle falls on a macro, legalization puts the gate on whichever
# side has room: in run 026 the evaluator's daccel gate went north of FIFO
# ch1, away from its parent buffer, its root buffer and 23 of its 32
# registers, and its smallest-size gate drove 844 um round the macro
# (1.05 ns). A gate whose nets to its parent driver or its root buffer
# cross a macro goes to its root buffer. Returns the count of moved gates.
proc place_gates_at_roots {} {
    set boxes [macro_boxes 0]
    set moved 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_clock_gate $inst]} continue
        set output [[$inst findITerm GCLK] getNet]
        set input [[$inst findITerm CLK] getNet]
        if {$output eq "NULL" || $input eq "NULL"} continue
        set loads [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $loads] != 1 || ![is_tree_buffer [[lindex $loads 0] getInst]]} continue
        set root [[lindex $loads 0] getInst]
        set parent [driver_iterm $input]
        set gate [$inst getLocation]
        set across 0
        foreach other [concat [list $root] [expr {$parent eq "NULL" ? {} : [$parent getInst]}]] {
            if {[box_hit [points_box [list $gate [$other getLocation]]] $boxes] ne ""} { set across 1 }
        }
        if {!$across} continue
        $inst setLocation {*}[$root getLocation]
        $inst setPlacementStatus PLACED
        incr moved
    }
    return $moved
}

# Height of a clock buffer in its tree: 0 for a leaf, whose loads are no
# tree buffers or clock gates, else one more than its highest load.
proc buffer_heights {buffers} {
    set heights {}
    set known {}
    foreach inst $buffers { dict set known $inst 1 }
    set pending $buffers
    while {[llength $pending]} {
        set waiting {}
        foreach inst $pending {
            set height 0
            set ready 1
            foreach iterm [[[$inst findITerm X] getNet] getITerms] {
                if {![$iterm isInputSignal]} continue
                set load [$iterm getInst]
                if {[is_clock_gate $load]} {
                    set below 0
                    foreach gated [[[tree_output $load] getNet] getITerms] {
                        if {![$gated isInputSignal] || ![dict exists $known [$gated getInst]]} continue
                        if {![dict exists $heights [$gated getInst]]} { set ready 0; break }
                        set below [expr {max($below, [dict get $heights [$gated getInst]] + 1)}]
                    }
                    set height [expr {max($height, $below + 1)}]
                } elseif {[dict exists $known $load]} {
                    if {![dict exists $heights $load]} { set ready 0; break }
                    set height [expr {max($height, [dict get $heights $load] + 1)}]
                }
            }
            if {$ready} { dict set heights $inst $height } else { lappend waiting $inst }
        }
        if {[llength $waiting] == [llength $pending]} { utl::error FLW 120 "Clock buffers form a loop." }
        set pending $waiting
    }
    return $heights
}

# Output transition tables of buffer masters (A to X, rise and fall) from
# a Liberty file: master -> {input transitions} {loads} {rise rows} {fall rows}
proc transition_tables {lib masters} {
    set handle [open $lib]
    set text [read $handle]
    close $handle
    set tables {}
    foreach master $masters {
        if {![regexp -indices "cell \\(\"?$master\"?\\)" $text found]} {
            utl::error FLW 122 "$master is not in $lib."
        }
        set cell [string range $text [lindex $found 1] [expr {[lindex $found 1] + 20000}]]
        set entry {}
        foreach edge {rise_transition fall_transition} {
            set pattern [string map [list EDGE $edge] {EDGE \(\w+\) \{\s*index_1 \("([^"]+)"\);\s*index_2 \("([^"]+)"\);\s*values \(([^)]+)\)}]
            if {![regexp $pattern $cell -> index_1 index_2 values]} {
                utl::error FLW 123 "No $edge table for $master in $lib."
            }
            set rows [lmap row [regexp -all -inline {"[^"]+"} $values] {split [string trim $row {"}] ", "}]
            set rows [lmap row $rows {lmap value $row {expr {$value eq "" ? [continue] : $value}}}]
            if {![llength $entry]} {
                lappend entry [split [string map {" " ""} $index_1] ,] [split [string map {" " ""} $index_2] ,]
            }
            lappend entry $rows
        }
        dict set tables $master $entry
    }
    return $tables
}

# Linear interpolation on a sorted axis: lower index and fraction, which
# runs beyond 0 and 1 outside the axis
proc axis_place {axis value} {
    set last [expr {[llength $axis] - 2}]
    set index 0
    while {$index < $last && $value > [lindex $axis [expr {$index + 1}]]} { incr index }
    set low [lindex $axis $index]
    set high [lindex $axis [expr {$index + 1}]]
    return [list $index [expr {($value - $low) / ($high - $low)}]]
}

# Worse of the rise and fall output transition (ns) at an input transition
# (ns) and a load (pF)
proc table_transition {entry slew load} {
    lassign $entry index_1 index_2 rise fall
    lassign [axis_place $index_1 $slew] i u
    lassign [axis_place $index_2 $load] j v
    set worst 0.0
    foreach rows [list $rise $fall] {
        set a [lindex $rows $i $j]
        set b [lindex $rows $i [expr {$j + 1}]]
        set c [lindex $rows [expr {$i + 1}] $j]
        set d [lindex $rows [expr {$i + 1}] [expr {$j + 1}]]
        set value [expr {(1 - $u) * ((1 - $v) * $a + $v * $b) + $u * ((1 - $v) * $c + $v * $d)}]
        set worst [expr {max($worst, $value)}]
    }
    return $worst
}

# Every buffer of the clock trees takes the smallest of MASTERS (smallest
# first) whose output transition at the slow corner, by the Liberty table,
# stays within the limit of its height (a list from the leaves up, the
# last entry for every height above) at its load: the wire capacitance of
# its net on placement parasitics and the pin capacitance of its loads as
# sized. The input transition is taken as the limit of the height above.
# Leaves go first and each height after the one below it, so a buffer is
# sized to the input capacitance of its loads as sized. The wire of each
# net is read once, before any change, because a new master drops the
# estimate of the nets at its pins until the next estimate_parasitics.
# Delay cells keep their masters. Returns a dict of master counts.
proc size_tree_buffers {masters limits} {
    global corners
    set db [ord::get_db]
    set scene [sta::cmd_scene]
    set buffers {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_tree_buffer $inst]} continue
        set net [[$inst findITerm X] getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        lappend buffers $inst
    }
    set heights [buffer_heights $buffers]
    set buffers [lmap inst $buffers {expr {[string match sg13g2_buf_* [[$inst getMaster] getName]] ? $inst : [continue]}}]
    set wires {}
    foreach inst $buffers {
        set net [sta::find_net [[[$inst findITerm X] getNet] getName]]
        dict set wires $inst [$net wire_capacitance $scene max]
    }
    lassign $corners slow cell_suffix sram_suffix
    set tables [transition_tables [lindex [timing_libs $cell_suffix $sram_suffix] 0] $masters]
    set counts {}
    foreach height [lsort -integer -unique [dict values $heights]] {
        set limit [lindex $limits [expr {min($height, [llength $limits] - 1)}]]
        set input [lindex $limits [expr {min($height + 1, [llength $limits] - 1)}]]
        foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $buffers] {
            if {[dict get $heights $inst] != $height} continue
            set net [sta::find_net [[[$inst findITerm X] getNet] getName]]
            set load [expr {([dict get $wires $inst] + [$net pin_capacitance $scene max]) * 1e12}]
            set chosen [lindex $masters end]
            foreach master $masters {
                if {[table_transition [dict get $tables $master] $input $load] <= $limit} {
                    set chosen $master
                    break
                }
            }
            $inst swapMaster [$db findMaster $chosen]
            dict incr counts $chosen
        }
    }
    return $counts
}

# Trunk nets, every clock net above the leaves, get double width and
# double spacing on the layers they are routed on.
proc apply_trunk_rule {name layers} {
    set block [ord::get_db_block]
    set range [join $layers :]
    create_ndr -name $name -width [list $range *2] -spacing [list $range *2]
    set rule [$block findNonDefaultRule $name]
    set count 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [clock_leaf $net]} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        $net setNonDefaultRule $rule
        incr count
    }
    return $count
}

# ----------------------------------------------------------------------------
# Late branches
# ----------------------------------------------------------------------------

proc is_tree_buffer {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}]
}

proc is_clock_gate {inst} {
    return [string match *lgcp* [[$inst getMaster] getName]]
}

proc tree_input {inst} {
    return [$inst findITerm [expr {[is_clock_gate $inst] ? "CLK" : "A"}]]
}

proc tree_output {inst} {
    return [$inst findITerm [expr {[is_clock_gate $inst] ? "GCLK" : "X"}]]
}

# Net at the top of a net's gating domain: the clock mux or gate output
# above it through buffers
proc domain_root {net} {
    while {1} {
        set driver [driver_iterm $net]
        if {$driver eq "NULL" || ![is_tree_buffer [$driver getInst]]} { return $net }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

# Nets of one gating domain, from its root down through buffers
proc domain_nets {root} {
    set found {}
    set pending [list $root]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        lappend found $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || ![is_tree_buffer [$iterm getInst]]} continue
            set output [[$iterm getInst] findITerm X]
            if {[$output getNet] ne "NULL"} { lappend pending [$output getNet] }
        }
    }
    return $found
}

# Nets and clock pins below a net, through buffers and clock gates
proc tree_below {net} {
    set nets {}
    set sinks {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_tree_buffer $inst] || ([is_clock_gate $inst] && [[$iterm getMTerm] getName] eq "CLK")} {
                set output [tree_output $inst]
                if {[$output getNet] ne "NULL"} { lappend pending [$output getNet] }
            } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
                lappend sinks $iterm
            }
        }
    }
    return [list $nets $sinks]
}

# A trunk net: every load is a buffer, a delay cell or a clock gate. Unlike
# a net that is no clock leaf, it has no other load either, such as a
# register's data pin.
proc drives_buffers_only {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![is_tree_buffer $inst] && ![is_clock_gate $inst]} { return 0 }
    }
    return 1
}

proc sink_span {sinks latencies} {
    set values {}
    foreach iterm $sinks {
        if {[dict exists $latencies $iterm]} { lappend values [dict get $latencies $iterm] }
    }
    if {![llength $values]} { return {} }
    return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

proc register_latencies {clock} {
    set latencies {}
    foreach pin [register_clock_pins $clock] {
        dict set latencies [sta::sta_to_db_pin $pin] [pin_latency $pin $clock]
    }
    return $latencies
}

# The builder pads the register tree with delay buffers to its own estimate
# of the gated branches, and some of its upper clusters span 300 to 400 um.
# The registers below them came 0.2 to 0.3 ns after the rest of the tree
# (2.87 ns against 2.65 ns at placement in run 012). Each round takes every
# register later than the target, and moves the input of the highest
# buffer or clock gate above it whose registers lie no more than 0.15 ns
# under the target to a trunk net of the same gating domain that is
# reached earlier, within reach of it. The domain's root net takes no
# move, since its load delays the whole domain. A move stays where its
# registers come earlier and none of them falls more than the window
# under the latest register. The moves onto the clock path of a register
# that the round made the latest go back. The wire is taken at 0.4 ps a
# um, and a move may gain at most 50 ps more than it needs, because a
# branch that needed 44 ps was moved 0.35 ns and became the earliest.
proc advance_late_branches {clock target window reach rounds} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set kept 0
    set refused {}
    for {set round 1} {$round <= $rounds} {incr round} {
        sta::worst_slack_cmd max
        set latencies [register_latencies $clock]
        set late {}
        dict for {iterm latency} $latencies {
            if {$latency > $target} { lappend late $iterm $latency }
        }
        if {![llength $late]} break
        set late [lsort -real -decreasing -stride 2 -index 1 $late]
        set latest [lindex $late 1]
        set floor [expr {max($target, $latest) - $window}]

        set arrivals {}
        set taken {}
        set moved_nets [dict create]
        set moves {}
        set kept_moves {}
        set below {}
        set tried {}
        foreach {sink latency} $late {
            if {[dict exists $moved_nets [$sink getNet]]} continue
            set path [clock_path $sink]
            set choice ""
            foreach step [lrange $path 1 end] {
                set inst [[lindex $step 2] getInst]
                if {![dict exists $below $inst]} {
                    lassign [tree_below [[tree_output $inst] getNet]] nets sinks
                    dict set below $inst [list $nets $sinks {*}[sink_span $sinks $latencies]]
                }
                lassign [dict get $below $inst] nets sinks low high
                if {$low eq "" || $low <= $target - 0.15} continue
                set choice [list $inst $nets $sinks $low $high]
                break
            }
            if {$choice eq ""} continue
            lassign $choice inst nets sinks low high
            if {[dict exists $tried $inst]} continue
            dict set tried $inst 1
            set input [tree_input $inst]
            set old [$input getNet]
            if {[dict exists $moved_nets $old]} continue
            if {[llength [lmap net $nets {expr {[dict exists $moved_nets $net] ? $net : [continue]}}]]} continue
            set wanted [expr {min($high - $target + 0.02, $low - $floor)}]
            set at_input [pin_latency [sta_pin $input] $clock]
            lassign [$inst getLocation] x y

            set best ""
            set root [domain_root $old]
            foreach net [domain_nets $root] {
                if {$net eq $old || $net eq $root || [lsearch -exact $nets $net] >= 0 || [dict exists $refused [list $inst $net]]} continue
                if {[dict exists $moved_nets $net] || ![drives_buffers_only $net]} continue
                set loads [load_count $net]
                if {[dict exists $taken $net]} { incr loads [dict get $taken $net] }
                if {$loads >= 8} continue
                set driver [driver_iterm $net]
                if {$driver eq "NULL"} continue
                if {![dict exists $arrivals $net]} { dict set arrivals $net [pin_latency [sta_pin $driver] $clock] }
                set arrival [dict get $arrivals $net]
                if {$arrival eq ""} continue
                lassign [[$driver getInst] getLocation] dx dy
                set distance [expr {(abs($dx - $x) + abs($dy - $y)) / double($dbu)}]
                if {$distance > $reach} continue
                set gain [expr {$at_input - $arrival - 0.0004 * $distance}]
                if {$gain < 0.5 * $wanted || $gain > $wanted + 0.05} continue
                set cost [expr {abs($gain - $wanted)}]
                if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $net $gain] }
            }
            if {$best eq ""} {
                utl::info FLW 27 [format "%s: %d registers %.3f-%.3f ns, no trunk net within reach." \
                    [$inst getName] [llength $sinks] $low $high]
                continue
            }
            lassign $best cost net gain
            $input disconnect
            $input connect $net
            dict incr taken $net
            foreach moved [list $old {*}$nets] { dict set moved_nets $moved 1 }
            lappend moves [list $input $old $net $sinks $low $high $gain]
        }
        if {![llength $moves]} break

        estimate_parasitics -placement
        sta::worst_slack_cmd max
        set undone 0
        foreach move $moves {
            lassign $move input old net sinks low high gain
            set values [lmap iterm $sinks {expr {[dict exists $latencies $iterm] ? [pin_latency [sta_pin $iterm] $clock] : [continue]}}]
            set new_low [tcl::mathfunc::min {*}$values]
            set new_high [tcl::mathfunc::max {*}$values]
            set name [[$input getInst] getName]
            utl::info FLW 28 [format "%s from %s to %s: %.3f-%.3f ns to %.3f-%.3f ns, %.3f ns expected." \
                $name [$old getName] [$net getName] $low $high $new_low $new_high $gain]
            if {$new_high < $high - 0.01 && $new_low >= $floor} {
                lappend kept_moves $move
                continue
            }
            $input disconnect
            $input connect $old
            dict set refused [list [$input getInst] $net] 1
            incr undone
        }
        if {$undone} { estimate_parasitics -placement }

        # A receiving net also delays the registers already below it. Moves
        # onto the clock path of a register that became the latest go back.
        sta::worst_slack_cmd max
        set after [register_latencies $clock]
        set new_latest [tcl::mathfunc::max {*}[dict values $after]]
        if {$new_latest > $latest + 0.005} {
            set worst ""
            dict for {iterm latency} $after {
                if {$latency == $new_latest} { set worst $iterm }
            }
            set path_nets [lmap step [clock_path $worst] {[lindex $step 2] getNet}]
            set staying {}
            foreach move $kept_moves {
                lassign $move input old net
                if {[lsearch -exact $path_nets $net] < 0} {
                    lappend staying $move
                    continue
                }
                $input disconnect
                $input connect $old
                dict set refused [list [$input getInst] $net] 1
                incr undone
            }
            set kept_moves $staying
            estimate_parasitics -placement
        }
        incr kept [llength $kept_moves]
        utl::info FLW 26 [format "%s round %d: %d registers over %.3f ns, %d branches moved, %d kept." \
            $clock $round [expr {[llength $late] / 2}] $target [llength $moves] [expr {[llength $moves] - $undone}]]
    }
    return $kept
}

# ----------------------------------------------------------------------------
# Latency
# ----------------------------------------------------------------------------

proc sta_pin {iterm} {
    return [sta::find_pin [iterm_name $iterm]]
}

# Late latency of a rising clock at a pin, in ns at one corner
proc pin_latency {pin clock {corner slow}} {
    set times [::clock_arrival::edges [lindex [$pin vertices] 0] rise max]
    set key [list $clock $corner rise]
    if {![dict exists $times $key]} { return "" }
    return [expr {[dict get $times $key] * 1e9}]
}

# Register clock pins of a clock, macros and clock gates left out
proc register_clock_pins {clock} {
    sta::worst_slack_cmd max
    set found {}
    foreach pin [all_registers -clock_pins] {
        set cell [get_name [[$pin instance] cell]]
        if {[string match RM_* $cell] || [string match *lgcp* $cell]} continue
        if {[pin_latency $pin $clock] eq ""} continue
        lappend found $pin
    }
    return $found
}

proc mean_register_latency {clock {corner slow}} {
    sta::worst_slack_cmd max
    set total 0.0
    set count 0
    foreach pin [register_clock_pins $clock] {
        set total [expr {$total + [pin_latency $pin $clock $corner]}]
        incr count
    }
    if {!$count} { utl::error FLW 46 "No register of $clock has a propagated latency." }
    return [expr {$total / $count}]
}

# Mean clk_scan latency at the registers of one domain, as in shift mode
proc mean_shift_latency {domain {corner slow}} {
    sta::worst_slack_cmd max
    set total 0.0
    set count 0
    foreach pin [register_clock_pins $domain] {
        set latency [pin_latency $pin clk_scan $corner]
        if {$latency eq ""} continue
        set total [expr {$total + $latency}]
        incr count
    }
    if {!$count} { utl::error FLW 37 "No register of $domain has a clk_scan latency." }
    return [expr {$total / $count}]
}

proc latency_range {clock} {
    set values [lmap pin [register_clock_pins $clock] {pin_latency $pin $clock}]
    return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values]]
}

proc report_clock_latency_summary {} {
    sta::worst_slack_cmd max
    puts [format "%-9s %8s %8s %8s %8s %8s" clock sinks min_ns mean_ns max_ns shift_ns]
    foreach clock {clk_core clk_smp clk_ctl} {
        lassign [latency_range $clock] low high count
        puts [format "%-9s %8d %8.3f %8.3f %8.3f %8.3f" $clock $count $low [mean_register_latency $clock] $high \
            [mean_shift_latency $clock]]
    }
}

# Latency of the latest register of a clock by level of its tree: the
# block pin and clock mux, the trunk down to the clock gate or the leaf
# buffer, the clock gate, the buffers below the gate, and the leaf buffer
# with its wire. The gated and the ungated register are given apart.
proc latency_levels {clock {corner slow}} {
    set block [ord::get_db_block]
    set latest {}
    foreach pin [register_clock_pins $clock] {
        set latency [pin_latency $pin $clock $corner]
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL"} continue
        set path [clock_path $iterm]
        set gated [expr {[lsearch -glob [lmap step $path {lindex $step 0}] *lgcp*] >= 0}]
        if {![dict exists $latest $gated] || $latency > [lindex [dict get $latest $gated] 0]} {
            dict set latest $gated [list $latency $iterm $path]
        }
    }
    set rows {}
    foreach gated [lsort [dict keys $latest]] {
        lassign [dict get $latest $gated] latency iterm path
        set arrivals [lmap step $path {pin_latency [sta_pin [lindex $step 2]] $clock $corner}]
        set masters [lmap step $path {lindex $step 0}]
        set mux [lsearch -glob $masters *mux*]
        set gate [lsearch -glob $masters *lgcp*]
        set at_mux [lindex $arrivals $mux]
        set at_leaf [lindex $arrivals end]
        if {$gate >= 0} {
            set gate_in [pin_latency [sta_pin [[[lindex $path $gate 2] getInst] findITerm CLK]] $clock $corner]
            set gate_out [lindex $arrivals $gate]
            set leaf_in [lindex $arrivals end-1]
            if {[llength $path] - 1 == $gate} { set leaf_in $gate_out }
            set levels [list $at_mux [expr {$gate_in - $at_mux}] [expr {$gate_out - $gate_in}] \
                             [expr {$leaf_in - $gate_out}] [expr {$latency - $leaf_in}]]
        } else {
            set leaf_in [lindex $arrivals end-1]
            set levels [list $at_mux [expr {$leaf_in - $at_mux}] 0.0 0.0 [expr {$latency - $leaf_in}]]
        }
        lappend rows [list [expr {$gated ? "gated" : "ungated"}] [iterm_name $iterm] $levels $latency [llength $path]]
    }
    return $rows
}

# Drivers from a sink up to the clock mux: master, instance name, output
proc clock_path {iterm} {
    set path {}
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} break
        set driver [driver_iterm $net]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        set path [linsert $path 0 [list $master [$inst getName] $driver]]
        if {[string match *mux* $master]} break
        set iterm ""
        foreach input [$inst getITerms] {
            if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
            if {[string match *lgcp* $master] && [[$input getMTerm] getName] ne "CLK"} continue
            set iterm $input
            break
        }
        if {$iterm eq ""} break
    }
    return $path
}

proc report_latency_levels {} {
    sta::worst_slack_cmd max
    puts [format "%-8s %-8s %7s %7s %7s %7s %7s %7s %6s  %s" clock kind pin_mux trunk gate gated leaf total stages register]
    foreach clock {clk_core clk_smp clk_ctl} {
        foreach row [latency_levels $clock] {
            lassign $row kind name levels latency stages
            puts [format "%-8s %-8s %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f %6d  %s" $clock $kind {*}$levels $latency $stages $name]
        }
    }
}

# ----------------------------------------------------------------------------
# Root delay for the shift-mode balance
# ----------------------------------------------------------------------------

# Delay cells go in at the root, one at a time, coarse ones first. A cell
# that leaves the domain later than it was early, or more than 50 ps
# after the target, comes out again and a finer one is tried: the second
# coarse cell left clk_smp 0.27 ns late once the trunk wires were timed
# at their routed delay.
proc match_root_delay {clock target cells} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign [[clock_mux $clock] getLocation] x y
    set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    set added 0
    set gap [expr {$target - [mean_shift_latency $clock]}]
    foreach cell $cells {
        while {$gap > 0.02 && $added < 24} {
            set root [root_net $clock]
            set name "${clock}_delay_[incr added]"
            insert_buffer -net [$root getName] -buffer_cell $cell -location $location \
                -buffer_name $name -net_name "${clock}_delay"
            estimate_parasitics -placement
            set before $gap
            set gap [expr {$target - [mean_shift_latency $clock]}]
            if {abs($gap) < abs($before) && $gap > -0.05} continue

            # Undo: the cell's input net, on the multiplexer's side, is
            # joined back to its output net. The cell takes a numbered name
            # and drives the former root net.
            set inst ""
            foreach iterm [concat [list [driver_iterm $root]] [$root getITerms]] {
                if {$iterm eq "NULL"} continue
                set candidate [$iterm getInst]
                if {[string match "${name}*" [$candidate getName]] && [[$candidate getMaster] getName] eq $cell} {
                    set inst $candidate
                    break
                }
            }
            if {$inst eq ""} { utl::error FLW 47 "Delay cell $name not found on [$root getName]." }
            set feed [[$inst findITerm A] getNet]
            set output [[$inst findITerm X] getNet]
            foreach iterm [$feed getITerms] {
                if {[$iterm getInst] eq $inst} continue
                $iterm disconnect
                $iterm connect $output
            }
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $feed
            incr added -1
            estimate_parasitics -placement
            set gap [expr {$target - [mean_shift_latency $clock]}]
            break
        }
    }
    return $added
}

# ----------------------------------------------------------------------------
# Scheduled sinks
# ----------------------------------------------------------------------------

# Sinks of one macro get a buffer of their own. Its input joins the tree
# net whose arrival, with the buffer's own delay, lands nearest the
# target, and it stands halfway between that net's driver and the macro's
# pins, so neither wire is long. Where a macro or its keep-out lies
# between that point and the pins, the buffer stands at the pins instead,
# because legalized from there the FIFO read buffer went to the far side
# of the FIFO and its leaf net ran round the macro. Where the buffer then
# stands more than the reach from the net's driver, a second buffer next
# to the driver takes the wire, which would otherwise load the trunk net
# (1.3 mm on a net above the latest register made it 66 ps later). Nets
# at the fanout limit, and those of the weak delay cells, are passed over,
# and a far net costs a little.
# The buffer's delay is taken as 0.15 ns and 0.1 ns a mm of path, plus a
# correction that the caller learns from the previous pass; a second call
# for the same macro keeps its buffer and chooses again. Returns the
# buffer's name and the predicted latency.
proc hang_sinks {group clock iterms target buffer correction} {
    global halo_pin cts_hang_reach
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set macro [[lindex $iterms 0] getInst]
    set box [$macro getBBox]

    # Point just outside the pin halo
    set x 0
    set y 0
    foreach iterm $iterms {
        set pin_box [$iterm getBBox]
        incr x [$pin_box xCenter]
        incr y [$pin_box yCenter]
    }
    set x [expr {$x / [llength $iterms]}]
    set y [expr {$y / [llength $iterms]}]
    set clearance [expr {int(($halo_pin + 4.0) * $dbu)}]
    if {$y - [$box yMin] < [$box yMax] - $y} {
        set y [expr {[$box yMin] - $clearance}]
    } else {
        set y [expr {[$box yMax] + $clearance}]
    }

    # Own buffer, new or from an earlier call
    set net [[lindex $iterms 0] getNet]
    if {$net ne "NULL" && [string match schedule_* [[[driver_iterm $net] getInst] getName]]} {
        set cell [[driver_iterm $net] getInst]
        set name [$cell getName]
        set feed [[$cell findITerm A] getNet]
        [$cell findITerm A] disconnect
        if {$feed ne "NULL" && [$feed getName] eq "${name}_feed"} {
            odb::dbInst_destroy [[driver_iterm $feed] getInst]
            odb::dbNet_destroy $feed
        }
    } else {
        set index [llength [lsearch -all [lmap inst [$block getInsts] {$inst getName}] "schedule_${group}_*"]]
        set name "schedule_${group}_$index"
        set cell [odb::dbInst_create $block [[ord::get_db] findMaster $buffer] $name]
        $cell setPlacementStatus PLACED
        set net [odb::dbNet_create $block "${name}_clock"]
        $net setSigType CLOCK
        [$cell findITerm X] connect $net
        foreach iterm $iterms { $iterm connect $net }
    }

    sta::worst_slack_cmd max
    set keepout [macro_boxes [expr {int($halo_pin * $dbu)}]]
    set best ""
    foreach candidate [tree_nets $clock] {
        if {[load_count $candidate] >= 8} continue
        set driver [driver_iterm $candidate]
        if {$driver eq "NULL" || [string match schedule_* [[$driver getInst] getName]]} continue
        if {[string match sg13g2_dlygate* [[[$driver getInst] getMaster] getName]]} continue
        set arrival [pin_latency [sta_pin $driver] $clock]
        if {$arrival eq ""} continue
        lassign [[$driver getInst] getLocation] dx dy
        set distance [expr {(abs($dx - $x) + abs($dy - $y)) / double($dbu)}]
        set predicted [expr {$arrival + 0.15 + $correction + 0.0001 * $distance}]
        set cost [expr {abs($predicted - $target) + 0.0002 * $distance}]
        set middle [list [expr {($x + $dx) / 2}] [expr {($y + $dy) / 2}]]
        set driven 0
        if {[box_hit [points_box [list $middle [list $x $y]]] $keepout] ne ""} {
            set middle [list $x $y]
            if {$distance > $cts_hang_reach} {
                set driven 1
                set predicted [expr {$predicted + 0.1}]
                set cost [expr {abs($predicted - $target) + 0.0002 * $distance}]
            }
        }
        if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $candidate $predicted $middle $driven $dx $dy] }
    }
    if {$best eq ""} { utl::error FLW 48 "No tree net of $clock can take $name." }
    lassign $best cost candidate predicted middle driven dx dy
    if {$driven} {
        set drive [odb::dbInst_create $block [[ord::get_db] findMaster $buffer] "${name}_drive"]
        $drive setLocation $dx $dy
        $drive setPlacementStatus PLACED
        set feed [odb::dbNet_create $block "${name}_feed"]
        $feed setSigType CLOCK
        [$drive findITerm A] connect $candidate
        [$drive findITerm X] connect $feed
        set candidate $feed
    }
    [$cell findITerm A] connect $candidate
    $cell setLocation {*}$middle
    $cell setPlacementStatus PLACED
    return [list $name $predicted]
}

# Passes over the schedule: each hangs every macro that is more than
# 60 ps from its target, at a target taken from the mean that the
# previous pass left, since every hung macro loads the tree a little.
proc apply_schedule {schedule detached buffer passes} {
    set corrections {}
    for {set pass 1} {$pass <= $passes} {incr pass} {
        set changed 0
        foreach group $schedule {
            dict with group {
                set target [expr {[mean_register_latency $clock] + $offset}]
                foreach macro [group_by_instance [dict get $detached $name]] {
                    set key [[[lindex $macro 0] getInst] getName]
                    set correction 0.0
                    if {[dict exists $corrections $key]} {
                        lassign [dict get $corrections $key] correction predicted
                        set reached [pin_latency [sta_pin [lindex $macro 0]] $clock]
                        if {abs($reached - $target) < 0.06} continue
                        set correction [expr {$correction + $reached - $predicted}]
                    }
                    lassign [hang_sinks $name $clock $macro $target $buffer $correction] buffer_name predicted
                    dict set corrections $key [list $correction $predicted]
                    incr changed
                }
            }
        }
        estimate_parasitics -placement
        sta::worst_slack_cmd max
        utl::info FLW 49 "Schedule pass $pass: $changed macros hung."
        if {!$changed} break
    }
}

# Achieved latency of every scheduled pin against its target
proc report_schedule {schedule} {
    sta::worst_slack_cmd max
    puts [format "%-10s %-60s %8s %8s %8s" group pin target_ns latency_ns error_ns]
    foreach group $schedule {
        dict with group {
            set target [expr {[mean_register_latency $clock] + $offset}]
            foreach iterm [schedule_iterms $instances $pins] {
                set latency [pin_latency [sta_pin $iterm] $clock]
                puts [format "%-10s %-60s %8.3f %8.3f %8.3f" $name [iterm_name $iterm] $target $latency \
                    [expr {$latency - $target}]]
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Timing summary
# ----------------------------------------------------------------------------

proc report_timing_summary {label} {
    puts "== $label"
    foreach corner {slow fast} {
        puts [format "%-5s setup WNS %8.3f TNS %10.3f   hold WNS %8.3f TNS %10.3f" $corner \
            [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
            [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
    }
}
