# ----------------------------------------------------------------------------
# ports.sdc
# Port budgets by interface, from the mean clock arrival
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]
set tck_outside  [at_mean_arrival tck]

set tck_period  [get_property [get_clocks tck] period]
set scan_period [get_property [get_clocks core_clk] period]

# ============================================================================
# core_clk
# ============================================================================

# Sample streams
set sample_inputs [get_ports {dsa_* dsb_* us_*}]
set_input_delay  {*}$core_outside -min 0.0 $sample_inputs
set_input_delay  {*}$core_outside -max 3.0 $sample_inputs

# Delay profile stream
set_input_delay  {*}$core_outside -min 0.0 [get_ports prof_tready]
set_input_delay  {*}$core_outside -max 4.2 [get_ports prof_tready]
set profile_outputs [get_ports {prof_tdata* prof_tvalid prof_tlast}]
set_output_delay {*}$core_outside -min 0.0 $profile_outputs
set_output_delay {*}$core_outside -max 4.2 $profile_outputs

# Scan ports
# Scan ports count against core_clk, which holds most of the scan flops.
# The tester clocks the other domains from the same edge in the test modes.
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay  {*}$core_outside -min 0.0 $scan_inputs
set_input_delay  {*}$core_outside -max [expr {0.4 * $scan_period}] $scan_inputs
set_output_delay {*}$core_outside -min 0.0 [get_ports scan_out*]
set_output_delay {*}$core_outside -max [expr {0.4 * $scan_period}] [get_ports scan_out*]

# ============================================================================
# ring_clk
# ============================================================================

# Register ring
set ring_inputs [get_ports ring_in_*]
set_input_delay  {*}$ring_outside -min 0.0  $ring_inputs
set_input_delay  {*}$ring_outside -max 14.0 $ring_inputs
set ring_outputs [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0.0  $ring_outputs
set_output_delay {*}$ring_outside -max 14.0 $ring_outputs

# ============================================================================
# tck
# ============================================================================

# TAP inputs
set tap_inputs [get_ports {tms tdi}]
set_input_delay  {*}$tck_outside -min 0.0 $tap_inputs
set_input_delay  {*}$tck_outside -max [expr {0.4 * $tck_period}] $tap_inputs

# TAP outputs
# TDO and its enable leave on the falling edge of TCK and are captured on
# the next rising edge, so half a period less the budget remains inside.
set tap_outputs [get_ports {tdo tdo_en}]
set_output_delay {*}$tck_outside -min 0.0 $tap_outputs
set_output_delay {*}$tck_outside -max [expr {0.4 * $tck_period}] $tap_outputs
