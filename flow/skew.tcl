# ============================================================================
# skew.tcl
# Clock latency and clock leaf edits of the routed block
# ============================================================================

# The tree builder balances clk_core on its own estimate of wires. On the
# routed block of run 027 its registers spread from 1.904 to 2.739 ns at
# the slow corner against a skew limit of 0.6 ns and an insertion limit of
# 2.7 ns; the plan memory's clock came 0.48 ns after its schedule, and four
# clock leaves routed round a macro at up to 2.25 times their pin box.
# The causes were few and local:
#  - a tree buffer put south of a macro for loads north of it, whose net
#    went round the macro (0.44 ns);
#  - a gated domain reached through the builder's delay buffers, whose
#    registers across a macro came late;
#  - gated domains whose gates sat high in the tree, up to 0.36 ns early,
#    and single registers hung from nets above the leaves;
#  - a scheduled buffer fed through a drive buffer 870 um away, and in a
#    later build a window memory's scheduled buffer 0.19 ns early;
#  - diodes left on a leaf when the fix stage handed their register to
#    another leaf, and registers across a macro from their leaf buffer.
# Each rule below mends one of these on the extracted block, and only the
# changed nets are routed again. Registers stay in their gating domain. The
# stage reads 5_trim and its extraction and writes 5_skew; with nothing
# to mend it changes nothing.

source flow/common.tcl
source flow/clock.tcl
source flow/eco_procs.tcl
source flow/routed_procs.tcl
source flow/spef.tcl

open_stage $build/5_trim.odb
set_parasitics_model
dont_use_cells
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

read_stage_extraction 5_trim
read_constraints 1
read_stage_extraction 5_trim

set report $build/skew_timing.rpt
tee -file $report {report_timing_summary "5_trim, extracted"}

# Targets at the slow corner: the latest register under the insertion
# limit of 2.7 ns and the earliest within the window of it, under the skew
# limit of 0.6 ns. A delay cell driving one gate input next to it takes
# about 0.10 ns at the slow corner (run 027). A gated domain with at least
# the share of its registers under the floor is delayed as a whole;
# otherwise its early registers go to leaves of their domain within reach.
set skew_latest       2.55
set skew_window       0.565
set skew_floor        [expr {$skew_latest - $skew_window}]
set skew_delay_cell   sg13g2_buf_1
set skew_delay_step   0.10
set skew_domain_share 0.10
set skew_reach        150.0
set skew_branch_reach 300.0
set skew_trunk_loads  8
set skew_leaf_loads   8
# A scheduled buffer's drive and its own stage take about 0.35 ns when the
# drive sits near its feed (the window memories' buffers in run 027). The
# schedule limit is the specification's; an early scheduled buffer is
# brought the margin inside it.
set skew_feed_delay   0.35
set skew_feed_reach   500.0
set schedule_limit    0.15
set schedule_margin   0.05
# A leaf's routed length against its pin box, as scripts/clock_nets.py
# measures it. A larger leaf centred on its registers routes within the
# ratio, but on a small one the detours to pins spread over both axes
# weigh more, and a compact leaf of 6 to 8 registers has them within about
# 15 um of their middle.
set skew_leaf_ratio   1.45
set skew_leaf_small   60.0
set skew_leaf_spread  20.0

set macro_boxes [macro_boxes 0]

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Whether the box between points A and B overlaps a macro
proc across_macro {a b} {
    set box [list [expr {min([lindex $a 0], [lindex $b 0])}] [expr {min([lindex $a 1], [lindex $b 1])}] \
                  [expr {max([lindex $a 0], [lindex $b 0])}] [expr {max([lindex $a 1], [lindex $b 1])}]]
    return [expr {[box_hit $box $::macro_boxes] ne ""}]
}

# Slow-corner clk_core arrival at ITERM, or "" if it has none
proc arrival {iterm} {
    return [pin_latency [sta_pin $iterm] clk_core]
}

