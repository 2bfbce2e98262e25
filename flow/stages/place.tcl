# Placement repair at the slow corner, then legal placement
source flow/jcr/setup.tcl
source flow/lib/flow.tcl
set_thread_count $threads
load_stage scan_stitch $slow_corner
set_routing_layers -signal $signal_layers -clock $clock_layers

# Port buffers and electrical repair
estimate_parasitics -placement
buffer_ports
repair_design

# A short incremental pass settles the new buffers before timing repair.
global_placement -incremental -timing_driven -density $place_density
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
# Timing repair can take out an input port's buffer, which sign-off requires, so ports left bare get one back.
buffer_ports -inputs

# Legal placement
detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose

# Spare cells by the specification's rule, in the free sites nearest their grid points, where a layout seeds
# them itself (the compact's). They are placed FIRM, so later legalization leaves them.
if {$seed_spares} {
    source flow/lib/eco_place.tcl
    # Each cluster's tie cell drives a net of its own, named after it.
    proc eco_output_net {inst pin} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $net setSigType SIGNAL
        [$inst findITerm $pin] connect $net
        return $net
    }
    filler_placement $filler_cells
    eco_setup [lindex $filler_cells end]
    source flow/jcr/spare_cells.tcl
    remove_fillers
    check_placement -verbose
}

estimate_parasitics -placement
report_stage place
save_stage place
