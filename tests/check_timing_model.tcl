# Port arcs at one corner of the routed netlist or of its timing model read as a cell, for check_timing_model.py
source flow/jcr/setup.tcl
source flow/lib/timer.tcl
set side $::env(SIDE)
set corner $::env(CORNER)
set out_file $::env(OUT)
set view_dir $build_dir/views

# Port groups, each with the clock whose port times it
set groups {
    adc        input  clk_core {adc_data[*] adc_valid}
    corr       output clk_core {corr_data[*] corr_valid}
    trc_in     input  clk_core {trc_in_data[*]}
    trc_out    output clk_core {trc_out_data[*]}
    apb_in     input  pclk     {apb_addr[*] apb_sel apb_enable apb_write apb_wdata[*]}
    apb_out    output pclk     {apb_rdata[*] apb_ready apb_slverr}
    scan_in    input  clk_core {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}
    scan_out   output clk_core {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}
    scan_in_7  input  pclk     {scan_in[7]}
    scan_out_7 output pclk     {scan_out[7]}
    test       input  clk_core {test_mode scan_en}
    rst_core   input  clk_core {rst_core_n}
    rst_apb    input  pclk     {presetn}
}

proc ps {seconds} {
    sta::time_sta_ui $seconds
}

# Clock of each port-clock or generated clock, from the written constraints
proc port_clocks {sdc_text} {
    set found {}
    foreach line [split $sdc_text \n] {
        if {[regexp {^create_clock -name (\S+) .*\[get_ports \{([^{}]+)\}\]$} $line -> clock port]} {
            dict set found $clock $port
        } elseif {[regexp {^create_generated_clock -name (\S+) -source \[get_ports \{([^{}]+)\}\]} $line -> clock port]} {
            dict set found $clock $port
        }
    }
    return $found
}

