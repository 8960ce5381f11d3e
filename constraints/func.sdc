# ============================================================================
# func.sdc
# Functional mode of dcd_slice
# ============================================================================

# test_mode low selects the functional clock at every domain's clock mux
# and the synchronized resets.
set_case_analysis 0 [get_ports test_mode]
# scan_en low keeps the scan flops and clock gates on their functional
# inputs.
set_case_analysis 0 [get_ports scan_en]

source constraints/common.sdc
source constraints/functional.sdc

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# scan_in reaches only the scan data pins, which scan_en low deselects, so
# it is static in this mode.
set_case_analysis 0 [get_ports scan_in[*]]

# Each scan_out follows the last register of its chain: chains 0 to 5 are
# in clk_core, 6 in clk_smp and 7 in clk_ctl. Nothing strobes them in this
# mode, and 40% of the domain's period is left outside.
set scan_core [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]

set_output_delay {*}$core_outside -max 3.3 $scan_core
set_output_delay {*}$core_outside -min 0.0 $scan_core
set_output_delay {*}$smp_outside  -max 4.0 [get_ports scan_out[6]]
set_output_delay {*}$smp_outside  -min 0.0 [get_ports scan_out[6]]
set_output_delay {*}$ctl_outside  -max 8.0 [get_ports scan_out[7]]
set_output_delay {*}$ctl_outside  -min 0.0 [get_ports scan_out[7]]
