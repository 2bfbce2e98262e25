# Scan flop swap, run on the floorplan before any placement
source flow/jcr/setup.tcl
source flow/lib/flow.tcl
set_thread_count $threads
load_stage floorplan $slow_corner

source flow/lib/scan_swap.tcl

save_stage scan_swap
