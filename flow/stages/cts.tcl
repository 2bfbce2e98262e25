# Clock trees, then timing repair behind them at both corners
source flow/jcr/setup.tcl
source flow/lib/flow.tcl
set_thread_count $threads
load_stage place $corners
set_routing_layers -signal $signal_layers -clock $clock_layers

source flow/jcr/clock.tcl

# Port budgets move to the mean arrival of the built trees.
set ::clock_tree_built 1
read_sdc $flow_sdc
estimate_parasitics -placement
report_corners cts_tree

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin
# Timing repair can take out an input port's buffer, which sign-off requires, so ports left bare get one back.
buffer_ports -inputs

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_corners cts
report_stage cts
save_stage cts
