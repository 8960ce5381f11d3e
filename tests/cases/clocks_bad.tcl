# ============================================================================
# clocks_bad.tcl
# Routed block with a late register, misplaced macro clock
# ============================================================================

set block [ord::get_db_block]

# One register behind four delay cells: late, and skewed from the rest
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set register [sta::sta_to_db_pin [lindex [register_clock_pins clk_core] 0]]
set net [$register getNet]
for {set step 0} {$step < 4} {incr step} {
    set cell [odb::dbInst_create $block $master "late_clock_$step"]
    $cell setLocation {*}[[$register getInst] getLocation]
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $block "late_clock_$step"]
    [$cell findITerm X] connect $net
}
$register disconnect
$register connect $net

# The slot plan's clock moved to the root of the tree, far from its offset
set plan [lindex [schedule_iterms u_slot_seq.u_port.u_plan_mem.u_mem A_CLK] 0]
$plan disconnect
$plan connect [root_net clk_core]

# Hold cells of a tenth of the standard-cell area
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set dbu [$block getDbUnitsPerMicron]
set area 0.0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        set area [expr {$area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / double($dbu * $dbu)}]
    }
}
set each [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
for {set index 0} {$index < int(0.1 * $area / $each)} {incr index} {
    odb::dbInst_create $block $master "hold_case_$index"
}
