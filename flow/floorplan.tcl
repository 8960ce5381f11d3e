# ============================================================================
# floorplan.tcl
# Outline, macro rows, keep-outs and block pins
# ============================================================================

source flow/common.tcl
source flow/scan.tcl

read_kit
read_verilog $build/1_synth.v
link_design $design
dont_use_cells

# ----------------------------------------------------------------------------
# Netlist clean-up and scan flops
# ----------------------------------------------------------------------------

# ABC leaves a buffer on most of its outputs. Placement repairs load and
# slew afterwards, so every one of them goes.
remove_buffers
replace_scan_flops

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set cell_area  0.0
set macro_area 0.0
set macros     {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Core of the starting utilization of the frozen netlist, 3:2, on the site
# and row grid. Later netlists keep that outline, the locked outline goal.
foreach lib [[ord::get_db] getLibs] {
    set found [$lib findSite $site]
    if {$found ne "NULL"} { set core_site $found }
}
set site_width  [expr {[$core_site getWidth] / double($dbu)}]
set row_height  [expr {[$core_site getHeight] / double($dbu)}]
set core_area   [expr {($frozen_cell_area + $macro_area) / $utilization}]
set core_width  [expr {ceil(sqrt($core_area * $aspect) / $site_width) * $site_width}]
set core_height [expr {ceil($core_width / $aspect / $row_height) * $row_height}]
set core_left   [expr {ceil($core_margin / $site_width) * $site_width}]
set core_bottom [expr {ceil($core_margin / $row_height) * $row_height}]
set die_width   [expr {$core_width + 2 * $core_left}]
set die_height  [expr {$core_height + 2 * $core_bottom}]

utl::info FLW 10 [format "Cells %.0f um2, macros %.0f um2, core %.2f x %.2f um." \
    $cell_area $macro_area $core_width $core_height]

initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom \
                     [expr {$core_left + $core_width}] [expr {$core_bottom + $core_height}]]

