# Flow's hold slack at FF at the endpoints of a sign-off hold report, on the final database with the flow's
# own extraction: ENDPOINTS (one pin name a line) in, OUT (pin and slack in ps) out
source flow/jcr/setup.tcl
source flow/lib/flow.tcl
set_thread_count $threads
set ::clock_tree_built 1
load_stage final FF
read_spef $build_dir/eco.spef

set out [open $::env(OUT) w]
set endpoints [split [string trim [read [open $::env(ENDPOINTS)]]] \n]
foreach name $endpoints {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        error "no pin $name in the final database"
    }
    set path [find_timing_paths -path_delay min -to $pin -group_path_count 1]
    if {$path eq ""} {
        error "no hold path to $name"
    }
    puts $out [format "%s %.2f" $name [expr {[get_property $path slack]}]]
}
close $out
puts "hold difference: [llength $endpoints] endpoints written to $::env(OUT)"
