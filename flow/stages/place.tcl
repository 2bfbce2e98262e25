# Placement repair at the slow corner, then legal placement
source flow/jcr/setup.tcl
source flow/lib/flow.tcl
set_thread_count $threads
load_stage scan_stitch $slow_corner
set_routing_layers -signal $signal_layers -clock $clock_layers

# Port buffers and electrical repair
estimate_parasitics -placement
buffer_ports
repair_design

# A short incremental pass settles the new buffers before timing repair.
global_placement -incremental -timing_driven -density $place_density
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
# Timing repair can take out an input port's buffer, which sign-off requires, so ports left bare get one back.
buffer_ports -inputs

# Legal placement
detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage place
save_stage place
