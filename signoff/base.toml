design = "design.json"

[files]
synth = "build/synth/bsync.v"
def = "build/flow/results/ihp-sg13g2/bsync/base/6_final.def"
gds = "build/flow/results/ihp-sg13g2/bsync/base/6_final.gds"

# POWER
# The ten north-edge TopMetal1 pins, at their centres on the 30 um feed straps

[power]
sources.VDD = [["TopMetal1", 213.98, 1412.5], ["TopMetal1", 659.90, 1412.5], ["TopMetal1", 1105.82, 1412.5], ["TopMetal1", 1551.74, 1412.5], ["TopMetal1", 1997.66, 1412.5]]
sources.VSS = [["TopMetal1", 251.14, 1412.5], ["TopMetal1", 697.06, 1412.5], ["TopMetal1", 1142.98, 1412.5], ["TopMetal1", 1588.90, 1412.5], ["TopMetal1", 2034.82, 1412.5]]

# VIEWS
# The abstract and the functional timing models handed to the chip, renewed from each release's
# layout (make views-copy).

[[rebuilt]]
committed = "views/bsync.lef"
built = "build/views/bsync.lef"

[[rebuilt]]
committed = "views/bsync_slow.lib"
built = "build/views/bsync_func_slow.lib"

[[rebuilt]]
committed = "views/bsync_fast.lib"
built = "build/views/bsync_func_fast.lib"

# GOALS OF RELEASE 3.0
# The 135 MHz grade at the workload, window, corner and parasitics of release 2.0. Release 2.0's
# 70.53 mW (run release-4) scaled to the clock is 81.1 mW, and the rest covers the repair.

[[goal]]
figure = "power_mw"
max = 85.0

[[goal]]
figure = "setup_slack_ns"
min = 0.10

[[goal]]
figure = "hold_slack_ns"
min = 0.10
