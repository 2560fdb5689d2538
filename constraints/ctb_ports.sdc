# ==============================================================================
# ctb_ports.sdc  -  port budgets, resets and the clock crossing
# ==============================================================================
# Sourced by each mode file after its clocks and case analysis. The mode file
# sets core_period, cu_budget and bin_budget.

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk ring_clk}]
set_load 4 [all_outputs]

# ------------------------------------------------------------------------------
# Port budgets, against the mean clock arrival at the registers
# ------------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]
set test_budget  [expr {$core_period / 2}]
set ring_budget  [expr {$ring_period / 2}]

set cu_inputs   [get_ports {cu_valid[*] cu_data[*]}]
set cu_outputs  [get_ports {cu_ready[*]}]
set bin_inputs  [get_ports {bin_ready[*]}]
set bin_outputs [get_ports {bin_valid[*] bin_count[*] bin_value[*] bin_bypass[*] bin_ctx[*]}]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] ring_out_ready scan_in[16]}]
set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_data[*] scan_out[16]}]

set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_scan_in  scan_in[$chain]
    lappend core_scan_out scan_out[$chain]
}
set test_inputs  [get_ports [concat scan_en test_mode $core_scan_in]]
set test_outputs [get_ports $core_scan_out]

set_input_delay  {*}$core_outside -max $cu_budget   $cu_inputs
set_input_delay  {*}$core_outside -min 0            $cu_inputs
set_output_delay {*}$core_outside -max $cu_budget   $cu_outputs
set_output_delay {*}$core_outside -min 0            $cu_outputs

set_input_delay  {*}$core_outside -max $bin_budget  $bin_inputs
set_input_delay  {*}$core_outside -min 0            $bin_inputs
set_output_delay {*}$core_outside -max $bin_budget  $bin_outputs
set_output_delay {*}$core_outside -min 0            $bin_outputs

set_input_delay  {*}$core_outside -max $test_budget $test_inputs
set_input_delay  {*}$core_outside -min 0            $test_inputs
set_output_delay {*}$core_outside -max $test_budget $test_outputs
set_output_delay {*}$core_outside -min 0            $test_outputs

set_input_delay  {*}$ring_outside -max $ring_budget $ring_inputs
set_input_delay  {*}$ring_outside -min 0            $ring_inputs
set_output_delay {*}$ring_outside -max $ring_budget $ring_outputs
set_output_delay {*}$ring_outside -min 0            $ring_outputs

# ------------------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------------------
# Each reset is asserted asynchronously and released through its synchronizer,
# so the port is bounded at one period of the clock that it releases.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# The synchronizer takes care of the release, so no hold check applies.
set_false_path -hold -from [get_ports rst_n]
# Bounded at one ring period, as for rst_n.
set_max_delay $ring_period -ignore_clock_latency -from [get_ports ring_rst_n]
# Released through the ring synchronizer, as for rst_n.
set_false_path -hold -from [get_ports ring_rst_n]

# ------------------------------------------------------------------------------
# Core and ring crossing
# ------------------------------------------------------------------------------
# Configuration and status cross under a four-phase handshake with held data.
# Each direction is bounded at 1176 ps, the 850 MHz core period, in every mode
# and grade. Held data is sampled at least two cycles of the receiving clock
# after it is launched, so any bound under two core periods serves.
set crossing_bound 1176
# Ring to core: held configuration and the acknowledge into its synchronizer.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Ring to core: data is held until the acknowledge, so hold is not checked.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# Core to ring: held status and the request into its synchronizer.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Core to ring: data is held until the request is answered, so hold is not checked.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
