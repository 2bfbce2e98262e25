# Sign-off configuration of the compact's low-power revision (release 1.5) at the 1.41 GHz grade: release 1.3's
# function with the macros' clock gates, in the compact's layout, with its locked limits and the entries common
# to both grades. Power, its workload and window stand in the locked limits.
include = ["signoff/jcr_compact_lp.limits.toml", "signoff/jcr_common.toml"]
design = "build/jcr_compact_lp/src/design.json"
patience = 4

[files]
synth = "build/jcr_compact_lp/synth.v"
def = "build/jcr_compact_lp/final.def"
gds = "build/jcr_compact_lp/final.gds"

# The same constraint bodies as release 1.3, at the 1.41 GHz grade
[[mode]]
name = "func"
sdc = ["constraints/jcr_func.sdc"]
vars = { JCR_GRADE = "1410" }

[[mode]]
name = "shift"
sdc = ["constraints/jcr_shift.sdc"]
vars = { JCR_GRADE = "1410" }

# Committed hand-off views of the revision's layout, each equal to the one that make views has just built
[[rebuilt]]
committed = "handoff/compact_lp/jcr.lef"
built = "build/jcr_compact_lp/views/jcr.lef"

[[rebuilt]]
committed = "handoff/compact_lp/jcr_*.lib"
built = "build/jcr_compact_lp/views/jcr_*.lib"

[[rebuilt]]
committed = "handoff/compact_lp/pins.csv"
built = "build/jcr_compact_lp/views/pins.csv"
