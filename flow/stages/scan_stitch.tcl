# Scan chain stitch by location, run on the first global placement
source flow/jcr/setup.tcl
source flow/lib/flow.tcl
set_thread_count $threads
load_stage global_place $slow_corner

source flow/lib/scan_stitch.tcl

save_stage scan_stitch
