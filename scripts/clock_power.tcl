# ============================================================================
# clock_power.tcl
# Power of the clock network by clock and tree level, and of the registers
# gated and ungated, at the typical corner with the workload's activity
# ============================================================================
#
# openroad -exit scripts/clock_power.tcl, with
#   CP_ODB      database to read
#   CP_SPEF     typical-corner extraction; without it, placement parasitics
#   CP_ACTIVITY the workload's pin activities on the final netlist, as the
#               sign-off run's power analysis writes them (activity/activity.tcl)
#   CP_LENGTHS  routed length of each clock net (scripts/clock_nets.py with
#               CLOCK_NETS_LENGTHS); without it, the half perimeter of the pins
#   CP_OUT      report file
# Levels: the clock multiplexer; the trunk above the clock gates; the
# balancing buffers (a buffer that drives one buffer only, in the ungated
# trunk); the clock gates; the buffers below a gate above its leaves; the
# leaf buffers, ungated and gated, which drive register clock pins; the
# schedule's macro buffers. Each row gives the cells, their masters, area,
# the wire of the nets they drive (routed length where CP_LENGTHS gives it, else
# the half perimeter of the pins), and power split into the cells' internal
# power and the switching of their nets, wire and pin capacitance apart.
# A missing input or an unreadable activity stops the script with an error.

source flow/common.tcl
source flow/clock.tcl

foreach key {CP_ODB CP_OUT} {
    if {![info exists ::env($key)] || $::env($key) eq ""} { utl::error FLW 400 "$key is not set." }
}
set with_activity [expr {[info exists ::env(CP_ACTIVITY)] && $::env(CP_ACTIVITY) ne ""}]
foreach key [expr {$with_activity ? {CP_ODB CP_ACTIVITY} : {CP_ODB}}] {
    if {![file readable $::env($key)]} { utl::error FLW 401 "$::env($key) cannot be read." }
}

# Typical corner alone, as sign-off's power analysis
lassign $corner_typ name cell_suffix sram_suffix
define_corners $name
foreach lib [timing_libs $cell_suffix $sram_suffix] { read_liberty -corner $name $lib }
read_db $::env(CP_ODB)
read_constraints 1
set_propagated_clock [all_clocks]
set routed [expr {[info exists ::env(CP_SPEF)] && $::env(CP_SPEF) ne ""}]
if {$routed} {
    read_spef $::env(CP_SPEF)
} else {
    set_parasitics_model
    estimate_parasitics -placement
}
# Without the activities (a trial before the workload has run on a final
# netlist), every clock net toggles at its clock's rate, gated or not, and
# data pins take the default activity: good for comparing trees, not for
# the block's figures.
set annotated 0
if {$with_activity} {
    namespace eval ::so {}
    source $::env(CP_ACTIVITY)
    set annotated [array size ::so::activity]
    if {$annotated == 0} { utl::error FLW 402 "$::env(CP_ACTIVITY) holds no activity." }
}

set scene [sta::cmd_scene]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set supply 1.2

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------

# Clock of a domain root net: the clock multiplexer above it
proc root_clock {net} {
    set seen 0
    while {$seen < 64} {
        incr seen
        set driver [driver_iterm $net]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match *mux* $master]} {
            foreach clock {clk_core clk_smp clk_ctl} {
                if {$inst eq [clock_mux $clock]} { return $clock }
            }
            return ""
        }
        set net [[tree_input $inst] getNet]
        if {$net eq "NULL"} { return "" }
    }
    return ""
}

# Routed lengths of the clock nets, as scripts/clock_nets.py writes them
set routed_lengths {}
if {[info exists ::env(CP_LENGTHS)] && $::env(CP_LENGTHS) ne ""} {
    set handle [open $::env(CP_LENGTHS)]
    foreach line [split [read $handle] "\n"] {
        set fields [split $line " "]
        if {[llength $fields] == 2} { dict set routed_lengths {*}$fields }
    }
    close $handle
    if {![dict size $routed_lengths]} { utl::error FLW 403 "$::env(CP_LENGTHS) holds no length." }
}

