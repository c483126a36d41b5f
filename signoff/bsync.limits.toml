kind = "block"
kit = "ihp-sg13g2"
cells = 62000                      # twice the planned 31,000, a ceiling on the synthesised size

[limits]
ir_drop_pct = 1.44                 # 21.6 mV at 1.25 times workload power is 17.28 mV at workload power, of the 1.2 V typical supply

[routing]
top_layer = "TopMetal1"            # TopMetal2 is the chip's grid
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 7.40                # a crossing or asynchronous input is bounded by one core-clock period

# CLOCKS

[[timing.clock]]
name = ["core_clk"]                # the 135 MHz speed grade (7.40 ns), which also serves the 117.5 MHz parts
modes = ["func", "capture", "mbist"]
period_ns = 7.40
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func", "capture", "mbist"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["test_clk"]
modes = ["func", "shift", "capture", "mbist"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["*"]
period_ns = 7.40
uncertainty_ns = [0.05, 0.25]

# PORTS

[[timing.port]]
name = ["s_axis_*"]                # adjacent decimator
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

[[timing.port]]
name = ["m_axis_*"]                # decoder across the die
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]

[[timing.port]]
name = ["ring_*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]

[[timing.port]]
name = ["*"]                       # every port while shifting, on the 50 ns test clock
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["tap_*"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

# GOALS

[[goal]]
figure = "bench_cycles_per_symbol" # 16.9 Msym/s at 135.1 MHz and two samples a symbol
max = 8.0

[[goal]]
figure = "bench_burst_interval_cycles"  # one full capture at the peak rate, so no search may lag
max = 16384

[[goal]]
figure = "die_area_um2"            # the outline frozen with the RTL: 2,248.32 x 1,417.50 um, from 53% starting utilization at 1.6:1
max = 3187000
