# Synthesis of the block with gatesyn: gatesyn tools/synth.tcl BUILD_DIR
lassign $argv out_dir
if {$out_dir eq ""} {
    error "usage: gatesyn tools/synth.tcl BUILD_DIR"
}
source flow/jcr/setup.tcl
set report_dir $out_dir/reports
file mkdir $out_dir $report_dir

set_thread_count $threads

# Libraries
# The first library sets the units (ps, fF), and the macros' own views come last because they are in ns.
read_liberty -dont_use $dont_use {*}[corner_libs $slow_corner]
read_lef $tech_lef {*}$cell_lefs {*}$macro_lefs
set_tie_cells -per_port -high $tie_high -low $tie_low

# Registers
# Every register of the RTL stays under its own name, constant and duplicate ones too, so that the
# sign-off's register-level checks pair them with the source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units stay apart in the names of the flat netlist, so that cells can be counted by unit.
set_flatten_separator /
set_keep_hierarchy -all -across

read_rtl -top $top {*}$rtl_files
read_sdc -read_dir /opt/signoff $flow_sdc

# Clock gates and synchronizers
# The always-open root gate of clk_core would otherwise be removed as a constant.
set clock_gates [get_cells -hierarchical -filter {ref_name =~ ICG*}]
if {[llength $clock_gates] != $clock_gate_count} {
    error "expected $clock_gate_count clock gates, found [llength $clock_gates]"
}
set_dont_touch $clock_gates

synthesize -effort high -stages $out_dir/stages

report_results > $report_dir/synth_results.txt
report_cell_usage -flat > $report_dir/synth_cells.txt
report_estimate -path_count 4 > $report_dir/synth_estimate.txt
report_checks -path_count 20 > $report_dir/synth_paths.txt
write_netlist -flat -paths $out_dir/synth.v

# Cells by unit
set units [dict create]
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set unit [expr {[string first / $name] > 0 ? [lindex [split $name /] 0] : "top"}]
    dict incr units $unit
}
set out [open $report_dir/synth_units.txt w]
dict for {unit count} [lsort -stride 2 -index 0 $units] {
    puts $out [format "%-10s %7d" $unit $count]
}
puts $out [format "%-10s %7d" total [llength [get_cells *]]]
close $out
