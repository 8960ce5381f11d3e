# ============================================================================
# diodes.tcl
# Diodes at the gates that the strict antenna check fails
# ============================================================================

# The router's antenna repair judges a net as the kit's deck does, with
# any diffusion on the net protecting every layer. The stage streams the
# block out after the skew stage, runs the strict check on it
# (scripts/check_antennas.py), and gives every input of each failing cell
# a diode beside the cell, then routes the changed nets. It reads 5_skew and writes 5_diodes; with no
# failing gate it changes nothing.

source flow/common.tcl
source flow/eco_procs.tcl

open_stage $build/5_skew.odb
dont_use_cells
unset_dont_use [get_lib_cells $antenna_cell]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Strict check of the block
# ----------------------------------------------------------------------------

set check $build/diodes_check
file delete -force $check
file mkdir $check
write_def $check/6_final.def
if {[catch {exec klayout -b -r flow/gds.py -rd build=$check >& $check/gds.log} message]} {
    utl::error FLW 150 "GDS of the block failed: $message"
}

# Exit status 1 is a list of failing gates; any other failure stops the stage.
set status 0
if {[catch {exec python3 scripts/check_antennas.py $check/6_final.gds dcd_slice $check/antennas $threads \
                 > $check/antennas.log 2>@1}]} {
    lassign $::errorCode kind pid status
    if {$kind ne "CHILDSTATUS" || $status != 1} {
        utl::error FLW 151 "Strict antenna check did not run: see $check/antennas.log."
    }
}

set places {}
set handle [open $check/antennas.log]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^FAIL (\S+) gate at (\S+) (\S+) um} $line -> rule x y]} {
        lappend places [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    }
}
close $handle
if {$status == 1 && ![llength $places]} {
    utl::error FLW 152 "Strict antenna check failed with no gate listed: see $check/antennas.log."
}
utl::info FLW 153 "[expr {[llength $places] / 2}] gates over the ratio on the block."

# ----------------------------------------------------------------------------
# Failing cells
# ----------------------------------------------------------------------------

set cells {}
set macro_gates 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match sg13g2_fill* [$master getName]] || [$master getName] eq $antenna_cell} continue
    set box [$inst getBBox]
    foreach {x y} $places {
        if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} continue
        if {[$master isBlock]} {
            incr macro_gates
        } elseif {$inst ni $cells} {
            lappend cells $inst
        }
    }
}
if {$macro_gates} {
    utl::warn FLW 154 "$macro_gates failing gates lie inside macros; their pins carry diodes from the route stage."
}

set before [net_signatures]
set placed [cell_places]

remove_fillers
route_layers
global_route -start_incremental

# One diode for each input net of a failing cell, next to the cell; the
# legalizer then finds it a free site.
set diode_master [[ord::get_db] findMaster $antenna_cell]
set count 0
set made  0
foreach inst $cells {
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL"} continue
        if {[$net getSigType] ne "SIGNAL"} {
            utl::warn FLW 157 "[$inst getName] fails on [$net getName], a [$net getSigType] net, which keeps its wiring."
            continue
        }
        set name [fresh_name diode_strict count]
        incr made
        set diode [odb::dbInst_create $block $diode_master $name]
        foreach pin [$diode getITerms] {
            if {[$pin isInputSignal]} { $pin connect $net }
        }
        $diode setLocation [$box xMax] [$box yMin]
        $diode setPlacementStatus PLACED
        utl::info FLW 155 "$name on [$net getName] at [$inst getName]."
    }
}

# Cells that exist now keep their place; only the new diodes move.
with_unchanged_locked $placed detailed_placement
check_placement -verbose -report_file_name $build/diodes_legal.rpt
filler_placement $fill_cells
global_connect

# ----------------------------------------------------------------------------
# Route of the changed nets
# ----------------------------------------------------------------------------

set rerouted [unroute_changed_nets $before]
utl::info FLW 156 "[llength $cells] cells, $made diodes, $rerouted changed nets to route again."

global_route -end_incremental -congestion_report_file $build/diodes_congestion.rpt
detailed_route -output_drc $build/diodes_drc.rpt -droute_end_iter $route_end_iteration -verbose 1

repair_routed_antennas diodes

global_connect
save_stage 5_diodes
