# Mbira-JCR ECO rounds on the routed database

# Repair on extracted wires, routed again after each round
# Setup repair keeps every buffer, so that no input loses its port buffer.
repair_routed_timing -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin \
    -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules] \
    -repair_args {-skip_buffer_removal} \
    -route_args [list -bottom_routing_layer [lindex [split $signal_layers -] 0] \
        -top_routing_layer [lindex [split $signal_layers -] 1]]
