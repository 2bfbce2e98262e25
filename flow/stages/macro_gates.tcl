# Macro clock gates on the compact's clock tree, for the low-power revision, with the new cells legalized
# among the compact's placed cells
source flow/jcr/setup.tcl
source flow/lib/flow.tcl
source flow/lib/eco_place.tcl
set_thread_count $threads
set ::clock_tree_built 1
read_timing_views $corners
read_db $base_build_dir/cts.odb
read_sdc $flow_sdc
set_wire_parasitics
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

set ::eco_changed_nets {}
set ::macro_gate_cells {}
source flow/jcr/macro_gates.tcl

# Cells that keep their master and place while the new and the repair's cells are legalized
proc hold_cells {masters} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        set name [$inst getName]
        if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus FIRM
            lappend held $inst
        }
    }
    return $held
}

proc placed_masters {skip} {
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $skip} {
            dict set masters [$inst getName] [[$inst getMaster] getName]
        }
    }
    return $masters
}

set masters [placed_masters $::macro_gate_cells]
set held [hold_cells $masters]
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}

# The gates' enables add loads to the reset's copies, so design rules and timing are repaired as after the
# tree.
estimate_parasitics -placement
report_corners macro_gates_inserted
set masters [placed_masters {}]
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin
set held [hold_cells $masters]
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

set out [open $build_dir/reports/macro_gates.txt w]
puts $out [join $gate_report \n]
close $out
puts [join $gate_report \n]

estimate_parasitics -placement
report_corners cts
report_stage cts
save_stage cts
