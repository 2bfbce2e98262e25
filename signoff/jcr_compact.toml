# Sign-off configuration of the compact derivative (release 1.4) at the 1.41 GHz grade: release 1.3's function
# in its own layout, with the locked compact limits and the entries common to both grades
include = ["signoff/jcr_compact.limits.toml", "signoff/jcr_common.toml"]
design = "build/jcr_compact/src/design.json"
patience = 4

[files]
synth = "build/jcr_compact/synth.v"
def = "build/jcr_compact/final.def"
gds = "build/jcr_compact/final.gds"

# The same constraint bodies as release 1.3, at the 1.41 GHz grade
[[mode]]
name = "func"
sdc = ["constraints/jcr_func.sdc"]
vars = { JCR_GRADE = "1410" }

[[mode]]
name = "shift"
sdc = ["constraints/jcr_shift.sdc"]
vars = { JCR_GRADE = "1410" }

# Activity for power: the testbench's sustained workload, over its traffic window
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# Committed hand-off views of the compact layout, each equal to the one that make views has just built
[[rebuilt]]
committed = "handoff/compact/jcr.lef"
built = "build/jcr_compact/views/jcr.lef"

[[rebuilt]]
committed = "handoff/compact/jcr_*.lib"
built = "build/jcr_compact/views/jcr_*.lib"

[[rebuilt]]
committed = "handoff/compact/pins.csv"
built = "build/jcr_compact/views/pins.csv"
