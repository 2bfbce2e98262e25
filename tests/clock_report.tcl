# Clock tree figures of a saved stage at one corner and mode, each against its target
# Run from the repository root with STAGE (cts, route or final), CORNER (SS or FF) and MODE (func or shift).
source flow/jcr/setup.tcl
source flow/lib/flow.tcl

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}
set stage [setting STAGE cts]
set corner [setting CORNER SS]
set mode [setting MODE func]

# Targets of the specification, section Clocks, in ps
set core_insertion_limit 380
set divided_insertion_limit 450
set domain_skew_limit 60
set crossing_skew_limit 60
set port_spread_limit 25

set failures 0
proc judge {name value limit} {
    if {$value <= $limit} {
        set verdict PASS
    } else {
        set verdict FAIL
        incr ::failures
    }
    puts [format "%-44s %8.1f ps  limit %5.1f ps  %s" $name $value $limit $verdict]
}

# Clock arrival at a register or macro clock pin, latest rising edge, in ps
proc arrival {pin} {
    set vertex [lindex [$pin vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path eq "NULL" || $path eq ""} {
        error "no clock arrives at [get_full_name $pin]"
    }
    expr {[$path arrival] * 1e12}
}

# Clock pin of the register or macro that holds a pin, empty for a clock gate
proc clock_pin {pin} {
    set cell [get_cells -of_objects $pin]
    set pins [get_pins -of_objects $cell -filter "is_register_clock == 1"]
    if {[llength $pins] > 1} {
        error "[get_full_name $cell] has [llength $pins] clock pins"
    }
    lindex $pins 0
}

proc spread {values} {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    expr {$high - $low}
}

proc measure {} {
    global stage corner mode
    set def $::build_dir/$stage.def
    if {![file exists $def]} {
        error "$def is missing"
    }

    read_physical_views
    read_timing_views $corner
    read_def $def
    set ::clock_tree_built 1
    read_sdc constraints/jcr_$mode.sdc
    set_wire_parasitics
    set_wire_rc -clock -layer $::clock_wire_layer

    # Routed stages are extracted, placed ones estimated.
    set routed 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
    if {$routed} {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
        set spef [file join [file dirname $def] $stage.clock_report.$mode.$corner.spef]
        write_spef $spef
        read_spef $spef
    } else {
        estimate_parasitics -placement
    }
    puts "Clock trees of $stage, $mode mode, $corner corner, [expr {$routed ? "extracted" : "estimated"}] wires"

    # Arrivals by clock
    if {$mode eq "func"} {
        set domains {clk_core clk_half clk_quarter pclk}
    } else {
        set domains {clk_core pclk}
    }
    # The master clock also reaches the divided registers through the gates, so a register that the
    # divided clocks reach is taken from clk_core.
    set divided {}
    if {$mode eq "func"} {
        foreach pin [all_registers -clock {clk_half clk_quarter} -clock_pins] {
            dict set divided [get_full_name $pin] 1
        }
    }
    foreach clock $domains {
        set pins [all_registers -clock $clock -clock_pins]
        if {$clock eq "clk_core"} {
            set pins [lmap pin $pins {
                if {[dict exists $divided [get_full_name $pin]]} continue
                set pin
            }]
        }
        if {[llength $pins] == 0} {
            error "no register on $clock"
        }
        set values {}
        foreach pin $pins {
            set value [arrival $pin]
            dict set ::arrivals [get_full_name $pin] $value
            lappend values $value
        }
        dict set ::domain_arrivals $clock $values
        puts [format "%-12s %6d clock pins, arrival %.1f to %.1f ps" $clock [llength $pins] \
            [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }

    # The macros hang on the register trees, so their skew is judged with their domain's.
    foreach {name pattern} {coefficient u_coef*/u_bank_*/u_macro capture u_cal/u_capture*/u_macro} {
        set values [lmap pin [get_pins -of_objects [get_cells $pattern] -filter "is_register_clock == 1"] {
            arrival $pin
        }]
        if {[llength $values] == 0} {
            error "no $name macro"
        }
        puts [format "%-12s %6d macros, arrival %.1f to %.1f ps" $name [llength $values] \
            [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }

    # Insertion delay from the clk_core port
    # In shift the divided trees carry clk_core, so the family is held to the divided limit.
    if {$mode eq "func"} {
        judge "insertion clk_core" [tcl::mathfunc::max {*}[dict get $::domain_arrivals clk_core]] \
            $::core_insertion_limit
        foreach clock {clk_half clk_quarter} {
            judge "insertion $clock" [tcl::mathfunc::max {*}[dict get $::domain_arrivals $clock]] \
                $::divided_insertion_limit
        }
    } else {
        judge "insertion clk_core family" [tcl::mathfunc::max {*}[dict get $::domain_arrivals clk_core]] \
            $::divided_insertion_limit
    }

    # Skew within each domain
    # In shift the whole clk_core family is one clock, and the skew between its trees is judged in func.
    foreach clock $domains {
        if {$mode eq "shift" && $clock eq "clk_core"} {
            continue
        }
        judge "skew within $clock" [spread [dict get $::domain_arrivals $clock]] $::domain_skew_limit
    }

    # Skew at crossing registers, launch against capture, both ways
    if {$mode eq "func"} {
        foreach divided {clk_half clk_quarter} {
            set worst 0.0
            set count 0
            foreach {from to} [list clk_core $divided $divided clk_core] {
                set ends [find_timing_paths -path_delay max -from [get_clocks $from] -to [get_clocks $to] \
                    -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
                foreach end $ends {
                    set launch [clock_pin [get_property $end startpoint]]
                    set capture [clock_pin [get_property $end endpoint]]
                    # Gating checks at the unit clock gates have no capture register.
                    if {$launch eq "" || $capture eq ""} {
                        continue
                    }
                    set launch [get_full_name $launch]
                    set capture [get_full_name $capture]
                    set skew [expr {abs([dict get $::arrivals $capture] - [dict get $::arrivals $launch])}]
                    set worst [expr {max($worst, $skew)}]
                    incr count
                }
            }
            if {$count == 0} {
                error "no path between clk_core and $divided"
            }
            judge "skew clk_core to $divided ($count paths)" $worst $::crossing_skew_limit
        }
    }

    # Port registers about their mean
    set inputs [get_ports {adc_data[*] adc_valid trc_in_data[*]}]
    set outputs [get_ports {corr_data[*] corr_valid trc_out_data[*]}]
    set port_pins {}
    foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] \
            [get_fanin -to $outputs -startpoints_only -flat]] {
        if {[get_property $pin is_port]} {
            continue
        }
        set clock [clock_pin $pin]
        if {$clock eq ""} {
            error "port path at [get_full_name $pin] has no register"
        }
        dict set port_pins [get_full_name $clock] 1
    }
    set values {}
    foreach name [dict keys $port_pins] {
        if {![dict exists $::arrivals $name] || [dict exists $divided $name]} {
            error "port register $name is not on clk_core"
        }
        lappend values [dict get $::arrivals $name]
    }
    if {[llength $values] < [llength $inputs] + [llength $outputs]} {
        error "found [llength $values] registers for [expr {[llength $inputs] + [llength $outputs]}] ports"
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set deviation [tcl::mathfunc::max {*}[lmap value $values { expr {abs($value - $mean)} }]]
    puts [format "port registers %d, mean arrival %.1f ps" [llength $values] $mean]
    judge "port registers about their mean" $deviation $::port_spread_limit
}

set arrivals {}
set domain_arrivals {}
if {[catch measure message]} {
    puts "FAIL cannot measure: $message"
    exit 1
}
if {$failures} {
    puts "clock report: $failures figures FAIL"
    exit 1
}
puts "clock report: all figures PASS"
exit 0
