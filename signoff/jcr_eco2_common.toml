# Sign-off entries of ECO 2 common to both speed grades: the layout held against ECO 1's routed database, the
# ECO's own targets, and the committed hand-off views, which are ECO 2's layout's

# ECO 1's layout, rebuilt by make from the same commit. Metal and via layers below M5 may change.
[frozen]
start = "build/jcr_eco1/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8"]
except = ["spare_*_SDFHx1"]
reason = "the spare flop that holds KEEP_BAD_ROWS joins the CTRL flops' clock leaf, as a new sink of the tree"

# Metal alone: no cell added, moved, resized or removed
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

# Committed hand-off views, each equal to the one that make views has just built from the ECO'd layout
[[rebuilt]]
committed = "handoff/jcr.lef"
built = "build/jcr_eco2/views/jcr.lef"

[[rebuilt]]
committed = "handoff/jcr_*.lib"
built = "build/jcr_eco2/views/jcr_*.lib"

[[rebuilt]]
committed = "handoff/pins.csv"
built = "build/jcr_eco2/views/pins.csv"
