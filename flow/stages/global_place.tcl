# Global placement, timing driven, with the macros and pins fixed
source flow/jcr/setup.tcl
source flow/lib/flow.tcl
set_thread_count $threads
load_stage scan_swap $slow_corner

set_routing_layers -signal $signal_layers -clock $clock_layers
global_placement -timing_driven -density $place_density

# Units into their columns, then placed again from there
source $place_guide_script
global_placement -incremental -timing_driven -density $place_density

estimate_parasitics -placement
report_stage global_place
save_stage global_place
