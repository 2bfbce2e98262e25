# Clock gates of the SRAM macros in the low-power revision, put into the compact's routed layout
#
# In the compact each macro has a leaf buffer of its own. Its gate takes that buffer's input and output nets,
# in a filler gap beside it, so that the macro keeps about the compact's clock arrival and the rest of the
# tree, the port registers' branches included, stays as the compact routed it. The gate cell is ICGx5 in
# LVT: its clock pin loads the tree net above as lightly as the leaf buffer did, and it needs 46 ps of
# enable and test enable setup at SS. ICGx8DC brought the macros' clocks within 3 ps of the compact's but
# loaded the nets above with 4 fF more, which moved port registers' clocks by 3.9 ps; its RVT version needs
# 114 to 135 ps of setup, which the capture buffer's chip enable met by 1 ps. Each wrapper's enable is an OR
# of the macro's chip enable, taken at the macro, and the core reset. The gates take the core reset and
# scan_en through trees of their own, from the reset register's output and the scan_en port's buffer, with a
# buffer for each unit's gates: tapped further down, the two nets' copies slowed thousands of paths, the
# test enable's setup was missed by 70 ps, and the scan_en port's setup arc grew by 6 ps. ICGx8DC in LVT
# also raised the clock pin's low pulse width in the timing models by 31 to 37 ps. The reset's root is an INVx3
# beside the register: an INVx8 loaded the register's output with 4.7 fF more, which took up to 28 ps off the
# core reset's paths into lane 0's macros and 16.5 ps off the worst setup slack.

set gate_master ICGx5_ASAP7_75t_L
set enable_master OR2x2_ASAP7_75t_R
set root_masters {reset INVx3_ASAP7_75t_L scan_en BUFx12f_ASAP7_75t_L}
set copy_master BUFx6f_ASAP7_75t_L
set port_shift_limit 5.0
set port_slack_limit 5.0

set macros {}
foreach lane {0 1 2 3} {
    foreach bank {a b} {
        foreach width {wide narrow} {
            lappend macros u_coef$lane/u_bank_${bank}_$width/u_macro
        }
    }
}
foreach index {0 1 2 3} {
    lappend macros u_cal/u_capture$index/u_macro
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "[$net getName] has no driver"
}

# Port registers, whose clock arrival the chip's timing rests on
set port_clocks {}
set data_ports [get_ports {adc_data[*] adc_valid trc_in_data[*] corr_data[*] corr_valid trc_out_data[*]}]
foreach pin [concat [get_fanout -from [get_ports {adc_data[*] adc_valid trc_in_data[*]}] -endpoints_only -flat] \
        [get_fanin -to [get_ports {corr_data[*] corr_valid trc_out_data[*]}] -startpoints_only -flat]] {
    if {[get_property $pin is_port]} continue
    set register [get_cells -of_objects $pin]
    foreach clock_pin [get_pins -of_objects $register -filter "direction == input"] {
        if {[get_property $clock_pin is_clock]} {
            dict set port_clocks [get_full_name $clock_pin] 1
        }
    }
}
set port_clocks [dict keys $port_clocks]
if {[llength $port_clocks] < [llength $data_ports]} {
    error "found [llength $port_clocks] port registers for [llength $data_ports] ports"
}

# Late (the slow corner's) and early (the fast corner's) clock arrival at each port register
proc port_arrivals {} {
    set arrivals {}
    foreach pin $::port_clocks {
        lappend arrivals [get_property [get_pins $pin] arrival_max_rise] [get_property [get_pins $pin] arrival_min_rise]
    }
    return $arrivals
}

# Slack of every data port, setup and hold, rise and fall: the port arcs of the timing models move with it
set data_port_list [get_ports -filter "direction != inout" *]
proc port_slacks {} {
    set slacks {}
    foreach port $::data_port_list {
        if {[get_full_name $port] in {clk_core pclk}} continue
        foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
            lappend slacks [list [get_full_name $port] $property [get_property $port $property]]
        }
    }
    return $slacks
}

proc port_slack_change {baseline} {
    set worst {0.0 none}
    foreach before $baseline after [port_slacks] {
        lassign $before name property old
        set new [lindex $after 2]
        if {$old eq "" || $new eq "" || abs($old) > 1e20 || abs($new) > 1e20} continue
        if {abs($new - $old) > [lindex $worst 0]} {
            set worst [list [expr {abs($new - $old)}] "$name $property [format %.1f $old] to [format %.1f $new] ps"]
        }
    }
    return $worst
}

