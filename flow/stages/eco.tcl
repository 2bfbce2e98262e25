# ECO stage: timing repair on the routed database, on extracted wires at both corners
source flow/jcr/setup.tcl
source flow/lib/flow.tcl
set_thread_count $threads
set ::clock_tree_built 1
load_stage route $corners
set_routing_layers -signal $signal_layers -clock $clock_layers
define_process_corner -ext_model_index 0 X

source flow/jcr/eco.tcl
check_port_buffers

save_stage eco
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco.spef
foreach corner $corners {
    read_spef -corner $corner $build_dir/eco.spef
}
report_corners eco
report_stage eco