# A tree buffer left with no load goes, with its output net
proc drop_idle_buffer {net} {
    if {[llength [real_loads $net]]} return
    set driver [driver_iterm $net]
    if {$driver eq "NULL" || ![is_tree_buffer [$driver getInst]]} return
    foreach iterm [$net getITerms] {
        if {[is_diode [$iterm getInst]]} { odb::dbInst_destroy [$iterm getInst] }
    }
    set inst [$driver getInst]
    utl::info FLW 178 "[$inst getName] drives nothing now and goes."
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}

# Loads that the planned edits add to each net, by name: a net keeps at
# most the fanout limit of 8 (constraints/common.sdc) of loads other than
# diodes, which carry no logic and which the sign-off's fanout check does
# not count either.
set planned_loads {}

proc loads_after {net} {
    set name [$net getName]
    set added [expr {[dict exists $::planned_loads $name] ? [dict get $::planned_loads $name] : 0}]
    return [expr {[llength [real_loads $net]] + $added}]
}

# Registers of LATENCIES by domain root net: lists of clock pin and latency
proc domain_registers {latencies} {
    set domains {}
    dict for {iterm latency} $latencies {
        dict lappend domains [[domain_root [$iterm getNet]] getName] [list $iterm $latency]
    }
    return $domains
}

