# ENVIRONMENT
source constraints/environment.tcl

# CLOCKS
create_clock -name core_clk -period 7.40 [get_ports core_clk]
create_clock -name test_clk -period 50.0 [get_ports test_clk]
source constraints/clocks.tcl

# MODE
# Launch and capture pulses arrive on core_clk, and the ring tree runs on test_clk because the free-running ring clock has no fixed phase to them.
set_case_analysis 1 [get_ports test_mode]
# scan_en falls before the launch pulse and stays low through capture.
set_case_analysis 0 [get_ports scan_en]

# PORTS
set ring_port_clock test_clk
source constraints/ports.tcl

# CROSSINGS
# The ring registers reach the core only through synchronized request and acknowledge, as in functional mode.
set_max_delay 7.40 -ignore_clock_latency -from [get_clocks test_clk] -to [get_clocks core_clk]
# The core reaches the ring registers and the TAP only through synchronizers.
set_max_delay 7.40 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks test_clk]
# Hold is not checked across asynchronous clocks, whose edges have no fixed phase.
set_false_path -hold -from [get_clocks test_clk] -to [get_clocks core_clk]
# Hold is not checked across asynchronous clocks, whose edges have no fixed phase.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks test_clk]
