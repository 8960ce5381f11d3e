# ============================================================================
# common.sdc
# Environment and asynchronous inputs shared by every mode
# ============================================================================

# ----------------------------------------------------------------------------
# Drivers, loads and limits
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

set reset_ports [get_ports {rst_core_n rst_smp_n rst_ctl_n}]

# The resets are asynchronous. They reach each domain's reset synchronizer,
# and every register through its bypass in test mode. Bounded, no hold.
set_max_delay 8.0 -ignore_clock_latency -from $reset_ports
# An asynchronous input has no hold relation to any clock.
set_false_path -hold -from $reset_ports

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Budgets count from the mean register clock arrival.
source /opt/signoff/sdc.tcl
