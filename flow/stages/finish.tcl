# Filler cells in every gap of the rows, and the final database, DEF and netlist
source flow/jcr/setup.tcl
source flow/lib/flow.tcl
set_thread_count $threads
set ::clock_tree_built 1
load_stage eco $slow_corner

filler_placement $filler_cells
global_connect
check_placement -verbose

drt::check_drc -output_file $build_dir/reports/final.drc.rpt
save_stage final
