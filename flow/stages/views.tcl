# Hand-off views of the finished block at one corner: abstract LEF, timing model, parasitics, netlist, SDC
source flow/jcr/setup.tcl
source flow/lib/flow.tcl
set_thread_count $threads
set corner $::env(CORNER)
set view_dir $build_dir/views
file mkdir $view_dir

# The timing model must not count the ports' driving cells into its arcs, so the SDC is read without them.
set ::sdc_without_drivers 1
set ::clock_tree_built 1
load_stage final $corner
set_propagated_clock [all_clocks]

# Parasitics from the routed wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $view_dir/jcr_$corner.spef

# Timing model, one corner a session
write_timing_model $view_dir/jcr_$corner.lib

# The abstract and the netlist do not depend on the corner
if {$corner eq $slow_corner} {
    write_abstract_lef $view_dir/jcr.lef
    write_verilog $view_dir/jcr.v
    write_sdc $view_dir/jcr.sdc
}
