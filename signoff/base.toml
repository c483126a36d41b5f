design = "design.json"

[files]
synth = "build/synth/bsync.v"
def = "build/flow/results/ihp-sg13g2/bsync/base/6_final.def"
gds = "build/flow/results/ihp-sg13g2/bsync/base/6_final.gds"

# FAULTS

[[fault]]
patch = "tests/faults/late_refinement_read.patch"
fails = "bench"