proc latency_span {entries} {
    set values [lmap entry $entries {lindex $entry 1}]
    return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Earliest and latest register below the loads of NET
proc net_span {net latencies} {
    lassign [tree_below $net] nets sinks
    return [sink_span $sinks $latencies]
}

# What-if of a clock edit on the extracted block: the arc of KIND (-cell
# or -net) from iterm FROM to iterm TO takes DELTA ns more at the slow
# corner and half of it at the fast corner. The change is kept where setup
# at the slow corner stays at the floor or no worse than before, and hold
# at the fast corner no worse than before or at most the hold allowance
# under zero, which the closure stage mends. Returns 1 if kept.
set skew_setup_floor    0.06
set skew_hold_allowance 0.03

proc assign_arc {kind from to delays} {
    foreach {scene bound edge value} $delays {
        set_assigned_delay $kind -$edge -scene $scene -$bound -from $from -to $to $value
    }
}

proc try_clock_delay {kind from to delta} {
    global setup_now hold_now setup_tried hold_tried skew_setup_floor skew_hold_allowance
    set from [sta_pin $from]
    set to [sta_pin $to]
    set old {}
    set new {}
    foreach edge {rise fall} {
        # Arrivals are read in ns, the slow corner's as the latest and the
        # fast corner's as the earliest.
        set slow [expr {[get_property $to arrival_max_$edge] - [get_property $from arrival_max_$edge]}]
        set fast [expr {[get_property $to arrival_min_$edge] - [get_property $from arrival_min_$edge]}]
        foreach bound {max min} {
            lappend old slow $bound $edge $slow fast $bound $edge $fast
            lappend new slow $bound $edge [expr {$slow + $delta}] fast $bound $edge [expr {$fast + $delta / 2.0}]
        }
    }
    assign_arc $kind $from $to $new
    set setup_tried [expr {[sta::worst_slack_cmd max] * 1e9}]
    set hold_tried  [expr {[sta::worst_slack_cmd min] * 1e9}]
    if {($setup_tried >= $skew_setup_floor || $setup_tried >= $setup_now - 0.001)
        && $hold_tried >= min($hold_now - 0.001, -$skew_hold_allowance)} {
        set setup_now $setup_tried
        set hold_now  $hold_tried
        return 1
    }
    assign_arc $kind $from $to $old
    return 0
}

# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------

set setup_now [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold_now  [expr {[sta::worst_slack_cmd min] * 1e9}]
set latencies [register_latencies clk_core]
set domains [domain_registers $latencies]
set all [dict values $latencies]
utl::info FLW 170 [format "Registers of clk_core from %.3f to %.3f ns; targets %.3f to %.3f ns." \
    [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] $skew_floor $skew_latest]

# Each rule plans its edits from the timing read here; all are made after.
set plan_branches {}
set plan_bypass   {}
set plan_delays   {}
set plan_moves    {}
set plan_feeds    {}

# ----------------------------------------------------------------------------
# Late: a branch whose loads lie across a macro from its buffer
# ----------------------------------------------------------------------------

# The buffer moves to its loads, and its input to a trunk net of its domain
# on their side that is reached no later than its present input, within
# reach of them, with a free load under the fanout limit. A leaf buffer
# fed from across a macro keeps its place and takes such a net on its own
# side. Late registers are taken latest first, and each buffer on their
# clock path is tried from the leaf up: first for loads across a macro,
# then, for the registers under no buffer planned so far, for a leaf
# buffer fed from across one.
set late {}
dict for {iterm latency} $latencies {
    if {$latency > $skew_latest} { lappend late $iterm $latency }
}
set planned {}
foreach pass {loads feed} {
    set tried {}
    foreach {iterm latency} [lsort -real -decreasing -stride 2 -index 1 $late] {
        set path [lreverse [clock_path $iterm]]
        if {[llength [lmap step $path {expr {[dict exists $planned [lindex $step 1]] ? 1 : [continue]}}]]} continue
        foreach step $path {
            set inst [[lindex $step 2] getInst]
            if {![is_tree_buffer $inst]} break
            if {[dict exists $tried [$inst getName]]} break
            dict set tried [$inst getName] 1
            set output [[$inst findITerm X] getNet]
            set loads [real_loads $output]
            if {![llength $loads]} continue
            set here [inst_centre $inst]
            set across 1
            set xs {}
            set ys {}
            foreach load $loads {
                set point [iterm_point $load]
                if {![across_macro $here $point]} { set across 0 }
                lappend xs [lindex $point 0]
                lappend ys [lindex $point 1]
            }
            # A leaf buffer across a macro from the driver of its input stays
            # by its registers and takes the new input alone.
            set parent [driver_iterm [[$inst findITerm A] getNet]]
            set fed_across [expr {[clock_leaf $output] && $parent ne "NULL"
                                  && [across_macro $here [inst_centre [$parent getInst]]]}]
            if {$pass eq "loads" ? !$across : !$fed_across} continue
            set centre [expr {$across ? [list [median $xs] [median $ys]] : $here}]
            set input [[$inst findITerm A] getNet]
            set reached [arrival [$inst findITerm A]]
            # A net below the buffer itself would make a loop.
            lassign [tree_below $output] below
            set best ""
            foreach net [domain_nets [domain_root $input]] {
                if {$net eq $input || $net eq $output || ![drives_buffers_only $net]} continue
                if {[lsearch -exact $below $net] >= 0} continue
                if {[loads_after $net] >= $skew_trunk_loads} continue
                set driver [driver_iterm $net]
                if {$driver eq "NULL" || ![is_tree_buffer [$driver getInst]]} continue
                set there [inst_centre [$driver getInst]]
                if {[across_macro $there $centre] || [point_distance $there $centre] > $skew_branch_reach} continue
                set time [arrival $driver]
                if {$time eq "" || $time > $reached} continue
                if {$best eq "" || $time > [lindex $best 0]} { set best [list $time $net $centre] }
            }
            set why [expr {$across ? "drives loads across a macro" : "is fed from across a macro"}]
            if {$best eq ""} {
                utl::info FLW 171 "[$inst getName] $why; no trunk net of its domain on its side."
                continue
            }
            lappend plan_branches [list $inst {*}$best]
            dict set planned [$inst getName] 1
            dict incr planned_loads [[lindex $best 1] getName]
            utl::info FLW 172 [format "%s %s: it hangs on %s there (%.3f ns against %.3f)." \
                [$inst getName] $why [[lindex $best 1] getName] [lindex $best 0] $reached]
            break
        }
    }
}

# ----------------------------------------------------------------------------
# Late: a gated domain behind the builder's delay buffers
# ----------------------------------------------------------------------------

# The delay buffer that drives the gate alone goes, where the domain's
# earliest register stays over the floor.
dict for {root entries} $domains {
    lassign [latency_span $entries] low high
    if {$high <= $skew_latest} continue
    set gate [driver_iterm [$block findNet $root]]
    if {$gate eq "NULL" || ![is_clock_gate [$gate getInst]]} continue
    set clock_in [[$gate getInst] findITerm CLK]
    set feeder [driver_iterm [$clock_in getNet]]
    if {$feeder eq "NULL" || ![string match delaybuf_* [[$feeder getInst] getName]]} continue
    if {[llength [real_loads [$clock_in getNet]]] != 1} continue
    set delay [expr {[arrival $feeder] - [arrival [[$feeder getInst] findITerm A]]}]
    if {$low - $delay < $skew_floor} {
        utl::info FLW 173 [format "%s: %.3f to %.3f ns; without %s its earliest register would fall under the floor." \
            $root $low $high [[$feeder getInst] getName]]
        continue
    }
    if {![try_clock_delay -cell [[$feeder getInst] findITerm A] $feeder [expr {-$delay}]]} {
        utl::info FLW 173 [format "%s: %.3f to %.3f ns; without %s setup would be %+.3f ns, hold %+.3f ns." \
            $root $low $high [[$feeder getInst] getName] $setup_tried $hold_tried]
        continue
    }
    lappend plan_bypass [list $clock_in [$feeder getInst]]
    utl::info FLW 174 [format "%s: %.3f to %.3f ns; %s (%.3f ns) goes from its gate's clock (setup %+.3f ns, hold %+.3f ns)." \
        $root $low $high [[$feeder getInst] getName] $delay $setup_now $hold_now]
}

# ----------------------------------------------------------------------------
# Early: gated domains and single registers
# ----------------------------------------------------------------------------

# A gated domain with its share of registers under the floor takes delay
# cells at its gate's clock pin, as many as lift its earliest register
# over the floor, where its latest stays under the latest target.
# Otherwise its early registers, like those of the ungated tree, go one by
# one to a leaf of their domain within reach whose registers are all
# within the targets and that has a free load.
set leaves_of {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![clock_leaf $net]} continue
    set driver [driver_iterm $net]
    if {$driver eq "NULL" || ![is_tree_buffer [$driver getInst]]} continue
    dict lappend leaves_of [[domain_root $net] getName] $net
}

# Domains are taken earliest first, and a register's candidate leaves
# earliest first, so that it moves no later than it needs.
set early_domains {}
dict for {root entries} $domains {
    lassign [latency_span $entries] low high
    if {$low < $skew_floor} { lappend early_domains [list $low $high $root $entries] }
}
foreach domain [lsort -real -index 0 $early_domains] {
    lassign $domain low high root entries
    set early [lmap entry $entries {expr {[lindex $entry 1] < $skew_floor ? [lindex $entry 0] : [continue]}}]
    set gate [driver_iterm [$block findNet $root]]
    set gated [expr {$gate ne "NULL" && [is_clock_gate [$gate getInst]]}]
    set cells [expr {int(ceil(($skew_floor + 0.01 - $low) / $skew_delay_step))}]
    if {$gated && [llength $early] >= $skew_domain_share * [llength $entries]
        && $high + $cells * $skew_delay_step <= $skew_latest} {
        set clock_in [[$gate getInst] findITerm CLK]
        set gate_out [[$gate getInst] findITerm GCLK]
        if {[try_clock_delay -cell $clock_in $gate_out [expr {$cells * $skew_delay_step}]]} {
            lappend plan_delays [list $clock_in $cells]
            utl::info FLW 175 [format "%s: %d of %d registers under the floor, %.3f to %.3f ns; %d delay cells at its gate (setup %+.3f ns, hold %+.3f ns)." \
                $root [llength $early] [llength $entries] $low $high $cells $setup_now $hold_now]
            continue
        }
        utl::info FLW 175 [format "%s: %d of %d registers under the floor, %.3f to %.3f ns; %d delay cells at its gate would leave setup %+.3f ns, hold %+.3f ns." \
            $root [llength $early] [llength $entries] $low $high $cells $setup_tried $hold_tried]
    }
    foreach iterm $early {
        set latency [dict get $latencies $iterm]
        set point [iterm_point $iterm]
        set candidates {}
        foreach leaf [expr {[dict exists $leaves_of $root] ? [dict get $leaves_of $root] : {}}] {
            if {$leaf eq [$iterm getNet] || [loads_after $leaf] >= $skew_leaf_loads} continue
            set span [net_span $leaf $latencies]
            if {![llength $span] || [lindex $span 0] < $skew_floor + 0.02 || [lindex $span 1] > $skew_latest} continue
            set there [inst_centre [[driver_iterm $leaf] getInst]]
            set far [point_distance $point $there]
            if {$far > $skew_reach || [across_macro $point $there]} continue
            lappend candidates [list [lindex $span 0] $leaf $far]
        }
        set chosen ""
        foreach candidate [lsort -real -index 0 $candidates] {
            lassign $candidate later leaf far
            set driver [driver_iterm [$iterm getNet]]
            if {[try_clock_delay -net $driver $iterm [expr {$later - $latency}]]} {
                set chosen $candidate
                break
            }
        }
        if {$chosen eq ""} {
            utl::warn FLW 176 [format "%s at %.3f ns: no leaf of its domain within reach keeps setup and hold (%d tried)." \
                [iterm_name $iterm] $latency [llength $candidates]]
            continue
        }
        lassign $chosen later leaf far
        lappend plan_moves [list $iterm $leaf]
        dict incr planned_loads [$leaf getName]
        utl::info FLW 177 [format "%s at %.3f ns goes to %s (from %.3f ns, %.0f um; setup %+.3f ns, hold %+.3f ns)." \
            [iterm_name $iterm] $latency [$leaf getName] $later $far $setup_now $hold_now]
    }
}

# ----------------------------------------------------------------------------
# Scheduled sinks off their schedule
# ----------------------------------------------------------------------------

# A scheduled buffer more than the limit late whose feed comes from a drive
# buffer: the drive moves next to the nearest pin of the trunk net of its
# domain, within reach of the scheduled buffer, whose arrival with the
# drive's and the buffer's delay comes nearest the schedule. One more than
# the limit early gets the fewest delay cells at its input that bring it
# the margin inside the limit, because each cell costs hold at the macro's
# inputs (0.1 ns at lane 1's window took its data inputs to -0.02 ns).
set mean [mean_register_latency clk_core]
set delayed_buffers {}
foreach group [read_schedule flow/skew_schedule.csv] {
    dict with group {
        if {$clock ne "clk_core"} continue
        foreach iterm [schedule_iterms $instances $pins] {
            set target [expr {$mean + $offset}]
            set error [expr {[arrival $iterm] - $target}]
            set scheduled [driver_iterm [$iterm getNet]]
            if {$error < -$schedule_limit} {
                set buffer [$scheduled getInst]
                if {[dict exists $delayed_buffers [$buffer getName]]} continue
                dict set delayed_buffers [$buffer getName] 1
                set cells [expr {max(1, int(ceil((-$error - $schedule_limit + $schedule_margin) / $skew_delay_step)))}]
                set input [$buffer findITerm A]
                if {[try_clock_delay -cell $input $scheduled [expr {$cells * $skew_delay_step}]]} {
                    lappend plan_delays [list $input $cells]
                    utl::info FLW 189 [format "%s is %+.3f ns off its schedule: %d delay cells at %s (setup %+.3f ns, hold %+.3f ns)." \
                        [iterm_name $iterm] $error $cells [$buffer getName] $setup_now $hold_now]
                } else {
                    utl::warn FLW 189 [format "%s is %+.3f ns off its schedule: %d delay cells at %s would leave setup %+.3f ns, hold %+.3f ns." \
                        [iterm_name $iterm] $error $cells [$buffer getName] $setup_tried $hold_tried]
                }
                continue
            }
            if {$error <= $schedule_limit} continue
            set feed [[[$scheduled getInst] findITerm A] getNet]
            set drive [driver_iterm $feed]
            if {$drive eq "NULL" || ![string match *_drive [[$drive getInst] getName]]} {
                utl::warn FLW 179 [format "%s is %+.3f ns off its schedule and has no drive buffer." [iterm_name $iterm] $error]
                continue
            }
            set near [inst_centre [$scheduled getInst]]
            set old [[[$drive getInst] findITerm A] getNet]
            set best ""
            foreach net [domain_nets [domain_root $old]] {
                if {$net eq $feed || [$net getName] eq [[$iterm getNet] getName]} continue
                set driver [driver_iterm $net]
                if {$driver eq "NULL" || [loads_after $net] >= $skew_trunk_loads} continue
                set time [arrival $driver]
                if {$time eq ""} continue
                set closest ""
                foreach load [real_loads $net] {
                    set far [point_distance $near [iterm_point $load]]
                    if {$closest eq "" || $far < [lindex $closest 0]} { set closest [list $far [iterm_point $load]] }
                }
                if {$closest eq "" || [lindex $closest 0] > $skew_feed_reach} continue
                set miss [expr {abs($time + $skew_feed_delay - $target)}]
                if {$best eq "" || $miss < [lindex $best 0]} { set best [list $miss $net [lindex $closest 1] $time] }
            }
            if {$best eq "" || [lindex $best 0] >= abs($error)} {
                utl::warn FLW 179 [format "%s is %+.3f ns off its schedule; no feed within reach comes nearer." [iterm_name $iterm] $error]
                continue
            }
            lappend plan_feeds [list [$drive getInst] [lindex $best 1] [lindex $best 2]]
            dict incr planned_loads [[lindex $best 1] getName]
            utl::info FLW 180 [format "%s is %+.3f ns off its schedule: %s moves to %s (%.3f ns)." \
                [iterm_name $iterm] $error [[$drive getInst] getName] [[lindex $best 1] getName] [lindex $best 3]]
        }
    }
}

# ----------------------------------------------------------------------------
# Clock leaves
# ----------------------------------------------------------------------------

# Routed length of every clock net, measured by the clock net check itself
set lengths_file $build/skew_clock_lengths.txt
file delete -force $lengths_file
if {[catch {exec env FLOW_BUILD=$build CLOCK_NETS_STAGE=5_trim CLOCK_NETS_LENGTHS=$lengths_file \
                CLOCK_NETS_REPORT=$build/clock_nets_5_trim.rpt \
                openroad -python -no_init -no_splash -exit scripts/clock_nets.py >& $build/skew_clock_nets.log}]} {
    if {![file exists $lengths_file] || [lindex $::errorCode 0] ne "CHILDSTATUS"} {
        utl::error FLW 181 "The clock net lengths of 5_trim could not be measured: see $build/skew_clock_nets.log."
    }
}
set routed {}
set handle [open $lengths_file]
# Each line is a net's name as the database spells it and its length.
foreach line [split [read $handle] "\n"] {
    set cut [string last " " $line]
    if {$cut > 0} { dict set routed [string range $line 0 [expr {$cut - 1}]] [string range $line [expr {$cut + 1}] end] }
}
close $handle

# Clock pins of every clock net with their places, for the diodes
set clock_pins {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [real_loads $net] { lappend clock_pins [list $iterm [iterm_point $iterm]] }
}

# A diode left on a clock net far from every other pin of it goes to the
# net of the clock pin beside it.
set plan_diodes {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set pins [$net getITerms]
    foreach iterm $pins {
        if {![is_diode [$iterm getInst]]} continue
        set point [iterm_point $iterm]
        set alone 1
        foreach other $pins {
            if {![is_diode [$other getInst]] && [point_distance $point [iterm_point $other]] <= $diode_reach} {
                set alone 0
                break
            }
        }
        if {!$alone} continue
        set home ""
        foreach entry $clock_pins {
            set far [point_distance $point [lindex $entry 1]]
            if {$far <= $diode_reach && ($home eq "" || $far < [lindex $home 0])} {
                set home [list $far [lindex $entry 0]]
            }
        }
        if {$home eq ""} {
            utl::warn FLW 182 "[[$iterm getInst] getName] on [$net getName] has no clock pin within reach."
            continue
        }
        lappend plan_diodes [list $iterm [[lindex $home 1] getNet]]
        utl::info FLW 183 [format "%s on %s lies %.0f um from %s: it goes to %s." [[$iterm getInst] getName] \
            [$net getName] [lindex $home 0] [iterm_name [lindex $home 1]] [[[lindex $home 1] getNet] getName]]
    }
}

# A register across a macro from its leaf buffer, on a leaf routed over the
# ratio, goes to the nearest leaf of its domain on its side within reach
# with a free load. A leaf over the ratio with no macro in its box takes
# its buffer to the middle of its registers; a small one first hands its
# registers far from that middle to other leaves.
set plan_leaf_moves {}
set plan_centres {}
set planned_sinks [lmap entry $plan_moves {lindex $entry 0}]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![clock_leaf $net] || ![dict exists $routed [$net getName]]} continue
    set driver [driver_iterm $net]
    if {$driver eq "NULL" || ![is_tree_buffer [$driver getInst]]} continue
    set points [lmap iterm [$net getITerms] {iterm_point $iterm}]
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set span [expr {max(20.0, ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                               + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu))}]
    set ratio [expr {[dict get $routed [$net getName]] / $span}]
    if {$ratio <= $skew_leaf_ratio} continue
    set here [inst_centre [$driver getInst]]
    set root [[domain_root $net] getName]
    set moved 0
    foreach iterm [real_loads $net] {
        if {[[$iterm getMTerm] getSigType] ne "CLOCK"} continue
        set point [iterm_point $iterm]
        if {![across_macro $here $point]} continue
        set best ""
        foreach leaf [dict get $leaves_of $root] {
            if {$leaf eq $net || [loads_after $leaf] >= $skew_leaf_loads} continue
            set there [inst_centre [[driver_iterm $leaf] getInst]]
            set far [point_distance $point $there]
            if {$far > $skew_reach || [across_macro $point $there]} continue
            if {$best eq "" || $far < [lindex $best 0]} { set best [list $far $leaf] }
        }
        if {$best eq ""} {
            utl::warn FLW 184 [format "%s routed at %.2f of its box: %s lies across a macro and no leaf of its domain is within reach." \
                [$net getName] $ratio [iterm_name $iterm]]
            continue
        }
        lappend plan_leaf_moves [list $iterm [lindex $best 1]]
        dict incr planned_loads [[lindex $best 1] getName]
        set moved 1
        utl::info FLW 185 [format "%s routed at %.2f of its box: %s lies across a macro and goes to %s." \
            [$net getName] $ratio [iterm_name $iterm] [[lindex $best 1] getName]]
    }
    if {$moved || [box_hit [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
                                 [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]] $macro_boxes] ne ""} continue
    set sinks [lmap iterm [real_loads $net] {iterm_point $iterm}]
    set centre [list [median [lmap point $sinks {lindex $point 0}]] [median [lmap point $sinks {lindex $point 1}]]]

    # Registers far from the middle go to the nearest leaf of their domain
    # within reach whose registers lie within the targets, timed first.
    set kept {}
    foreach iterm [real_loads $net] {
        set point [iterm_point $iterm]
        if {$span > $skew_leaf_small || [[$iterm getMTerm] getSigType] ne "CLOCK"
            || [lsearch -exact $planned_sinks $iterm] >= 0 || ![dict exists $latencies $iterm]
            || [point_distance $point $centre] <= $skew_leaf_spread} {
            lappend kept $point
            continue
        }
        set candidates {}
        foreach leaf [dict get $leaves_of $root] {
            if {$leaf eq $net || [loads_after $leaf] >= $skew_leaf_loads} continue
            set span [net_span $leaf $latencies]
            if {![llength $span] || [lindex $span 0] < $skew_floor + 0.02 || [lindex $span 1] > $skew_latest} continue
            set there [inst_centre [[driver_iterm $leaf] getInst]]
            set far [point_distance $point $there]
            if {$far > $skew_reach || [across_macro $point $there]} continue
            lappend candidates [list $far $leaf [lindex $span 0]]
        }
        set chosen ""
        foreach candidate [lsort -real -index 0 $candidates] {
            lassign $candidate far leaf later
            if {[try_clock_delay -net $driver $iterm [expr {$later - [dict get $latencies $iterm]}]]} {
                set chosen $candidate
                break
            }
        }
        if {$chosen eq ""} {
            lappend kept $point
            continue
        }
        lassign $chosen far leaf later
        lappend plan_leaf_moves [list $iterm $leaf]
        lappend planned_sinks $iterm
        dict incr planned_loads [$leaf getName]
        utl::info FLW 190 [format "%s routed at %.2f of its box: %s lies %.0f um from the middle of its registers and goes to %s (%.0f um; setup %+.3f ns, hold %+.3f ns)." \
            [$net getName] $ratio [iterm_name $iterm] [point_distance $point $centre] [$leaf getName] $far $setup_now $hold_now]
    }
    if {[llength $kept] < [llength $sinks]} {
        set centre [list [median [lmap point $kept {lindex $point 0}]] [median [lmap point $kept {lindex $point 1}]]]
    }
    lappend plan_centres [list [$driver getInst] $centre]
    utl::info FLW 186 [format "%s routed at %.2f of its box: its buffer moves to the middle of its registers." \
        [$net getName] $ratio]
}
# The hold ends that the planned clock edits leave under the closure
# stage's target at the fast corner, as the what-if times them
set handle [open $report a]
puts $handle [format "Planned clock edits: setup %+.3f ns, hold %+.3f ns" $setup_now $hold_now]
close $handle
tee -file $report -append {report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -slack_max 0.02 -format end}
if {[info exists ::env(SKEW_DRY_RUN)]} { exit }

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

