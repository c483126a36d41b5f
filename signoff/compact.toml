design = "design.json"

[files]
synth = "build/synth/bsync.v"
def = "build/compact/flow/results/ihp-sg13g2/bsync/compact/6_final.def"
gds = "build/compact/flow/results/ihp-sg13g2/bsync/compact/6_final.gds"

# POWER
# The ten north-edge TopMetal1 pins of the compact outline, at their centres on the 30 um feed straps

[power]
sources.VDD = [["TopMetal1", 191.98, 1261.3], ["TopMetal1", 589.90, 1261.3], ["TopMetal1", 987.82, 1261.3], ["TopMetal1", 1385.74, 1261.3], ["TopMetal1", 1783.66, 1261.3]]
sources.VSS = [["TopMetal1", 225.14, 1261.3], ["TopMetal1", 623.06, 1261.3], ["TopMetal1", 1020.98, 1261.3], ["TopMetal1", 1418.90, 1261.3], ["TopMetal1", 1816.82, 1261.3]]

# VIEWS
# The compact layout's own abstract and functional timing models (make views-copy VARIANT=compact)

[[rebuilt]]
committed = "views/compact/bsync.lef"
built = "build/compact/views/bsync.lef"

[[rebuilt]]
committed = "views/compact/bsync_slow.lib"
built = "build/compact/views/bsync_func_slow.lib"

[[rebuilt]]
committed = "views/compact/bsync_fast.lib"
built = "build/compact/views/bsync_func_fast.lib"

# GOALS OF RELEASE 4.0
# The compact die holds at most 80% of release 3.0's 3,186,993.6 um2, at release 3.0's clock,
# workload, window, corners and parasitics and with its power, setup and hold goals.

[[goal]]
figure = "die_area_um2"
max = 2549000

[[goal]]
figure = "power_mw"
max = 85.0

[[goal]]
figure = "setup_slack_ns"
min = 0.10

[[goal]]
figure = "hold_slack_ns"
min = 0.10
