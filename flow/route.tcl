# ============================================================================
# route.tcl
# Global route, antennas, fill and detailed route
# ============================================================================

source flow/common.tcl
source flow/clock.tcl

open_stage $build/4_cts.odb
read_constraints 1
set_parasitics_model
dont_use_cells
unset_dont_use [get_lib_cells $antenna_cell]

# ----------------------------------------------------------------------------
# Macro ties and diodes
# ----------------------------------------------------------------------------

source flow/eco_procs.tcl

# An SRAM pin's own wiring takes up to 41% of the kit's antenna ratio, and
# check_antennas does not see it, so every macro input gets a diode in its
# pin halo, and every gate that a macro output drives gets one beside it. The ties are grouped at their pins first, so that a diode
# stays on the net of its pin.
mark_tie_nets 0
regroup_macro_ties 4 60.0

set block        [ord::get_db_block]
set dbu          [$block getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster $antenna_cell]
set diode_width  [$diode_master getWidth]
set row_height   [$diode_master getHeight]

# The macros' hard keep-outs have served placement. The diodes take the
# halo rows nearest the pins, and the rows within the side halo of a macro
# stay cut.
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} { odb::dbBlockage_destroy $blockage }
}

# Free sites: the rows' spans at each height, less the diodes already placed
set row_spans {}
set core_x 1e12
set core_y 1e12
set row_orients {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
    dict set row_orients [$box yMin] [$row getOrient]
    set core_x [expr {min($core_x, [$box xMin])}]
    set core_y [expr {min($core_y, [$box yMin])}]
    set site_width [[$row getSite] getWidth]
}
set taken {}

# A slot in a row, within BAND where one is given
proc slot_free {x y band} {
    global row_spans taken diode_width row_height
    if {![dict exists $row_spans $y]} { return 0 }
    set inside 0
    foreach span [dict get $row_spans $y] {
        if {$x >= [lindex $span 0] && $x + $diode_width <= [lindex $span 1]} { set inside 1 }
    }
    if {!$inside} { return 0 }
    if {[llength $band]} {
        lassign $band x_min y_min x_max y_max
        if {$x < $x_min || $x + $diode_width > $x_max || $y < $y_min || $y + $row_height > $y_max} { return 0 }
    }
    if {[dict exists $taken $y]} {
        foreach used [dict get $taken $y] {
            if {$x < $used + $diode_width && $x + $diode_width > $used} { return 0 }
        }
    }
    return 1
}

# The diode goes to the first free slot of CANDIDATES (x y pairs) and stays
# there while the legalizer moves the cells around it. With none free, the
# legalizer places it near the first. A diode in a pin halo stays FIRM.
set diode_count 0
set diodes_moved 0
proc place_diode {net candidates {band {}}} {
    global block diode_master diode_count diodes_moved taken row_orients
    set name [fresh_name diode_macro diode_count]
    set diode [odb::dbInst_create $block $diode_master $name]
    foreach iterm [$diode getITerms] {
        if {[$iterm isInputSignal]} { $iterm connect $net }
    }
    set status PLACED
    lassign $candidates x y
    foreach {slot_x slot_y} $candidates {
        if {[slot_free $slot_x $slot_y $band]} {
            lassign [list $slot_x $slot_y FIRM] x y status
            dict lappend taken $y $x
            break
        }
    }
    if {$status eq "PLACED"} { incr diodes_moved }

    # A FIRM cell keeps the orientation it is given, so it takes its row's,
    # which puts its supply pins on the rails of their own nets.
    if {[dict exists $row_orients $y]} { $diode setOrient [dict get $row_orients $y] }
    $diode setLocation $x $y
    $diode setPlacementStatus $status
    return $diode
}

proc snap_x {x} {
    global core_x site_width
    return [expr {$core_x + round(double($x - $core_x) / $site_width) * $site_width}]
}

