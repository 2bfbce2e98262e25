# Procedures shared by the stages of the layout flow

# Technology, cell and macro views
proc read_physical_views {} {
    read_lef $::tech_lef
    foreach lef [concat $::cell_lefs $::macro_lefs] {
        read_lef $lef
    }
}

# Timing views, one corner or several
proc read_timing_views {corners} {
    if {[llength $corners] > 1} {
        define_corners {*}$corners
        foreach corner $corners {
            foreach lib [corner_libs $corner] {
                read_liberty -corner $corner $lib
            }
        }
    } else {
        foreach lib [corner_libs [lindex $corners 0]] {
            read_liberty $lib
        }
    }
}

# Wire parasitics for estimates, and resistance on the two top layers, which the kit leaves at zero
proc set_wire_parasitics {} {
    source $::platform_dir/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-1
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-1
}

# A saved stage with its timing views and the flow's constraints
proc load_stage {name corners} {
    read_timing_views $corners
    read_db $::build_dir/$name.odb
    read_sdc $::flow_sdc
    set_wire_parasitics
    set_dont_use $::dont_use
}

# Database, DEF and netlist of a stage
proc save_stage {name} {
    write_db $::build_dir/$name.odb
    write_def $::build_dir/$name.def
    write_verilog $::build_dir/$name.v
}

# Setup slack and utilization, to the log and to the stage's report
proc report_stage {name} {
    set report $::build_dir/reports/$name.txt
    file mkdir [file dirname $report]
    set wns [sta::worst_slack -max]
    set tns [sta::total_negative_slack -max]
    set util [rsz::utilization]
    set text [format "%s: WNS %.1f ps, TNS %.1f ps, utilization %.1f%%" $name $wns $tns [expr {100.0 * $util}]]
    puts $text
    set out [open $report w]
    puts $out $text
    close $out
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
        -digits 1 > $::build_dir/reports/$name.paths.txt
    report_design_area
}

# Setup and hold at each corner, to the log and to the stage's report
proc report_corners {name} {
    set report $::build_dir/reports/$name.corners.txt
    file mkdir [file dirname $report]
    set out [open $report w]
    foreach corner $::corners {
        set text [format "%s %s: WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, hold TNS %.1f ps" $name $corner \
            [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
        puts $text
        puts $out $text
    }
    close $out
}

# Every input but the two clocks enters through a single buffer, which sign-off requires.
proc check_port_buffers {} {
    set bare {}
    foreach term [[ord::get_db_block] getBTerms] {
        if {[$term getIoType] ne "INPUT" || [$term getSigType] in {POWER GROUND}} continue
        if {[$term getName] in {clk_core pclk}} continue
        set loads [[$term getNet] getITerms]
        # Unread inputs have no load, and sign-off lists them.
        if {![llength $loads]} continue
        set master [[[lindex $loads 0] getInst] getMaster]
        if {[llength $loads] != 1 || ![string match BUF* [$master getName]]} {
            lappend bare [$term getName]
        }
    }
    if {[llength $bare]} {
        error "[llength $bare] inputs without their port buffer: [lrange $bare 0 9]"
    }
}
