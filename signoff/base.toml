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

# GOALS OF RELEASE 2.0
# Power 10% under release 1.2's 90.48 mW (run release-3), on the same workload, window, corner and
# parasitics, and the setup and hold margins of release 1.0 back.

[[goal]]
figure = "power_mw"
max = 81.4

[[goal]]
figure = "setup_slack_ns"
min = 0.45

[[goal]]
figure = "hold_slack_ns"
min = 0.10
