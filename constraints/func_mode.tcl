# CLOCKS
create_clock -name core_clk -period 7.40 [get_ports core_clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
create_clock -name test_clk -period 50.0 [get_ports test_clk]
source constraints/clocks.tcl

# MODE
# In functional mode both clock muxes pass their own clock and the reset synchronizers are in use.
set_case_analysis 0 [get_ports test_mode]
# Scan flops and clock gates take their functional data and enables.
set_case_analysis 0 [get_ports scan_en]
# The MBIST enable register is low outside memory test, so the macros follow their functional pins.
set_case_analysis 0 [get_pins {u_mbist.bist_en_q*/Q}]

# PORTS
set ring_port_clock ring_clk
source constraints/ports.tcl

# CROSSINGS
# The register ring reaches the core only through synchronized request and acknowledge, so the path is bounded by one core period.
set_max_delay 7.40 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# The core answers the ring only through the synchronized acknowledge and held read data.
set_max_delay 7.40 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# TAP requests reach the MBIST controller through synchronizers.
set_max_delay 7.40 -ignore_clock_latency -from [get_clocks test_clk] -to [get_clocks core_clk]
# MBIST status reaches the TAP through synchronizers.
set_max_delay 7.40 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks test_clk]
# Ring and TAP registers meet only where a scan chain passes from the ring tree to the TAP reset synchronizer through a lockup latch.
set_max_delay 7.40 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks test_clk]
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
