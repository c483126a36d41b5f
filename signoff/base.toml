design = "design.json"

[files]
synth = "build/synth/bsync.v"
def = "build/flow/results/ihp-sg13g2/bsync/base/6_final.def"
gds = "build/flow/results/ihp-sg13g2/bsync/base/6_final.gds"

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

# FAULTS

[[fault]]
patch = "tests/faults/late_refinement_read.patch"
fails = "bench"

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