proc net_length {net} {
    global dbu routed_lengths
    if {[dict exists $routed_lengths [$net getName]]} { return [dict get $routed_lengths [$net getName]] }
    if {[dict size $routed_lengths]} { utl::error FLW 404 "No routed length for [$net getName]." }
    set points {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend points [list [$box xCenter] [$box yCenter]]
    }
    if {[llength $points] < 2} { return 0.0 }
    lassign [points_box $points] x0 y0 x1 y1
    return [expr {(($x1 - $x0) + ($y1 - $y0)) / double($dbu)}]
}

proc clock_level {inst} {
    set master [[$inst getMaster] getName]
    if {[string match *mux* $master]} { return mux }
    if {[is_clock_gate $inst]} { return gate }
    set out [[tree_output $inst] getNet]
    set root [domain_root [[tree_input $inst] getNet]]
    set root_driver [driver_iterm $root]
    set gated [expr {$root_driver ne "NULL" && [is_clock_gate [$root_driver getInst]]}]
    if {[string match schedule_* [$inst getName]]} { return schedule }
    if {[clock_leaf $out]} { return [expr {$gated ? "leaf_gated" : "leaf_ungated"}] }
    if {$gated} { return below_gate }
    set loads [lmap iterm [$out getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] == 1 && [is_tree_buffer [[lindex $loads 0] getInst]]} { return balance }
    return trunk
}

# Clock cells: drivers of clock nets that are buffers, delay cells, clock
# gates or the clock multiplexers
set cells {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![is_tree_buffer $inst] && ![is_clock_gate $inst] && ![string match u_clk_mux_* [$inst getName]]} continue
    set out [expr {[string match *mux* $master] ? [$inst findITerm X] : [tree_output $inst]}]
    if {$out eq "NULL"} continue
    if {[$out getNet] eq "NULL"} {
        # The builder's dummy loads: a buffer on a clock net that drives nothing
        set in [tree_input $inst]
        if {$in eq "NULL" || [$in getNet] eq "NULL" || [[$in getNet] getSigType] ne "CLOCK"} continue
        set clock [root_clock [$in getNet]]
        if {$clock ne ""} { lappend cells [list $inst $clock dummy] }
        continue
    }
    if {[[$out getNet] getSigType] ne "CLOCK"} continue
    set clock [root_clock [$out getNet]]
    if {$clock eq ""} continue
    lappend cells [list $inst $clock [clock_level $inst]]
}

# ----------------------------------------------------------------------------
# Power by level
# ----------------------------------------------------------------------------

set rows {}
foreach cell $cells {
    lassign $cell inst clock level
    set key [list $clock $level]
    set sta_inst [sta::find_instance [$inst getName]]
    lassign [sta::instance_power $sta_inst $scene] internal switching leakage total
    set net [[expr {[string match *mux* [[$inst getMaster] getName]] ? [$inst findITerm X] : [tree_output $inst]}] getNet]
    set share 0.0
    set length 0.0
    if {$net ne "NULL"} {
        set sta_net [sta::find_net [$net getName]]
        set wire_cap [$sta_net wire_capacitance $scene max]
        set pin_cap  [$sta_net pin_capacitance $scene max]
        set share [expr {($wire_cap + $pin_cap) > 0 ? $wire_cap / ($wire_cap + $pin_cap) : 0.0}]
        set length [net_length $net]
    }
    set master [[$inst getMaster] getName]
    set area [expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / double($dbu * $dbu)}]
    foreach {field value} [list count 1 area $area wire $length internal $internal \
            switch_wire [expr {$switching * $share}] switch_pin [expr {$switching * (1 - $share)}] \
            leakage $leakage total $total] {
        dict set rows $key $field [expr {([dict exists $rows $key $field] ? [dict get $rows $key $field] : 0) + $value}]
    }
    dict set rows $key masters $master [expr {([dict exists $rows $key masters $master] ? [dict get $rows $key masters $master] : 0) + 1}]
}

