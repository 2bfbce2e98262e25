# Macro clock gates of the low-power revision on the compact's routed database: each gate in place of its
# macro's leaf buffer, and only the nets whose pins changed routed again
source flow/jcr/setup.tcl
source flow/lib/flow.tcl
source flow/lib/eco_place.tcl
set_thread_count $threads
set ::clock_tree_built 1

read_timing_views $corners
read_db $base_build_dir/final.odb
read_sdc $flow_sdc
set_wire_parasitics
foreach corner $corners {
    read_spef -corner $corner $base_build_dir/eco.spef
}
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
file mkdir $build_dir/reports
report_corners macro_gates_start

# Gates in filler gaps
set ::eco_changed_nets {}
set ::eco_new_nets {}
global_route -start_incremental
eco_setup [lindex $filler_cells end]
source flow/jcr/macro_gates.tcl
check_placement -verbose

# Every net whose pins changed is routed again, but for the tree nets above the gates. The new nets keep three
# times the usual spacing, because the reset branch of lane 2's gates, routed at the usual spacing beside
# corr_data[43]'s output net, took 5.3 ps off that port's arc.
create_ndr -name macro_gate_spacing -spacing *3
foreach net $::eco_new_nets {
    assign_ndr -ndr macro_gate_spacing -net [$net getName]
}
set rerouted [lsort -unique $::eco_changed_nets]
foreach net $rerouted {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $build_dir/reports/macro_gates.congestion.rpt
detailed_route -output_drc $build_dir/reports/macro_gates.drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
global_connect
check_placement -verbose
drt::check_drc -output_file $build_dir/reports/final.drc.rpt
save_stage final
write_verilog -remove_cells $filler_cells $build_dir/final_cells.v

# Extracted timing at both corners, and the clock arrival at the macros and the port registers
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
foreach corner $corners {
    read_spef -corner $corner $build_dir/final.spef
}
report_corners final
report_stage final

set out [open $build_dir/reports/macro_gates.txt w]
foreach entry $gate_report {
    lassign $entry macro leaf target
    set line [format "%-36s for %-24s early clock arrival %.1f ps (compact %.1f)" $macro $leaf \
        [get_property [get_pins $macro/clk] arrival_min_rise] $target]
    puts $out $line
    puts $line
}
set shift [port_shift $port_baseline]
set line [format "port registers (%d): clock arrival moved up to %.2f ps, late at SS or early at FF" \
    [llength $port_clocks] $shift]
puts $out $line
puts $line
lassign [port_slack_change $port_slack_baseline] slack_change slack_where
set line [format "data ports: slack moved up to %.2f ps (%s)" $slack_change $slack_where]
puts $out $line
puts $line
puts $out "nets routed again: [llength $rerouted]"
puts $out "cells added: [llength $::eco_added], cells removed: [llength $::eco_removed_cells], fillers replaced:\
    [llength $::eco_removed_fillers]"
close $out
set record [open $build_dir/reports/macro_gates.nets.txt w]
foreach net $rerouted {
    puts $record [$net getName]
}
close $record
if {$shift > $port_shift_limit} {
    error [format "the gates moved the port registers' clock arrival by %.2f ps" $shift]
}
if {$slack_change > $port_slack_limit} {
    error [format "the gates moved a port's slack by %.2f ps" $slack_change]
}
