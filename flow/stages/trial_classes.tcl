# Worst setup slack by path class of a saved stage at the slow corner (STAGE, default place)
source flow/jcr/setup.tcl
source flow/lib/flow.tcl
set_thread_count $threads
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
if {$stage ne "place"} {
    set ::clock_tree_built 1
}
load_stage $stage $slow_corner
set_routing_layers -signal $signal_layers -clock $clock_layers
if {$stage in {global_route}} {
    global_route -start_incremental
    global_route -end_incremental
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

proc pins_of {pattern direction} {
    get_pins -quiet -filter "direction == $direction" -of_objects [get_cells -quiet $pattern]
}

# Class name, start points, end points
set classes {}
for {set lane 0} {$lane < 4} {incr lane} {
    lappend classes [list "coefficient word, lane $lane" [get_cells u_coef$lane/tap_coef*] \
        [get_cells u_mac$lane/carry_save*]]
}
for {set lane 0} {$lane < 4} {incr lane} {
    lappend classes [list "samples, lane $lane" [get_cells u_window/window_reg*] [get_cells u_mac$lane/carry_save*]]
}
for {set lane 0} {$lane < 4} {incr lane} {
    lappend classes [list "bank read, lane $lane" [get_pins u_coef$lane/u_bank_*/u_macro/clk] \
        [get_cells u_coef$lane/tap_coef*]]
}
lappend classes [list "through-bus, input stage" [get_ports trc_in_data*] [get_cells u_trace/*]]
lappend classes [list "through-bus, crossing" [get_cells u_trace/*] [get_cells u_trace/*]]
lappend classes [list "through-bus, output stage" [get_cells u_trace/*] [get_ports trc_out_data*]]
lappend classes [list "outputs" [all_registers] [get_ports {corr_data* corr_valid}]]
lappend classes [list "ADC inputs" [get_ports {adc_data* adc_valid}] [all_registers]]
lappend classes [list "shadow bank writes" [get_cells u_cal/*] [pins_of u_coef*/u_bank_*/u_macro input]]
lappend classes [list "capture buffer writes" [get_cells u_cal/*] [pins_of u_cal/u_capture*/u_macro input]]
lappend classes [list "capture buffer reads" [get_pins u_cal/u_capture*/u_macro/clk] [all_registers]]

set failures 0
puts [format "%-32s %10s  %s" class "slack (ps)" "worst path"]
foreach class $classes {
    lassign $class name from to
    set paths [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1]
    if {[llength $paths] != 1} {
        puts "FAIL: no path for $name"
        incr failures
        continue
    }
    set path [lindex $paths 0]
    puts [format "%-32s %+10.1f  %s -> %s" $name [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
puts [format "%-32s %+10.1f" "all paths" [sta::worst_slack -max]]
if {$failures} {
    exit 1
}
