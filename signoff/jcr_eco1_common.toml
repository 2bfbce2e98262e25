# Sign-off entries of ECO 1 common to both speed grades: the layout held against release 1.1's routed
# database and the ECO's own targets. The committed hand-off views are ECO 2's layout's.

# Release 1.1's layout, rebuilt by make from the same commit
[frozen]
start = "build/jcr/final.def"
keep = ["placement", "ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["rows_good_*", "u_mac*/rows_good_9*", "spare_*_SDFHx1"]
reason = "the change's seven registers join the clock leaves of the registers that they pair with; the spare flops are new flops too, with their clocks tied low, so the tree itself is unchanged for them"

# Every cell of release 1.1 stays where it is; the patch and the spare cells are about 1% of the placed cells
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The change's 38 cells and the spare plan's 61 clusters of 12
[[goal]]
figure = "cells_added"
max = 770