# Tracks on the cells' grid, 0.48 um across and 0.42 um up
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Macros by master, in instance name order: window lane 0 before lane 1,
# FIFO channel 0 before channel 1, delay table before Doppler table.
proc macros_of {master} {
    set found {}
    foreach inst $::macros {
        if {[[$inst getMaster] getName] eq $master} { lappend found $inst }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc size_of {inst} {
    set master [$inst getMaster]
    return [list [expr {[$master getWidth] / double($::dbu)}] [expr {[$master getHeight] / double($::dbu)}]]
}

# Lower-left corner in core coordinates, snapped inwards to the site and
# row grid. Aligning the pins to the tracks can push a macro by up to a
# site, so one pushed over the core's edge steps back a site.
proc put_macro {inst x y orientation} {
    set x [expr {$::core_left + floor($x / $::site_width) * $::site_width}]
    set y [expr {$::core_bottom + floor($y / $::row_height) * $::row_height}]
    set limit [expr {[[$::block getCoreArea] xMax] / double($::dbu)}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    if {[[$inst getBBox] xMax] / double($::dbu) > $limit} {
        $inst setPlacementStatus NONE
        place_macro -macro_name [$inst getName] -location [list [expr {$x - $::site_width}] $y] \
            -orientation $orientation
    }
    $inst setPlacementStatus FIRM
}

set windows [macros_of $sram_window]
set fifos   [macros_of $sram_fifo]
set plans   [macros_of $sram_plan]
set tables  [macros_of $sram_table]
if {[llength $windows] != 2 || [llength $fifos] != 2 || [llength $plans] != 1 || [llength $tables] != 2} {
    utl::error FLW 11 "Floorplan is laid out for 2 windows, 2 FIFOs, 1 slot plan and 2 tables."
}
set table_delay   [lindex $tables 0]
set table_doppler [lindex $tables 1]
foreach inst $tables {
    if {[string match -nocase *doppler* [$inst getName]]} { set table_doppler $inst }
    if {[string match -nocase *delay* [$inst getName]]}   { set table_delay $inst }
}

# North row, pins facing south: slot plan, window 0, window 1, spread evenly
set north [concat $plans $windows]
set north_width 0.0
foreach inst $north { set north_width [expr {$north_width + [lindex [size_of $inst] 0]}] }
set north_gap [expr {($core_width - $north_width) / ([llength $north] - 1)}]
if {$north_gap < 2 * $halo_side} {
    utl::error FLW 12 [format "North row does not fit: %.1f um of macros in %.1f um." $north_width $core_width]
}
set x 0.0
set north_floor {}
foreach inst $north {
    lassign [size_of $inst] width height
    put_macro $inst $x [expr {$core_height - $height}] R0
    lappend north_floor [list $x [expr {$x + $width}] [expr {$core_height - $height}]]
    set x [expr {$x + $width + $north_gap}]
}

# South row, pins facing north: the two tables at the ends, pin gap between
lassign [size_of $table_delay] table_width table_height
set south_gap [expr {$core_width - 2 * $table_width}]
if {$south_gap < $min_pin_gap} {
    utl::error FLW 13 [format "South row does not fit: %.1f um left for pins, %.1f needed." $south_gap $min_pin_gap]
}
put_macro $table_delay   0.0                          0.0 MX
put_macro $table_doppler [expr {$core_width - $table_width}] 0.0 MX

# West column, FIFO 0 pins down and FIFO 1 pins up, facing each other.
# The three gaps between the rows and the FIFOs are equal.
lassign [size_of [lindex $fifos 0]] fifo_width fifo_height
set ceiling $core_height
foreach span $north_floor {
    lassign $span left right bottom
    if {$left < $fifo_width} { set ceiling [expr {min($ceiling, $bottom)}] }
}
set west_gap [expr {($ceiling - $table_height - 2 * $fifo_height) / 3.0}]
if {$west_gap < 2 * $halo_pin} {
    utl::error FLW 14 [format "West column does not fit: gaps of %.1f um, %.1f needed." $west_gap [expr {2 * $halo_pin}]]
}
set fifo_upper [expr {$ceiling - $west_gap - $fifo_height}]
set fifo_lower [expr {$table_height + $west_gap}]
put_macro [lindex $fifos 0] 0.0 $fifo_upper R0
put_macro [lindex $fifos 1] 0.0 $fifo_lower MX

# ----------------------------------------------------------------------------
# Rows, halos and channel mouths
# ----------------------------------------------------------------------------

cut_rows -halo_width_x $halo_side -halo_width_y $halo_side

# Hard keep-out around each macro, wider on its pin edge
set core_box [$block getCoreArea]
foreach inst $macros {
    set box [$inst getBBox]
    set left   [expr {[$box xMin] / double($dbu) - $halo_side}]
    set right  [expr {[$box xMax] / double($dbu) + $halo_side}]
    set bottom [expr {[$box yMin] / double($dbu) - ([$inst getOrient] eq "R0" ? $halo_pin : $halo_side)}]
    set top    [expr {[$box yMax] / double($dbu) + ([$inst getOrient] eq "MX" ? $halo_pin : $halo_side)}]
    set left   [expr {max($left,   [$core_box xMin] / double($dbu))}]
    set right  [expr {min($right,  [$core_box xMax] / double($dbu))}]
    set bottom [expr {max($bottom, [$core_box yMin] / double($dbu))}]
    set top    [expr {min($top,    [$core_box yMax] / double($dbu))}]
    create_blockage -region [list $left $bottom $right $top]
}

# Channels between the north macros, and their mouths, get soft blockages
# so that global placement leaves them to buffers and routing.
for {set index 0} {$index < [llength $north_floor] - 1} {incr index} {
    lassign [lindex $north_floor $index] left_x0 left_x1 left_bottom
    lassign [lindex $north_floor [expr {$index + 1}]] right_x0 right_x1 right_bottom
    set bottom [expr {min($left_bottom, $right_bottom) - $halo_pin - $mouth_depth}]
    create_blockage -soft -region [list \
        [expr {$core_left + $left_x1}] [expr {$core_bottom + $bottom}] \
        [expr {$core_left + $right_x0}] [expr {$core_bottom + $core_height}]]
}

# ----------------------------------------------------------------------------
# Block pins
# ----------------------------------------------------------------------------

proc port_names {patterns} {
    return [lmap port [get_ports $patterns] {get_full_name $port}]
}

# West: samples enter between the FIFOs, where the ingress logic sits
set west_low  [expr {$core_bottom + $fifo_lower + $fifo_height + $halo_pin}]
set west_high [expr {$core_bottom + $fifo_upper - $halo_pin}]
set_io_pin_constraint -pin_names [port_names $pin_west_ports] -region left:$west_low-$west_high

# East: decoder stream between the rows
set east_low  [expr {$core_bottom + $table_height + $halo_pin}]
set east_high [expr {$core_bottom + $core_height - [lindex [size_of [lindex $windows end]] 1] - $halo_pin}]
set_io_pin_constraint -pin_names [port_names $pin_east_ports] -region right:$east_low-$east_high

# South: control, clocks, resets and test in the gap between the tables,
# with clk_core at the centre of the edge
set south_low  [expr {$core_left + $table_width + $halo_side}]
set south_high [expr {$core_left + $core_width - $table_width - $halo_side}]
set centre     [expr {round($die_width / 2.0 / 0.48) * 0.48}]
place_pin -pin_name clk_core -layer $pin_layer_ns -location [list $centre 0] -pin_size {0.3 1.0} \
    -force_to_die_boundary
foreach bpin [[$block findBTerm clk_core] getBPins] { $bpin setPlacementStatus FIRM }
set_io_pin_constraint -pin_names [port_names [lsearch -all -inline -not $pin_south_ports clk_core]] \
    -region bottom:$south_low-$south_high

# The pin placer does not see the fixed clk_core pin as taken: keep its
# neighbours 2 um clear of it on each side, which leaves more than the
# Metal4 spacing between their wires and the clock trunk.
set clk_clear 2.0
place_pins -hor_layers $pin_layer_ew -ver_layers $pin_layer_ns -min_distance 2 \
    -corner_avoidance 0 \
    -exclude bottom:[expr {$centre - $clk_clear}]-[expr {$centre + $clk_clear}]

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------

set utilization_now [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
utl::info FLW 15 [format "Utilization %.1f%% of %.0f um2." [expr {100 * $utilization_now}] \
    [expr {$core_width * $core_height}]]

save_stage 2_floorplan
write_verilog $build/2_floorplan.v
