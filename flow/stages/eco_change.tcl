# ECO stage of a functional change: release 1.1's routed database with the change's cells and the spare
# cells in filler gaps, and only the nets whose pins changed routed again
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
report_corners eco_start

# Cells in filler gaps
set ::eco_changed_nets {}
global_route -start_incremental
eco_setup [lindex $filler_cells end]
source flow/jcr/eco1.tcl
set change_cells [llength $::eco_added]
source flow/jcr/spare_cells.tcl
check_placement -verbose

# Every net whose pins changed is routed again
set rerouted [lsort -unique $::eco_changed_nets]
foreach net $rerouted {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $build_dir/reports/eco_change.congestion.rpt
estimate_parasitics -global_routing
report_corners eco_global_route

detailed_route -output_drc $build_dir/reports/eco_change.drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
global_connect
check_placement -verbose
drt::check_drc -output_file $build_dir/reports/final.drc.rpt
save_stage final
write_verilog -remove_cells $filler_cells $build_dir/final_cells.v

# Record of the change: each cell with its place, the fillers it replaced, the nets routed again, and the
# scan chains with the new flops
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set record [open $build_dir/reports/eco_change.cells.txt w]
puts $record "# cell master x_um y_um farthest_um (change cells first, then spare cells; farthest: the distance to\
    the farthest cell of release 1.1 that the cell joins, scan and clock pins left out)"
set scan_and_clock {CLK SE SI}
set index 0
foreach inst $::eco_added {
    lassign [eco_center $inst] x y
    set farthest 0.0
    if {$index < $change_cells} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in $scan_and_clock} {
                continue
            }
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {[lsearch -exact $::eco_added $other_inst] < 0 && [[$other getMTerm] getName] ni $scan_and_clock} {
                    lassign [eco_center $other_inst] ox oy
                    set farthest [expr {max($farthest, abs($ox - $x) + abs($oy - $y))}]
                }
            }
        }
    }
    set location [$inst getLocation]
    puts $record [format "%s %s %.3f %.3f %.1f" [$inst getName] [[$inst getMaster] getName] \
        [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}] $farthest]
    incr index
}
close $record
set record [open $build_dir/reports/eco_change.nets.txt w]
foreach net $rerouted {
    puts $record [$net getName]
}
close $record
set record [open $build_dir/reports/eco_change.fillers.txt w]
foreach name $::eco_removed_fillers {
    puts $record $name
}
close $record
set chains [open $build_dir/scan_chains.txt w]
puts $chains "# chain position instance clock, written by the scan stitch and ECO 1"
set previous {}
foreach entry $::eco_chains {
    lassign $entry chain position name clock
    set position [expr {$chain eq $previous ? $last + 1 : 0}]
    set last $position
    set previous $chain
    puts $chains "$chain $position $name $clock"
}
close $chains
puts "eco change: $change_cells change cells, [expr {[llength $::eco_added] - $change_cells}] spare cells,\
    [llength $::eco_removed_fillers] fillers replaced, [llength $rerouted] nets routed again"

# Extracted timing at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
foreach corner $corners {
    read_spef -corner $corner $build_dir/final.spef
}
report_corners final
report_stage final