# A macro pin's diode stands in its pin halo, in the rows nearest the pin
# that the row cut leaves, under the pin where a slot is free, else up to
# 12 diode widths along the edge. There it takes no site from the logic
# and joins the pin's first wire on Metal2. A driven gate's diode stands
# beside the gate, on the side of its pin, in its own row or the next.
set macro_inputs 0
set driven_gates 0
set gate_diodes  {}
set halo   [expr {round($halo_pin * $dbu)}]
set margin [expr {round($halo_side * $dbu)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        lassign [$iterm getAvgXY] found pin_x pin_y
        if {!$found} { utl::error FLW 56 "Macro pin [$inst getName]/[[$iterm getMTerm] getName] has no shape." }
        if {[$iterm isInputSignal]} {
            if {abs($pin_y - [$box yMax]) < abs($pin_y - [$box yMin])} {
                set rows_from [expr {int(ceil(double([$box yMax] + $margin - $core_y) / $row_height))}]
                set step 1
                set band [list [$box xMin] [expr {[$box yMax] + $margin}] [$box xMax] [expr {[$box yMax] + $halo}]]
            } else {
                set rows_from [expr {int(floor(double([$box yMin] - $margin - $row_height - $core_y) / $row_height))}]
                set step -1
                set band [list [$box xMin] [expr {[$box yMin] - $halo}] [$box xMax] [expr {[$box yMin] - $margin}]]
            }
            set x [snap_x [expr {$pin_x - $diode_width / 2}]]
            set candidates {}
            foreach shift {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8 9 -9 10 -10 11 -11 12 -12} {
                foreach depth {0 1 2 3 4 5 6} {
                    lappend candidates [expr {$x + $shift * $diode_width}] \
                        [expr {$core_y + ($rows_from + $step * $depth) * $row_height}]
                }
            }
            place_diode $net $candidates $band
            incr macro_inputs
        } elseif {[$iterm isOutputSignal]} {
            foreach sink [$net getITerms] {
                set gate [$sink getInst]
                if {![$sink isInputSignal] || [[$gate getMaster] isBlock]} continue
                set gate_box [$gate getBBox]
                lassign [$sink getAvgXY] found gate_x gate_y
                set slots {}
                foreach shift {0 1 2 3 4 5 6 7} {
                    foreach row {0 1 -1} {
                        set y [expr {[$gate_box yMin] + $row * $row_height}]
                        foreach x [list [expr {[$gate_box xMax] + $shift * $diode_width}] \
                                       [expr {[$gate_box xMin] - ($shift + 1) * $diode_width}]] {
                            set distance [expr {abs($x + $diode_width / 2 - $gate_x) + abs($y + $row_height / 2 - $gate_y)}]
                            lappend slots [list $distance $x $y]
                        }
                    }
                }
                lappend gate_diodes [place_diode $net [concat {*}[lmap slot [lsort -real -index 0 $slots] {lrange $slot 1 2}]]]
                incr driven_gates
            }
        }
    }
}
utl::info FLW 57 [format "Diodes at %d macro inputs and %d gates driven by macros, %d left to the legalizer." \
    $macro_inputs $driven_gates $diodes_moved]
mark_tie_nets 1
detailed_placement
foreach diode $gate_diodes { $diode setPlacementStatus PLACED }
check_placement -verbose -report_file_name $build/route_diodes_legal.rpt

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Metal1 carries the cell pins and rails, so signals start on Metal2.
# Lower capacity on Metal2 and Metal3 spreads the demand upwards, which
# keeps the detailed router out of the crowded lower layers.
route_layers

# A route with overflow stops the stage before detailed routing. Its
# database is kept for the congestion picture.
pin_access
if {[catch {global_route -congestion_iterations 50 -verbose \
        -congestion_report_file $build/route_congestion.rpt} message]} {
    save_stage 5_1_grt_overflow
    utl::error FLW 50 "Global route left overflow: $message"
}
save_stage 5_1_grt

# Timing on global-route parasitics, for the record only. Setup and hold
# are repaired on the extracted block in the ECO stage: setup reads
# pessimistic here, and hold repair with the incremental router took
# minutes for each buffer on this block.
estimate_parasitics -global_routing
tee -file $build/route_timing.rpt {report_timing_summary "global route"}

# ----------------------------------------------------------------------------
# Antennas and fill
# ----------------------------------------------------------------------------

mark_tie_nets 0
repair_antennas $antenna_cell -iterations 5 -ratio_margin 20
mark_tie_nets 1
detailed_placement
check_placement -verbose -report_file_name $build/route_legal.rpt

# Plain fill only: the kit's decap cells break Metal1 spacing (M1.b).
filler_placement $fill_cells
global_connect
save_stage 5_2_fill

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route \
    -output_drc $build/route_drc.rpt \
    -droute_end_iter $route_end_iteration \
    -verbose 1

repair_routed_antennas route

global_connect
save_stage 5_route