# Registers by the gating of their clock
set registers {}
foreach pin [all_registers -clock_pins] {
    set sta_inst [$pin instance]
    set cell [get_name [$sta_inst cell]]
    if {[string match RM_* $cell] || [string match *lgcp* $cell]} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set root [domain_root [$iterm getNet]]
    set driver [driver_iterm $root]
    set kind [expr {$driver ne "NULL" && [is_clock_gate [$driver getInst]] ? "gated" : "ungated"}]
    lassign [sta::instance_power $sta_inst $scene] internal switching leakage total
    foreach {field value} [list count 1 internal $internal switching $switching leakage $leakage total $total] {
        dict set registers $kind $field [expr {([dict exists $registers $kind $field] ? [dict get $registers $kind $field] : 0) + $value}]
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set mw 1e3
set handle [open $::env(CP_OUT) w]
puts $handle [expr {$with_activity ? "# Clock network power at the typical corner, workload activity ($annotated pins and ports)"
    : "# Clock network power at the typical corner, no workload activity: clocks at their rate, gated or not; data at the default activity"}]
puts $handle "# database $::env(CP_ODB); parasitics [expr {$routed ? "extracted ($::env(CP_SPEF))" : "placement estimate"}]"
puts $handle "# wire: [expr {[dict size $routed_lengths] ? "routed length" : "half perimeter of the pins"}] of the nets that the cells drive"
puts $handle [format "%-9s %-13s %6s %10s %9s %8s %8s %8s %8s %8s  %s" \
    clock level cells area_um2 wire_um int_mw swW_mw swP_mw leak_mw tot_mw masters]
set sum [dict create count 0 area 0 wire 0 internal 0 switch_wire 0 switch_pin 0 leakage 0 total 0]
foreach clock {clk_core clk_smp clk_ctl} {
    foreach level {mux trunk balance gate below_gate leaf_ungated leaf_gated schedule dummy} {
        set key [list $clock $level]
        if {![dict exists $rows $key]} continue
        set row [dict get $rows $key]
        set masters [join [lmap {master count} [lsort -stride 2 -index 0 [dict get $row masters]] {
            set name [string map {sg13g2_ ""} $master]; format "%s:%d" $name $count}] " "]
        puts $handle [format "%-9s %-13s %6d %10.0f %9.0f %8.3f %8.3f %8.3f %8.4f %8.3f  %s" $clock $level \
            [dict get $row count] [dict get $row area] [dict get $row wire] \
            [expr {[dict get $row internal] * $mw}] [expr {[dict get $row switch_wire] * $mw}] \
            [expr {[dict get $row switch_pin] * $mw}] [expr {[dict get $row leakage] * $mw}] \
            [expr {[dict get $row total] * $mw}] $masters]
        foreach field {count area wire internal switch_wire switch_pin leakage total} {
            dict set sum $field [expr {[dict get $sum $field] + [dict get $row $field]}]
        }
    }
}
puts $handle [format "%-9s %-13s %6d %10.0f %9.0f %8.3f %8.3f %8.3f %8.4f %8.3f" all clock_network \
    [dict get $sum count] [dict get $sum area] [dict get $sum wire] \
    [expr {[dict get $sum internal] * $mw}] [expr {[dict get $sum switch_wire] * $mw}] \
    [expr {[dict get $sum switch_pin] * $mw}] [expr {[dict get $sum leakage] * $mw}] [expr {[dict get $sum total] * $mw}]]
puts $handle ""
puts $handle [format "%-9s %6s %8s %8s %8s %8s" registers cells int_mw sw_mw leak_mw tot_mw]
foreach kind {ungated gated} {
    if {![dict exists $registers $kind]} continue
    set row [dict get $registers $kind]
    puts $handle [format "%-9s %6d %8.3f %8.3f %8.4f %8.3f" $kind [dict get $row count] \
        [expr {[dict get $row internal] * $mw}] [expr {[dict get $row switching] * $mw}] \
        [expr {[dict get $row leakage] * $mw}] [expr {[dict get $row total] * $mw}]]
}
puts $handle ""
tee -quiet -variable design {report_power}
puts $handle $design
close $handle
puts [exec cat $::env(CP_OUT)]
