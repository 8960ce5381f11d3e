# ============================================================================
# pdn.tcl
# Supply grid of cells and SRAMs
# ============================================================================

source flow/common.tcl

open_stage $build/2_floorplan.odb

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Cell rows and block pins
# ----------------------------------------------------------------------------

# Metal1 rails on the rows, TopMetal1 straps up the block as its supply
# pins. TopMetal2 is left to the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_tm1_width \
    -pitch $strap_tm1_pitch -offset $strap_tm1_offset -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

# Metal5 straps across each SRAM reach its Metal4 supply pins (VDD,
# VDDARRAY and VSS) and rise to the TopMetal1 straps.
define_pdn_grid -name sram -macro -cells $sram_masters -halo {0 0 0 0} \
    -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $strap_m5_width \
    -pitch $strap_m5_pitch -offset $strap_m5_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# ----------------------------------------------------------------------------
# Checks and checkpoint
# ----------------------------------------------------------------------------

tee -file $build/pdn_check.rpt {check_power_grid -net VDD}
tee -file $build/pdn_check.rpt -append {check_power_grid -net VSS}

save_stage 3_pdn
