# Sign-off entries of ECO 2 common to both speed grades: the layout held against ECO 1's routed database, the
# ECO's own targets, and the committed hand-off views, which are ECO 2's layout's

# ECO 1's layout, rebuilt by make from the same commit. The change is routed on M1 to M5 and the vias up to V4;
# the masks from V5 up are held.
[frozen]
start = "build/jcr_eco1/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
except = ["spare_60_11_SDFHx1"]
reason = "the spare flop that holds KEEP_BAD_ROWS joins the clock leaf of the CTRL register's flops, as a new sink of the tree; no clock cell or wire changes for it beyond that leaf"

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

# The plan's count: 17 nets of ECO 1's layout whose pins change and the 10 new nets between the spares
[[goal]]
figure = "nets_rerouted"
max = 27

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
