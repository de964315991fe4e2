# ============================================================================
# rld_func.sdc    Functional mode constraints of rld_top
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 9.2477 [get_ports clk]
create_clock -name ring_clk -period 50.0   [get_ports ring_clk]

set_clock_uncertainty -setup 0.28 [get_clocks core_clk]
set_clock_uncertainty -setup 1.0  [get_clocks ring_clk]
set_clock_uncertainty -hold  0.05 [get_clocks {core_clk ring_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Functional mode holds the scan enable low, which leaves every scan flop on
# its functional input.
set_case_analysis 0 [get_ports scan_en]

# Functional mode holds test mode low, so the reset synchronizers drive the
# resets and every clock gate follows its own enable.
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.015 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# West edge: antenna samples and pass-through output
# ----------------------------------------------------------------------------
set core_outside [at_mean_arrival core_clk]

set antenna_inputs [get_ports {ant_data[*] ant_strobe}]
set_input_delay {*}$core_outside -max 3.3 $antenna_inputs
set_input_delay {*}$core_outside -min 0.0 $antenna_inputs

set pass_outputs [get_ports {txbus_out_data[*] txbus_out_valid}]
set_output_delay {*}$core_outside -max 4.6 $pass_outputs
set_output_delay {*}$core_outside -min 0.0 $pass_outputs

# ----------------------------------------------------------------------------
# East edge: pass-through input and soft symbols
# ----------------------------------------------------------------------------
set pass_inputs [get_ports {txbus_in_data[*] txbus_in_valid}]
set_input_delay {*}$core_outside -max 4.6 $pass_inputs
set_input_delay {*}$core_outside -min 0.0 $pass_inputs

set soft_outputs [get_ports {soft_data[*] soft_user[*] soft_interlace[*] soft_last soft_valid}]
set_output_delay {*}$core_outside -max 3.7 $soft_outputs
set_output_delay {*}$core_outside -min 0.0 $soft_outputs

set soft_inputs [get_ports soft_ready]
set_input_delay {*}$core_outside -max 3.7 $soft_inputs
set_input_delay {*}$core_outside -min 0.0 $soft_inputs

# ----------------------------------------------------------------------------
# North edge: MAC processor port
# ----------------------------------------------------------------------------
set mac_inputs [get_ports {mac_res_ready mac_cmd_data[*] mac_cmd_valid}]
set_input_delay {*}$core_outside -max 4.2 $mac_inputs
set_input_delay {*}$core_outside -min 0.0 $mac_inputs

set mac_outputs [get_ports {mac_res_data[*] mac_res_valid mac_cmd_ready}]
set_output_delay {*}$core_outside -max 4.2 $mac_outputs
set_output_delay {*}$core_outside -min 0.0 $mac_outputs

# ----------------------------------------------------------------------------
# South edge: register ring
# ----------------------------------------------------------------------------
set ring_outside [at_mean_arrival ring_clk]

set ring_inputs [get_ports {ring_in_data[*] ring_in_valid}]
set_input_delay {*}$ring_outside -max 20.0 $ring_inputs
set_input_delay {*}$ring_outside -min 0.0  $ring_inputs

set ring_outputs [get_ports {ring_out_data[*] ring_out_valid}]
set_output_delay {*}$ring_outside -max 20.0 $ring_outputs
set_output_delay {*}$ring_outside -min 0.0  $ring_outputs

# ----------------------------------------------------------------------------
# South edge: scan chains
# ----------------------------------------------------------------------------
# The chain ports also switch in functional mode, where no budget is given for
# them. They take the pass-through budget so that every endpoint stays timed.
set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$core_outside -max 4.6 $core_scan_inputs
set_input_delay  {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max 4.6 $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs

set ring_scan_inputs  [get_ports {scan_in[7]}]
set ring_scan_outputs [get_ports {scan_out[7]}]
set_input_delay  {*}$ring_outside -max 4.6 $ring_scan_inputs
set_input_delay  {*}$ring_outside -min 0.0 $ring_scan_inputs
set_output_delay {*}$ring_outside -max 4.6 $ring_scan_outputs
set_output_delay {*}$ring_outside -min 0.0 $ring_scan_outputs

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
set_input_delay {*}$core_outside 0.0 [get_ports rst_n]
set_input_delay {*}$ring_outside 0.0 [get_ports ring_rst_n]

# Each reset pin enters only the first stage of its reset synchronizer. The
# pin is bounded to one core period from the port so that the synchronizer
# sees it on a known edge, and it has no hold check.
set_max_delay 9.2477 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ----------------------------------------------------------------------------
# Ring node to registers crossing
# ----------------------------------------------------------------------------
# Request and acknowledge cross through two-flop synchronizers, and address,
# data and read data are held stable while the request is high. Every path
# between the two clocks is bounded to one core period without clock latency,
# which keeps the held words ahead of the synchronized request, and has no
# hold check.
set_max_delay 9.2477 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay 9.2477 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