set edit [begin_routed_edit]

proc place_at {inst point} {
    $inst setLocation [expr {int([lindex $point 0])}] [expr {int([lindex $point 1])}]
    $inst setPlacementStatus PLACED
}

foreach entry $plan_branches {
    lassign $entry inst time net centre
    set input [$inst findITerm A]
    $input disconnect
    $input connect $net
    place_at $inst $centre
}

foreach entry $plan_bypass {
    lassign $entry clock_in feeder
    set feed [[$feeder findITerm A] getNet]
    set old [$clock_in getNet]
    $clock_in disconnect
    $clock_in connect $feed
    drop_idle_buffer $old
}

set index 0
foreach entry $plan_delays {
    lassign $entry clock_in cells
    for {set cell 0} {$cell < $cells} {incr cell} {
        set pin [get_pins [iterm_name $clock_in]]
        set cell_inst [sta::sta_to_db_inst [insert_buffer -buffer_cell $skew_delay_cell -load_pins $pin \
            -location [pin_location $clock_in] \
            -buffer_name skew_delay_$index -net_name skew_delay_net_$index]]
        [[$cell_inst findITerm X] getNet] setSigType CLOCK
        incr index
    }
}

foreach entry [concat $plan_moves $plan_leaf_moves] {
    lassign $entry iterm leaf
    set old [$iterm getNet]
    move_sink $iterm $leaf
    drop_idle_buffer $old
}

foreach entry $plan_feeds {
    lassign $entry drive net point
    set input [$drive findITerm A]
    $input disconnect
    $input connect $net
    place_at $drive $point
}

foreach entry $plan_diodes {
    lassign $entry iterm net
    $iterm disconnect
    $iterm connect $net
}

foreach entry $plan_centres {
    lassign $entry inst centre
    place_at $inst $centre
}

utl::info FLW 187 [format "%d branches moved, %d delay buffers bypassed, %d delay cells, %d registers to other leaves, %d feeds moved, %d diodes moved, %d leaf buffers centred." \
    [llength $plan_branches] [llength $plan_bypass] $index [llength [concat $plan_moves $plan_leaf_moves]] \
    [llength $plan_feeds] [llength $plan_diodes] [llength $plan_centres]]

# ----------------------------------------------------------------------------
# Route of the changed nets
# ----------------------------------------------------------------------------

# Moved cells are legalized with the rest locked; clock nets change here.
set rerouted [finish_routed_edit $edit skew 0 0]
utl::info FLW 188 "$rerouted changed nets routed again."
save_stage 5_skew
