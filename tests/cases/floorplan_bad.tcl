# ============================================================================
# floorplan_bad.tcl
# Placed block with a flipped table, north pin, halo cell
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Doppler table turned to R0: its pins face the south edge
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_512x64_c2_bm_bist"} continue
    if {[string match -nocase *doppler* [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setPlacementStatus FIRM
    }
}

# A decoder pin moved to the north edge
set die [$block getDieArea]
place_pin -pin_name dec_valid -layer Metal4 \
    -location [list [expr {[$die xCenter] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
    -pin_size {0.3 1.0}

# A register moved into the slot plan's pin halo
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_512x32_c2_bm_bist"} continue
    set box [$inst getBBox]
    set target [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box yMin] - 10 * $dbu}]]
}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdfrbpq_1 [[$inst getMaster] getName]]} {
        $inst setLocation {*}$target
        break
    }
}
