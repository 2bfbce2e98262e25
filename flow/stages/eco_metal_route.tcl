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

    foreach name $changed {
        if {[$block findNet $name] eq "NULL"} {
            error "no net $name"
        }
    }

    # Every other net is held whole as special wiring, so that no piece of it breaks a rule alone and the router
    # can cross none of it. Held only near the change, a new net left that region and crossed wires that the
    # scratch session did not have.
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
        set shapes [odb::dbWireShapeItr]
        set shape [odb::dbShape]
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
    puts "held nets: $held, with $boxes shapes"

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