if {$side eq "netlist"} {
    read_timer_views $corner $build_dir/timer_libs
    read_verilog $view_dir/jcr.v
    link_design $top
    read_spef $view_dir/jcr_$corner.spef

    # The SDC that the model is written from. Its port budgets do not enter the model and are replaced below,
    # so they are read before the tree, where they can be unset.
    set ::sdc_without_drivers 1
    read_sdc $flow_sdc
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp $out_file.sdc
} else {
    read_liberty $::env(MODEL)
    set cells [get_lib_cells -quiet */$top]
    if {[llength $cells] != 1} {
        error "$::env(MODEL) holds [llength $cells] cells named $top"
    }

    # A top with one instance of the model, port for port
    set names {}
    set declarations {}
    set connections {}
    set ports [[lindex $cells 0] liberty_port_iterator]
    while {[$ports has_next]} {
        set port [$ports next]
        set direction [get_property $port direction]
        if {$direction in {power ground}} {
            continue
        }
        if {$direction ni {input output}} {
            error "model port [$port name] is $direction"
        }
        set name [$port name]
        set range ""
        if {[$port is_bus]} {
            set bits {}
            set members [$port member_iterator]
            while {[$members has_next]} {
                regexp {\[(\d+)\]$} [[$members next] name] -> bit
                lappend bits $bit
            }
            $members finish
            set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
        }
        # A bit that the reader gives as a port of its own needs an escaped name in Verilog.
        if {[string first "\[" $name] >= 0} {
            set name "\\$name "
        }
        lappend names $name
        lappend declarations "    $direction $range$name;"
        lappend connections ".$name\($name\)"
    }
    $ports finish
    set wrapper [open $out_file.v w]
    puts $wrapper "module ${top}_model ([join $names {, }]);"
    puts $wrapper [join $declarations \n]
    puts $wrapper "    $top u_model ([join $connections {, }]);"
    puts $wrapper "endmodule"
    close $wrapper
    read_verilog $out_file.v
    link_design ${top}_model

    # The netlist side's clocks on ports, global derates and loads, as the chip would apply them to the model
    set in [open $::env(ENVIRONMENT)]
    set environment [read $in]
    close $in
    foreach line [split $environment \n] {
        if {[regexp {^create_clock .*\[get_ports } $line]
            || [regexp {^set_timing_derate -(early|late) [0-9.]+$} $line]
            || [regexp {^set_load } $line]} {
            eval $line
        }
    }
    set_propagated_clock [all_clocks]
}

set in [open [expr {$side eq "netlist" ? "$out_file.sdc" : $::env(ENVIRONMENT)}]]
set clock_ports [port_clocks [read $in]]
close $in

# Every input starts at 0 from an ideal edge, as the model's checks count, with nothing else on it.
foreach clock [all_clocks] {
    unset_input_delay -clock $clock [all_inputs -no_clocks]
}
set sta_input_port_default_clock 1
set_input_delay 0 [all_inputs -no_clocks]
worst_slack -max

set out [open $out_file w]
puts $out "side $side"
puts $out "corner $corner"

# Inputs: setup and hold to the registers behind each group, as data delay less clock delay plus the check
foreach {group direction clock pattern} $groups {
    if {$direction ne "input"} {
        continue
    }
    set ports [get_ports $pattern]
    set worst {}
    foreach end [find_timing_paths -from $ports -path_delay min_max -group_path_count 100000000 -endpoint_path_count 1] {
        set arrival [$end data_arrival_time]
        set latency [$end target_clk_delay]
        set check [$end margin]
        if {[$end min_max] eq "max"} {
            set kind setup
            set value [ps [expr {$arrival - $latency + $check}]]
        } else {
            set kind hold
            set value [ps [expr {$latency - $arrival + $check}]]
        }
        set target [$end target_clk]
        if {$target eq "NULL"} {
            error "[get_full_name [$end pin]] is checked without a clock"
        }
        set key [list $kind [dict get $clock_ports [get_name $target]]]
        if {![dict exists $worst $key] || $value > [dict get $worst $key]} {
            dict set worst $key $value
        }
    }
    dict for {key value} $worst {
        puts $out [list value $group {*}$key $value]
    }
    foreach port $ports {
        foreach {kind property} {setup slack_max hold slack_min} {
            set slack [get_property $port $property]
            set found [expr {[string is double -strict $slack] && abs($slack) < 1e20}]
            puts $out [list port $group [get_full_name $port] $kind $found]
        }
    }
}

# Outputs: arrival after each rising clock edge at the port, latest and earliest
foreach {group direction clock pattern} $groups {
    if {$direction ne "output"} {
        continue
    }
    set worst {}
    foreach port [get_ports $pattern] {
        set name [get_full_name $port]
        set vertex [lindex [[sta::find_pin $name] vertices] 0]
        set found {clock_to_output_max 0 clock_to_output_min 0 combinational 0}
        foreach edge {rise fall} {
            foreach {limit kind} {max clock_to_output_max min clock_to_output_min} {
                set paths [$vertex path_iterator $edge $limit]
                while {[$paths has_next]} {
                    set path [$paths next]
                    if {![regexp {^\S+ \S+ [v^](?:max|min) (\S+) ([v^]) } [$path tag] -> launch mark]} {
                        dict set found combinational 1
                        continue
                    }
                    if {$mark ne "^" || ![dict exists $clock_ports $launch]} {
                        error "$name is reached from $launch $mark, which has no rule here"
                    }
                    set value [ps [expr {[$path arrival] - [[sta::find_clock $launch] time rise]}]]
                    set key [list $kind [dict get $clock_ports $launch]]
                    if {![dict exists $worst $key]
                        || ($limit eq "max" ? $value > [dict get $worst $key] : $value < [dict get $worst $key])} {
                        dict set worst $key $value
                    }
                    dict set found $kind 1
                }
                $paths finish
            }
        }
        dict for {kind value} $found {
            puts $out [list port $group $name $kind $value]
        }
    }
    dict for {key value} $worst {
        puts $out [list value $group {*}$key $value]
    }
}
close $out
puts "port arcs of the $side at $corner written to $out_file"
