# Detailed route on the kept guides, then the routed timing at both corners
source flow/jcr/setup.tcl
source flow/lib/flow.tcl
set_thread_count $threads
set ::clock_tree_built 1
load_stage global_route $corners
set_routing_layers -signal $signal_layers -clock $clock_layers
read_guides $build_dir/global_route.guide

detailed_route -output_drc $build_dir/reports/detail_route.drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1

# The kit's LEF has no antenna rules, so this check only keeps the record.
check_antennas -report_file $build_dir/reports/detail_route.antenna.rpt

# Extraction drops the router's patches, so the database is written first.
save_stage route

# The kit has one set of extraction rules, which serves both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/route.spef
foreach corner $corners {
    read_spef -corner $corner $build_dir/route.spef
}
report_corners route
report_stage route