proc port_shift {baseline} {
    set worst 0.0
    foreach before $baseline after [port_arrivals] {
        set worst [expr {max($worst, abs($after - $before))}]
    }
    return $worst
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Reset and test enable
# The core reset register has only an inverted output, so the reset's root is an inverter beside it.
set roots {}
set reset_register [eco_inst u_clkgen/core_rst\$_DFFE_PP_]
# The scan_en root hangs on the first strong buffer after the port: on the port's own hold buffer it slowed
# every scan_en path by 7 ps, and the port's setup arc grew by 12 ps.
set scan_buffer [[lindex [[[$block findBTerm scan_en] getNet] getITerms] 0] getInst]
while {![string match {BUFx1[26]*} [[$scan_buffer getMaster] getName]]} {
    set next {}
    foreach iterm [[eco_pin_net $scan_buffer Y] getITerms] {
        if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set next [$iterm getInst]
        }
    }
    if {$next eq ""} {
        error "no strong buffer on scan_en after [$scan_buffer getName]"
    }
    set scan_buffer $next
}
foreach {kind source pin} [list reset $reset_register QN scan_en $scan_buffer Y] {
    lassign [eco_center $source] x y
    set root [eco_place_cell macro_gate_${kind}_root [dict get $root_masters $kind] $x $y]
    eco_connect $root A [eco_pin_net $source $pin]
    set net [eco_net macro_gate_$kind]
    eco_connect $root Y $net
    dict set roots $kind $net
}
set port_baseline [port_arrivals]
set port_slack_baseline [port_slacks]

# A buffer of the reset and one of scan_en for each unit's gates, at the middle of its macros' leaf buffers
set units {}
foreach macro $macros {
    dict lappend units [lindex [split $macro /] 0] $macro
}
set unit_nets {}
dict for {unit members} $units {
    set xs {}
    set ys {}
    foreach macro $members {
        lassign [eco_center [[driver_of [eco_pin_net [eco_inst $macro] clk]] getInst]] x y
        lappend xs $x
        lappend ys $y
    }
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
    foreach kind {reset scan_en} {
        set buffer [eco_place_cell $unit/macro_gate_${kind}_buffer $copy_master $x $y]
        eco_connect $buffer A [dict get $roots $kind]
        set net [eco_net $unit/macro_gate_$kind]
        eco_connect $buffer Y $net
        dict set unit_nets $unit $kind $net
    }
}

set gate_report {}
foreach macro $macros {
    set wrapper [file dirname $macro]
    set unit [lindex [split $macro /] 0]
    set inst [eco_inst $macro]
    set leaf_net [eco_pin_net $inst clk]
    set leaf [[driver_of $leaf_net] getInst]
    if {![string match BUF* [[$leaf getMaster] getName]] || [llength [$leaf_net getITerms]] != 2} {
        error "$macro has no leaf buffer of its own"
    }
    set tap [eco_pin_net $leaf A]
    set target [get_property [get_pins $macro/clk] arrival_min_rise]
    lassign [eco_center $leaf] x y
    set leaf_name [$leaf getName]
    eco_free_cell $leaf

    set cell [eco_place_cell $wrapper/u_gate/u_cell $gate_master $x $y]
    set enable [eco_place_cell $wrapper/u_gate/_02_ $enable_master $x $y]
    set enable_net [eco_net $wrapper/u_gate/_01_]
    eco_connect $enable A [eco_pin_net $inst ce_in]
    eco_connect $enable B [dict get $unit_nets $unit reset]
    eco_connect $enable Y $enable_net
    eco_connect $cell ENA $enable_net
    eco_connect $cell SE [dict get $unit_nets $unit scan_en]
    eco_connect $cell CLK $tap
    eco_connect $cell GCLK $leaf_net
    lappend ::eco_changed_nets $leaf_net
    lappend gate_report [list $macro $leaf_name $target]
}

# The tree nets above the gates keep their wires, and the router joins each gate's clock pin to the wire as it
# stands. Routed again from scratch, a tree net took a new path, and the leaf buffers beside the gate on it moved
# two port registers' clocks by 5 ps.
set tree_nets {}
foreach macro $macros {
    lappend tree_nets [[eco_pin_net [eco_inst [file dirname $macro]/u_gate/u_cell] CLK] getName]
}
set changed {}
foreach net $::eco_changed_nets {
    if {[$net getName] ni $tree_nets} {
        lappend changed $net
    }
}
set ::eco_changed_nets $changed
