source /opt/signoff/sdc.tcl

# SAMPLE INPUT
set core_outside [at_mean_arrival core_clk]
set sample_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$core_outside -max 3.4 $sample_inputs
set_input_delay {*}$core_outside -min 0.0 $sample_inputs
set_output_delay {*}$core_outside -max 3.4 [get_ports s_axis_tready]
set_output_delay {*}$core_outside -min 0.0 [get_ports s_axis_tready]

# OUTPUT
set decision_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser}]
set_output_delay {*}$core_outside -max 4.3 $decision_outputs
set_output_delay {*}$core_outside -min 0.0 $decision_outputs
set_input_delay {*}$core_outside -max 4.3 [get_ports m_axis_tready]
set_input_delay {*}$core_outside -min 0.0 [get_ports m_axis_tready]

# RING
set ring_outside [at_mean_arrival $ring_port_clock]
set ring_inputs [get_ports {ring_in_data[*] ring_in_valid}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_valid}]
set_input_delay {*}$ring_outside -max 18.0 $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
set_output_delay {*}$ring_outside -max 18.0 $ring_outputs
set_output_delay {*}$ring_outside -min 0.0 $ring_outputs

# TEST ACCESS PORT
set tap_outside [at_mean_arrival test_clk]
set_input_delay {*}$tap_outside -max 20.0 [get_ports {tap_tms tap_tdi}]
set_input_delay {*}$tap_outside -min 0.0 [get_ports {tap_tms tap_tdi}]
set_output_delay {*}$tap_outside -max 20.0 [get_ports tap_tdo]
set_output_delay {*}$tap_outside -min 0.0 [get_ports tap_tdo]

# RESETS
# Each reset asserts asynchronously and is released through a reset synchronizer, so it is bounded by one core period instead of a port budget.
set_max_delay 7.40 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n tap_trst_n}]
# No clock launches the resets, so there is no hold check from them.
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n tap_trst_n}]

# SCAN
# Scan data is sampled only while shifting, so outside shift mode the scan inputs are bounded by one core period instead of a budget.
set_max_delay 7.40 -ignore_clock_latency -from [get_ports {scan_in[*]}]
# No clock launches the scan inputs outside shift mode, so there is no hold check from them.
set_false_path -hold -from [get_ports {scan_in[*]}]
# The tester reads the scan outputs only while shifting, so outside shift mode they are bounded by one core period instead of a budget.
set_max_delay 7.40 -ignore_clock_latency -to [get_ports {scan_out[*]}]
