# ============================================================================
# flow.sdc
# Implementation constraints covering both modes
# ============================================================================

source constraints/common.sdc
source constraints/functional.sdc
source constraints/scan.sdc

# ----------------------------------------------------------------------------
# Mode selection
# ----------------------------------------------------------------------------

# clk_scan and the functional clocks never run together: test_mode selects
# one or the other at all three clock muxes at once. The functional clocks
# stay in one group so that their crossings keep the bounds above.
set_clock_groups -physically_exclusive -group {clk_core clk_smp clk_ctl} -group clk_scan

# test_mode is static. It is set before the clocks start, and each sign-off
# mode holds it by case analysis.
set_false_path -from [get_ports test_mode]
