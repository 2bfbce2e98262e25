# Sign-off configuration of ECO 2 at the 1.41 GHz speed grade (release 1.3): ECO 1's layout with spare cells
# rewired in metal alone, judged with the same locked limits and the patched copy's testbench
include = ["signoff/jcr.limits.toml", "signoff/jcr_common.toml", "signoff/jcr_eco2_common.toml"]
design = "build/jcr_eco2/src/design.json"
patience = 4

[files]
synth = "build/jcr_eco2/synth.v"
def = "build/jcr_eco2/final.def"
gds = "build/jcr_eco2/final.gds"

# One constraint body per mode; only the clock periods differ by grade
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
