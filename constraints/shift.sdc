# ============================================================================
# shift.sdc
# Scan shift mode of dcd_slice
# ============================================================================

# Test mode selects clk_scan at every domain's clock mux and bypasses the
# reset synchronizers.
set_case_analysis 1 [get_ports test_mode]
# Scan enable is high throughout shift.
set_case_analysis 1 [get_ports scan_en]

source constraints/common.sdc
source constraints/scan.sdc
