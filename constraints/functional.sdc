# ============================================================================
# functional.sdc
# Functional clocks, port budgets and domain crossings
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk_core -period  8.333 [get_ports clk_core]
create_clock -name clk_smp  -period 10.000 [get_ports clk_smp]
create_clock -name clk_ctl  -period 20.000 [get_ports clk_ctl]

set_clock_uncertainty -setup 0.25 [get_clocks {clk_core clk_smp clk_ctl}]
set_clock_uncertainty -hold  0.05 [get_clocks {clk_core clk_smp clk_ctl}]

# ----------------------------------------------------------------------------
# Samples, west edge, clk_smp
# ----------------------------------------------------------------------------

set smp_outside [at_mean_arrival clk_smp]
set smp_inputs  [get_ports {smp_valid smp_frame smp_data[*]}]

set_input_delay {*}$smp_outside -max 4.0 $smp_inputs
set_input_delay {*}$smp_outside -min 0.0 $smp_inputs

# ----------------------------------------------------------------------------
# Decoder stream, east edge, clk_core
# ----------------------------------------------------------------------------

set core_outside [at_mean_arrival clk_core]
set dec_inputs  [get_ports dec_ready]
set dec_outputs [get_ports {dec_valid dec_data[*] dec_first dec_last dec_error dec_term[*]}]

set_input_delay  {*}$core_outside -max 3.8 $dec_inputs
set_input_delay  {*}$core_outside -min 0.0 $dec_inputs
set_output_delay {*}$core_outside -max 3.8 $dec_outputs
set_output_delay {*}$core_outside -min 0.0 $dec_outputs

# ----------------------------------------------------------------------------
# Control stream, south edge, clk_ctl
# ----------------------------------------------------------------------------

set ctl_outside [at_mean_arrival clk_ctl]
set ctl_inputs  [get_ports {ctl_in_valid ctl_in_data[*] ctl_in_first ctl_in_last ctl_out_ready}]
set ctl_outputs [get_ports {ctl_in_ready ctl_out_valid ctl_out_data[*] ctl_out_first ctl_out_last}]

set_input_delay  {*}$ctl_outside -max 9.0 $ctl_inputs
set_input_delay  {*}$ctl_outside -min 0.0 $ctl_inputs
set_output_delay {*}$ctl_outside -max 9.0 $ctl_outputs
set_output_delay {*}$ctl_outside -min 0.0 $ctl_outputs

# ----------------------------------------------------------------------------
# Domain crossings
# ----------------------------------------------------------------------------

# Gray pointers and flush handshakes from the sample side to the core cross
# through two-flop synchronizers. Bounded so that a pointer's bits skew by
# less than one core period, and not checked for hold.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_smp] -to [get_clocks clk_core]
# Hold is meaningless between unrelated clocks.
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks clk_core]

# Read pointers and configuration words from the core to the sample side.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_smp]
# Hold is meaningless between unrelated clocks.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_smp]

# Control words from the control side cross through small flop FIFOs.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_ctl] -to [get_clocks clk_core]
# Hold is meaningless between unrelated clocks.
set_false_path -hold -from [get_clocks clk_ctl] -to [get_clocks clk_core]

# Report words and read pointers from the core to the control side.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ctl]
# Hold is meaningless between unrelated clocks.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ctl]
