design = "designs/bsync_eco.json"

[files]
synth = "build/eco/synth/bsync.v"
def = "build/flow/results/ihp-sg13g2/bsync/eco/6_final.def"
gds = "build/flow/results/ihp-sg13g2/bsync/eco/6_final.gds"

# FROZEN
# A metal-only ECO: every cell of release 1.1 stays where it is, the used spares included. The
# start is the DEF, since sign-off cannot read the layout tool's newer database schema.

[frozen]
start = "build/flow/results/ihp-sg13g2/bsync/base/6_final.def"
keep = ["ports", "placement", "base_layers", "pins", "pin_order", "outline"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# HAND-OFF VIEWS
# The committed abstract and functional timing models, held to the ones that make views builds
# from the ECO layout.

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
# The eco design reads the patched copy of the sources, so the fault's copy makes it again.

[[fault]]
patch = "tests/faults/late_refinement_read.patch"
build = "make eco-sources"
fails = "bench"
