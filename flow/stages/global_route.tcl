# Global route, then timing repair on the routed estimates at both corners
source flow/jcr/setup.tcl
source flow/lib/flow.tcl
set_thread_count $threads
set ::clock_tree_built 1
load_stage cts $corners
set_routing_layers -signal $signal_layers -clock $clock_layers

foreach {layers adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_report_file $build_dir/reports/global_route.congestion.rpt -verbose

estimate_parasitics -global_routing
report_corners global_route_first

# Repair on routed estimates
# The repair's new cells are legalized and their nets routed again before the guides are kept.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin
# Timing repair can take out an input port's buffer, which sign-off requires, so ports left bare get one back.
buffer_ports -inputs
detailed_placement
check_port_buffers
global_route -end_incremental -congestion_report_file $build_dir/reports/global_route.congestion.rpt

estimate_parasitics -global_routing
report_corners global_route
report_stage global_route
write_guides $build_dir/global_route.guide
save_stage global_route
