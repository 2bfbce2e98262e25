# Routing of a metal-only change, and the final database
#
# STAGE=route: a scratch session from the edited DEF, in which every unchanged net is made special with its
# shapes near the change as special wires, so that the router routes the changed nets around them and moves
# nothing else. STAGE=final: the edited DEF with the changed nets' new wiring spliced in, checked, extracted
# and timed.
source flow/jcr/setup.tcl
source flow/lib/flow.tcl
set_thread_count $threads
set ::clock_tree_built 1
read_physical_views

# The nets that the change takes up reach M5, so the change routes on M1 to M5 and holds M6 to M9 and the vias
# from V5 up. On M2 to M4 alone rows_good_6's D pin could not be reached, and without M1 nine end-of-line
# faults stayed between the new nets and the tie nets in the crowded spare clusters.
set eco_route_layers M1-M5

set changed {}
set record [open $build_dir/reports/eco_change.nets.txt]
while {[gets $record line] >= 0} {
    lappend changed [lindex [split $line " "] 0]
}
close $record

if {$::env(STAGE) eq "route"} {
    read_def $build_dir/eco_edit.def
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # Region of the change: the changed nets' cells, and 10 um round them
    set margin [expr {10 * $dbu}]
    lassign {} x0 y0 x1 y1
    foreach name $changed {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "no net $name"
        }
        foreach iterm [$net getITerms] {
            set box [[$iterm getInst] getBBox]
            set x0 [expr {$x0 eq "" ? [$box xMin] : min($x0, [$box xMin])}]
            set y0 [expr {$y0 eq "" ? [$box yMin] : min($y0, [$box yMin])}]
            set x1 [expr {$x1 eq "" ? [$box xMax] : max($x1, [$box xMax])}]
            set y1 [expr {$y1 eq "" ? [$box yMax] : max($y1, [$box yMax])}]
        }
    }
    set x0 [expr {$x0 - $margin}]
    set y0 [expr {$y0 - $margin}]
    set x1 [expr {$x1 + $margin}]
    set y1 [expr {$y1 + $margin}]
    puts [format "change region %.2f %.2f %.2f %.2f um" [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
        [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]

    # Every other net is held as special wiring if it reaches into the region, whole, so that no piece of it
    # breaks a rule alone, and has no wire otherwise
    set held 0
    set boxes 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getName] in $changed} {
            continue
        }
        set wire [$net getWire]
        $net setSpecial
        incr held
        if {$wire eq "NULL"} {
            continue
        }
        set inside 0
        set shapes [odb::dbWireShapeItr]
        $shapes begin $wire
        set shape [odb::dbShape]
        while {!$inside && [$shapes next $shape]} {
            set inside [expr {[$shape xMax] >= $x0 && [$shape xMin] <= $x1 && [$shape yMax] >= $y0
                && [$shape yMin] <= $y1}]
        }
        if {!$inside} {
            odb::dbWire_destroy $wire
            continue
        }
        set swire [odb::dbSWire_create $net ROUTED]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set via_box [$via getBBox]
                odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$via_box xMin]}] \
                    [expr {[$shape yMin] - [$via_box yMin]}] NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] \
                    [$shape yMax] NONE
            }
            incr boxes
        }
        odb::dbWire_destroy $wire
    }
    puts "held nets: $held, with $boxes shapes on those that reach into the region"

    set_routing_layers -signal $eco_route_layers
    global_route -congestion_report_file $build_dir/reports/eco_route.congestion.rpt
    lassign [split $eco_route_layers -] bottom top
    detailed_route -output_drc $build_dir/reports/eco_route.drc.rpt -bottom_routing_layer $bottom \
        -top_routing_layer $top -verbose 1
    write_def $build_dir/eco_routed.def
} else {
    read_def $build_dir/eco_spliced.def
    read_timing_views $corners
    read_sdc $flow_sdc
    set_wire_parasitics
    check_placement -verbose
    drt::check_drc -output_file $build_dir/reports/final.drc.rpt
    save_stage final
    write_verilog -remove_cells $filler_cells $build_dir/final_cells.v

    # Extracted timing at both corners
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $build_dir/final.spef
    foreach corner $corners {
        read_spef -corner $corner $build_dir/final.spef
    }
    report_corners final
    report_stage final
}
