include = "signoff/bsync.limits.toml"
design = "design.json"

[files]
synth = "build/synth/bsync.v"
def = "build/flow/results/ihp-sg13g2/bsync/base/6_final.def"
gds = "build/flow/results/ihp-sg13g2/bsync/base/6_final.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

# MACROS

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# POWER

[power]
workload = "test=sustained"
from_ns = "overlap_start_ns"
to_ns = "overlap_end_ns"

# SCAN

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow after the floorplan"
