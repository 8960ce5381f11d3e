# ============================================================================
# check_clocks.tcl
# Insertion delay, skew, schedule error and hold-buffer share
# ============================================================================

source flow/common.tcl
source flow/clock.tcl

set verdict_width 18
source scripts/verdict.tcl

# Limits of the specification
set insertion_limit 2.7
set skew_limit      0.6
set schedule_limit  0.15
set hold_limit      8.0

# ----------------------------------------------------------------------------
# Routed block with its parasitics, and an optional damaged case
# ----------------------------------------------------------------------------

set database [expr {[info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : "$build/6_final.odb"}]
set parasitics [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : "$build/6_final_slow.spef"}]
foreach file [list $database $parasitics] {
    if {![file isfile $file]} {
        puts "FAIL missing            $file"
        puts "CLOCK CHECK FAIL"
        exit 1
    }
}

open_stage $database
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_spef -corner slow $parasitics
if {[info exists ::env(CLOCK_CASE)]} {
    puts "Case $::env(CLOCK_CASE)"
    source $::env(CLOCK_CASE)
}
sta::worst_slack_cmd max

# ----------------------------------------------------------------------------
# Insertion delay at every clk_core sink
# ----------------------------------------------------------------------------

set schedule [read_schedule flow/skew_schedule.csv]
set scheduled {}
foreach group $schedule {
    dict with group {
        if {$clock ne "clk_core"} continue
        foreach iterm [schedule_iterms $instances $pins] { dict set scheduled [iterm_name $iterm] $name }
    }
}

set registers [register_clock_pins clk_core]
set sinks $registers
foreach pin [dict keys $scheduled] { lappend sinks [sta::find_pin $pin] }

set worst 0.0
set worst_pin ""
set unclocked {}
foreach pin $sinks {
    set latency [pin_latency $pin clk_core]
    if {$latency eq ""} {
        lappend unclocked [get_full_name $pin]
        continue
    }
    if {$latency > $worst} {
        set worst $latency
        set worst_pin [get_full_name $pin]
    }
}
verdict insertion_delay [expr {$worst <= $insertion_limit && ![llength $unclocked] && [llength $registers]}] \
    [format "%d sinks, %d scheduled, %d unclocked, latest %.3f ns at %s, limit %.1f" \
        [llength $sinks] [dict size $scheduled] [llength $unclocked] $worst $worst_pin $insertion_limit]

# ----------------------------------------------------------------------------
# Skew among unscheduled registers
# ----------------------------------------------------------------------------

set latencies [lmap pin $registers {pin_latency $pin clk_core}]
set earliest [tcl::mathfunc::min {*}$latencies]
set latest   [tcl::mathfunc::max {*}$latencies]
verdict unscheduled_skew [expr {$latest - $earliest <= $skew_limit}] \
    [format "%d registers from %.3f to %.3f ns, skew %.3f, limit %.1f" \
        [llength $registers] $earliest $latest [expr {$latest - $earliest}] $skew_limit]

# ----------------------------------------------------------------------------
# Scheduled latency against the schedule
# ----------------------------------------------------------------------------

set worst_error 0.0
set worst_pin ""
set count 0
foreach group $schedule {
    dict with group {
        set target [expr {[mean_register_latency $clock] + $offset}]
        foreach iterm [schedule_iterms $instances $pins] {
            incr count
            set latency [pin_latency [sta_pin $iterm] $clock]
            set error [expr {$latency eq "" ? 99.0 : $latency - $target}]
            if {abs($error) >= abs($worst_error)} {
                set worst_error $error
                set worst_pin [iterm_name $iterm]
            }
        }
    }
}
verdict schedule_error [expr {abs($worst_error) <= $schedule_limit}] \
    [format "%d scheduled pins, worst error %+.3f ns at %s, limit %.2f" \
        $count $worst_error $worst_pin $schedule_limit]

# ----------------------------------------------------------------------------
# Hold buffers
# ----------------------------------------------------------------------------

# Hold repair names its cells hold*. Fill, tap and macros are no logic.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match sg13g2_fill* [$master getName]]} continue
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
    }
}
set share [expr {100.0 * $hold_area / $cell_area}]
verdict hold_share [expr {$share < $hold_limit && $cell_area > 0}] \
    [format "%d hold cells, %.0f of %.0f um2, %.2f%%, limit %.0f%%" \
        $hold_count $hold_area $cell_area $share $hold_limit]

puts "CLOCK CHECK [expr {$failures ? "FAIL" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
