# ENVIRONMENT
source constraints/environment.tcl

# CLOCKS
create_clock -name core_clk -period 7.40 [get_ports core_clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
create_clock -name test_clk -period 50.0 [get_ports test_clk]
source constraints/clocks.tcl

# PORTS
set ring_port_clock ring_clk
source constraints/ports.tcl

# TEST CONTROLS
# test_mode, scan_en and the scan inputs stay free here so that shift paths are repaired too. They are launched from test_clk with no external delay, which bounds them by the crossings below on the core and ring trees.
set test_inputs [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay {*}$tap_outside -max 0.0 $test_inputs
set_input_delay {*}$tap_outside -min 0.0 $test_inputs

# RING PORTS
# The ring ports reach test_clk registers only through the ring clock mux in test modes, which the shift and capture constraints time.
set_false_path -from [get_ports {ring_in_data[*] ring_in_valid}] -to [get_clocks test_clk]
# The ring ports reach test_clk registers only through the ring clock mux in test modes, which the shift and capture constraints time.
set_false_path -from [get_clocks test_clk] -to [get_ports {ring_out_data[*] ring_out_valid}]

# CROSSINGS
# The register ring reaches the core only through synchronized request and acknowledge, so the path is bounded by one core period.
set_max_delay 7.40 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# The core answers the ring only through the synchronized acknowledge and held read data.
set_max_delay 7.40 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# TAP requests reach the MBIST controller through synchronizers, and test_clk reaches the core tree only through the clock mux.
set_max_delay 7.40 -ignore_clock_latency -from [get_clocks test_clk] -to [get_clocks core_clk]
# MBIST status reaches the TAP through synchronizers, and test_clk reaches the core tree only through the clock mux.
set_max_delay 7.40 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks test_clk]
# test_clk reaches the ring tree only through the clock mux, so ring and test registers meet only there.
set_max_delay 7.40 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks test_clk]
# test_clk reaches the ring tree only through the clock mux, so ring and test registers meet only there.
set_max_delay 7.40 -ignore_clock_latency -from [get_clocks test_clk] -to [get_clocks ring_clk]
# Hold is not checked across asynchronous clocks, whose edges have no fixed phase.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Hold is not checked across asynchronous clocks, whose edges have no fixed phase.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Hold is not checked across asynchronous clocks, whose edges have no fixed phase.
set_false_path -hold -from [get_clocks test_clk] -to [get_clocks core_clk]
# Hold is not checked across asynchronous clocks, whose edges have no fixed phase.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks test_clk]
# Hold is not checked across asynchronous clocks, whose edges have no fixed phase.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks test_clk]
# Hold is not checked across asynchronous clocks, whose edges have no fixed phase.
set_false_path -hold -from [get_clocks test_clk] -to [get_clocks ring_clk]
