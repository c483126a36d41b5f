# CLOCKS
create_clock -name test_clk -period 50.0 [get_ports test_clk]
source constraints/clocks.tcl

# MODE
# Both clock muxes select test_clk and the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports test_mode]
# Every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# PORTS
source /opt/signoff/sdc.tcl
set test_outside [at_mean_arrival test_clk]
set_input_delay {*}$test_outside -max 20.0 [all_inputs -no_clocks]
set_input_delay {*}$test_outside -min 0.0 [all_inputs -no_clocks]
set_output_delay {*}$test_outside -max 20.0 [all_outputs]
set_output_delay {*}$test_outside -min 0.0 [all_outputs]
