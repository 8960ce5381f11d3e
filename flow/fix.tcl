# ============================================================================
# fix.tcl
# Last fixes on the routed block: the misses that the patch stage's own
# reroute left, with only the changed nets routed again
# ============================================================================

# Reads 5_patch and its extraction (5_patch_CORNER.spef), writes 5_fix.
#
# The patch stage repairs on the extraction of the ECO round and then routes
# every clock net again, which moves the capture clocks and lengthens some
# nets; in run 010 that left 5 setup endpoints at -0.045 ns and one SRAM
# address pin over its slew limit. Here those are repaired on the patch
# stage's own extraction by sizing, pin swaps and cloning, and hold by delay
# cells on data nets. No clock net is touched, so the clock arrivals that
# the repair read stay as they are. New buffers on the setup paths are left
# out: the resizer builds them from global routes, which an extracted block
# does not match (RSZ-0074).

source flow/common.tcl
source flow/clock.tcl
source flow/eco_procs.tcl

open_stage $build/5_patch.odb
set_parasitics_model
dont_use_cells
set block [ord::get_db_block]

# Port budgets take their reference registers from the propagated clock
# arrival, so the extraction is read ahead of the constraints as well.
foreach {corner scale} $rc_scale {
    read_spef -corner $corner $build/5_patch_$corner.spef
}
read_constraints 1
foreach {corner scale} $rc_scale {
    read_spef -corner $corner $build/5_patch_$corner.spef
}

# Setup margin: the resized cells' nets are routed again and their
# neighbours' wires may move a little. Hold margin: the flow's extraction
# and sign-off's agreed to the ps on run 010 (+0.028 ns fast corner).
set fix_setup_margin 0.08
set fix_hold_margin  0.03

set report $build/fix_timing.rpt
tee -file $report {report_timing_summary "patched block, extracted"}
tee -file $report -append {report_check_types -max_slew -max_capacitance -max_fanout -violators}

# ----------------------------------------------------------------------------
# State before the fixes
# ----------------------------------------------------------------------------

set before [net_signatures]
set placed {}
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set clock_wires {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} { dict set clock_wires [$net getName] [net_signature $net] }
}

# ----------------------------------------------------------------------------
# Repairs
# ----------------------------------------------------------------------------

remove_fillers

# The global router follows the edits from here on, so that it routes the
# changed nets alone at the end. Without it the resizer's first resize on
# this routed database crashed in the router's change callback.
set_routing_layers -signal [join $route_signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# The clock nets' drivers and sinks keep their masters, so that no clock
# net changes.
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

proc size_overloaded_drivers {} {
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
            if {![regexp {_[0-9]+$} $equiv_name] || [get_property $equiv dont_use]
                || [get_property $equiv area] <= $area} continue
            lappend choices [list [get_property $equiv area] $equiv_name]
        }
        set choices [lsort -unique $choices]
        set net [get_nets -of_objects [get_pins -of_objects [get_cells $name] -filter "direction == output"]]
        foreach choice [lsort -real -index 0 $choices] {
            $inst swapMaster [[ord::get_db] findMaster [lindex $choice 1]]
            if {![violating_on $net]} break
        }
        incr sized
        utl::info FLW 102 "$name sized to [[$inst getMaster] getName]."
    }
    return $sized
}

# Slew and capacitance by sizing the drivers, then setup on the failing
# paths (sizing, pin swaps, cloning and buffers at the gates; the held
# registers keep their masters and take no buffer at their pins), then
# hold with delay cells, the registers free again: a hold buffer joins a
# data net only.
size_overloaded_drivers
repair_timing -setup -setup_margin $fix_setup_margin -skip_buffering -skip_buffer_removal
foreach inst [lsort -unique $held] { $inst setDoNotTouch 0 }
repair_timing -hold -hold_margin $fix_hold_margin -max_buffer_percent $hold_buffer_percent

tee -file $report -append {report_timing_summary "repaired, before routing"}
tee -file $report -append {report_check_types -max_slew -max_capacitance -violators}
if {[info exists ::env(FIX_DRY_RUN)]} { exit }

# No clock net may change here: the repair read their arrivals as routed.
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set name [$net getName]
    if {![dict exists $clock_wires $name] || [dict get $clock_wires $name] ne [net_signature $net]} {
        utl::error FLW 100 "Clock net $name changed in the fix stage."
    }
}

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
filler_placement $fill_cells
global_connect

# ----------------------------------------------------------------------------
# Route of the changed nets
# ----------------------------------------------------------------------------

set rerouted [unroute_changed_nets $before]
set clock_rerouted 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getWire] eq "NULL" && [dict exists $clock_wires [$net getName]]} {
        incr clock_rerouted
    }
}
utl::info FLW 101 "$rerouted changed nets to route again, $clock_rerouted of them clock nets."

global_route -end_incremental -congestion_report_file $build/fix_congestion.rpt
detailed_route -output_drc $build/fix_drc.rpt -droute_end_iter $route_end_iteration -verbose 1

repair_routed_antennas fix

global_connect
save_stage 5_fix
