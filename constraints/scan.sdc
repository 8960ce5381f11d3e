# ============================================================================
# scan.sdc
# Shift clock and port budgets on the tester
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk_scan -period 40.000 [get_ports clk_scan]

set_clock_uncertainty -setup 0.25 [get_clocks clk_scan]
set_clock_uncertainty -hold  0.05 [get_clocks clk_scan]

# ----------------------------------------------------------------------------
# Ports on the tester, clk_scan
# ----------------------------------------------------------------------------

# The tester and board take 16 ns (40% of the shift period) on each side of
# every port, scan and functional alike.
set scan_outside  [at_mean_arrival clk_scan]
set scan_inputs   [get_ports {scan_en scan_in[*]}]
set scan_outputs  [get_ports scan_out[*]]
set other_inputs  [get_ports {smp_valid smp_frame smp_data[*] dec_ready
                              ctl_in_valid ctl_in_data[*] ctl_in_first ctl_in_last ctl_out_ready}]
set other_outputs [get_ports {dec_valid dec_data[*] dec_first dec_last dec_error dec_term[*]
                              ctl_in_ready ctl_out_valid ctl_out_data[*] ctl_out_first ctl_out_last}]

set_input_delay  {*}$scan_outside -max 16.0 $scan_inputs
set_input_delay  {*}$scan_outside -min  0.0 $scan_inputs
set_output_delay {*}$scan_outside -max 16.0 $scan_outputs
set_output_delay {*}$scan_outside -min  0.0 $scan_outputs

set_input_delay  {*}$scan_outside -max 16.0 -add_delay $other_inputs
set_input_delay  {*}$scan_outside -min  0.0 -add_delay $other_inputs
set_output_delay {*}$scan_outside -max 16.0 -add_delay $other_outputs
set_output_delay {*}$scan_outside -min  0.0 -add_delay $other_outputs
