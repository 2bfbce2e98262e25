# Floorplan stage: synthesized netlist to placed macros, rows, taps, power grid and pins
source flow/jcr/setup.tcl
source flow/lib/flow.tcl
set_thread_count $threads

read_physical_views
read_timing_views $slow_corner
read_verilog $build_dir/synth.v
link_design $top
read_sdc $flow_sdc
set_wire_parasitics

source $floorplan_script

check_power_grid -net VDD
check_power_grid -net VSS
save_stage floorplan
