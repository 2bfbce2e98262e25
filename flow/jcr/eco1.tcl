# ECO 1 on release 1.1's routed database: a group whose row failed parity in any lane leaves invalid
#
# The registers keep the patched RTL's names, and each stores its RTL value (D is the next value, QN its
# complement), as the synthesized registers do. New flops join the clock leaf of the register that they pair
# with and go on that register's scan chain right after it.

set flop_master SDFHx1_ASAP7_75t_R
set gate_flavour R

# A flop's output drives about 50 um of wire within the slew limit at SS; farther loads get a buffer.
set reach 50.0
set buffer_master BUFx4_ASAP7_75t_R
set scan_hold_master BUFx2_ASAP7_75t_R
set ::eco_prefix eco1

# Copies of a net through buffers and inverters: {net inverted} pairs, the net itself first
proc net_copies {net} {
    set copies [list [list $net 0]]
    set queue [list [list $net 0]]
    while {$queue ne ""} {
        set queue [lassign $queue entry]
        lassign $entry current inverted
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![regexp {^(BUF|INV|HB)} $master]} {
                continue
            }
            set output [[lindex [lmap term [$inst getITerms] {
                expr {[$term isOutputSignal] ? $term : [continue]}
            }] 0] getNet]
            set copy [list $output [expr {[string match INV* $master] ? !$inverted : $inverted}]]
            lappend copies $copy
            lappend queue $copy
        }
    }
    return $copies
}

# The copy of a net with the given polarity whose driver is nearest (x, y)
proc nearest_copy {net inverted x y} {
    set best {}
    set best_distance {}
    foreach copy [net_copies $net] {
        lassign $copy candidate polarity
        if {$polarity != $inverted} {
            continue
        }
        foreach iterm [$candidate getITerms] {
            if {[$iterm isOutputSignal]} {
                lassign [eco_center [$iterm getInst]] cx cy
                set distance [expr {abs($cx - $x) + abs($cy - $y)}]
                if {$best_distance eq "" || $distance < $best_distance} {
                    set best $candidate
                    set best_distance $distance
                }
            }
        }
    }
    if {$best eq ""} {
        error "no copy of [$net getName] with polarity $inverted"
    }
    return $best
}

# A new register beside its partner: same clock leaf, on the partner's chain right after it
proc eco_register {name partner x y} {
    set flop [eco_place_cell $name $::flop_master $x $y]
    eco_connect $flop CLK [eco_pin_net $partner CLK]
    eco_scan_after $flop $partner
    return $flop
}

# Scan: the new flop goes in front of the successor of the nearest flop on a clk_core chain that has no new
# flop yet, so that the seven chains stay within one flop of each other. Its scan enable is that of the
# register that it pairs with, which sits beside it.
proc eco_scan_after {flop partner} {
    lassign [eco_center $flop] x y
    set best {}
    set best_distance {}
    for {set position 0} {$position < [llength $::eco_chains] - 1} {incr position} {
        lassign [lindex $::eco_chains $position] chain index name clock
        if {$clock ne "clk_core" || $chain in $::eco_extended_chains
            || [lindex $::eco_chains [expr {$position + 1}] 0] != $chain} {
            continue
        }
        lassign [eco_center [eco_inst [escaped $name]]] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
            set best $position
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no clk_core chain left for [$flop getName]"
    }
    set position $best
    set chain [lindex $::eco_chains $position 0]
    lappend ::eco_extended_chains $chain
    set next [lindex $::eco_chains [expr {$position + 1}]]
    set successor [eco_inst [escaped [lindex $next 2]]]
    eco_connect $flop SI [eco_reach [eco_pin_net $successor SI] $x $y $::reach $::buffer_master]
    eco_connect $flop SE [eco_pin_net $partner SE]

    # A buffer beside the successor holds the shift path, which otherwise had 8 ps of hold at FF in the
    # first trial, because the successor may sit on another leaf or domain of the chain's clock family.
    lassign [eco_center $successor] sx sy
    set hold [eco_place_cell "[string map {\\ "" / _ \[ _ \] _ \$ _} [$flop getName]]_scan_hold" \
        $::scan_hold_master $sx $sy]
    eco_connect $hold A [eco_reach [eco_output_net $flop QN] $sx $sy $::reach $::buffer_master]
    set shift [eco_net "[$hold getName]_out"]
    eco_connect $hold Y $shift
    eco_connect $successor SI $shift
    set ::eco_chains [linsert $::eco_chains [expr {$position + 1}] \
        [list $chain {} [string map {\\ ""} [$flop getName]] [lindex $next 3]]]
}

# The database's name of a netlist name from the chain list: the hierarchy separator and brackets escaped
proc escaped {name} {
    string map {/ \\/ [ \\[ ] \\]} $name
}

# The net on an output pin, made if the pin has none
proc eco_output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [eco_net "eco1_[string map {\\ "" / _ \[ _ \] _ \$ _} [$inst getName]]_$pin"]
        $iterm connect $net
    }
    return $net
}

# A gate whose inputs come from up to a reach away without a buffer
proc eco_gate {name master inputs x y} {
    set gate [eco_place_cell $name $master $x $y]
    lassign [eco_center $gate] gx gy
    foreach {pin net} $inputs {
        eco_connect $gate $pin [eco_reach $net $gx $gy $::reach $::buffer_master]
    }
    return $gate
}

proc midpoint {a b} {
    list [expr {([lindex $a 0] + [lindex $b 0]) / 2.0}] [expr {([lindex $a 1] + [lindex $b 1]) / 2.0}]
}

# The register nearest (x, y) on the ungated clk_core tree: a multiplier lane's, whose clock is core_clk
proc nearest_register {x y {pattern {u_mac?\\/*$_*}}} {
    set best {}
    set best_distance {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![string match $pattern $name] || ![string match SDF* [[$inst getMaster] getName]]} {
            continue
        }
        lassign [eco_center $inst] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    return $best
}

# The clear of a lane's output registers: the net at the valid register's D inverter, followed up through
# any buffers to its logic driver. Its copies must reach the 16 data registers' D gates and, inverted, the
# valid register, and nothing else.
proc output_register_clear {valid} {
    set inverter [net_driver [eco_pin_net $valid D]]
    if {![string match INV* [[$inverter getMaster] getName]]} {
        error "[$valid getName]: D is not driven by an inverter"
    }
    set clear [eco_pin_net $inverter A]
    while {[string match BUF* [[[net_driver $clear] getMaster] getName]]} {
        set clear [eco_pin_net [net_driver $clear] A]
    }
    set loads 0
    foreach copy [net_copies $clear] {
        lassign $copy net inverted
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && ![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
                if {!$inverted} {
                    incr loads
                } elseif {[$iterm getInst] ne $valid} {
                    error "[$clear getName]: an inverted copy reaches [[$iterm getInst] getName]"
                }
            }
        }
    }
    if {$loads != 16} {
        error "[$clear getName]: $loads logic loads, not the 16 data registers' D gates"
    }
    return $clear
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "[$net getName] has no driver"
}

# Scan chains of the base, as {chain position instance clock}
set ::eco_chains {}
set ::eco_extended_chains {}
set chain_file [open $base_build_dir/scan_chains.txt]
while {[gets $chain_file line] >= 0} {
    if {[string match #* $line]} {
        continue
    }
    lappend ::eco_chains $line
}
close $chain_file

# Registers of the change
set parity_flags [lmap lane {0 1 2 3} { eco_inst "u_coef$lane\\/parity_error\$_DFF_P_" }]
set out_valids [lmap lane {0 1 2 3} { eco_inst "u_mac$lane\\/out_valid\$_SDFF_PP0_" }]
set cal_blocked [eco_inst {u_cal\/cal_blocked$_DFFE_PP_}]
set staged_valid [eco_inst {u_cal\/u_capture\/staged_valid$_DFFE_PP_}]
set slots [lmap bit {0 1 2} { eco_inst "u_cal\\/u_capture\\/slot\\\[$bit\\\]\$_DFF_P_" }]
set core_reset [eco_inst {u_clkgen\/core_rst$_DFFE_PP_}]

# Edge 6: rows_good_6 = no lane's parity flag set, beside the calibration block's register
set flag_centre [list 0 0]
foreach flag $parity_flags {
    lassign [eco_center $flag] x y
    set flag_centre [list [expr {[lindex $flag_centre 0] + $x / 4}] [expr {[lindex $flag_centre 1] + $y / 4}]]
}
set south [midpoint $flag_centre [eco_center $cal_blocked]]
set good_6 [eco_register {rows_good_6$_DFF_P_} $cal_blocked {*}$south]
set and_6 [eco_gate eco1_rows_good_6_and AND4x1_ASAP7_75t_$gate_flavour [list \
    A [eco_pin_net [lindex $parity_flags 0] QN] B [eco_pin_net [lindex $parity_flags 1] QN] \
    C [eco_pin_net [lindex $parity_flags 2] QN] D [eco_pin_net [lindex $parity_flags 3] QN]] {*}$south]
eco_connect $good_6 D [eco_output_net $and_6 Y]

# CAL_BLOCKED also sets on a dropped group, out of reset
set not_reset [nearest_copy [eco_pin_net $core_reset QN] 0 {*}[eco_center $cal_blocked]]
set blocked_set [eco_gate eco1_cal_blocked_set AO21x1_ASAP7_75t_$gate_flavour [list \
    A1 [eco_pin_net $good_6 QN] A2 $not_reset B [eco_pin_net $cal_blocked D]] {*}[eco_center $cal_blocked]]
eco_connect $cal_blocked D [eco_output_net $blocked_set Y]

# Edges 7 and 8: the flag on its way north to the output registers, one hop a cycle
set lane_centre [list 0 0]
foreach valid $out_valids {
    lassign [eco_center $valid] x y
    set lane_centre [list [expr {[lindex $lane_centre 0] + $x / 4}] [expr {[lindex $lane_centre 1] + $y / 4}]]
}
set north $lane_centre
set middle [midpoint $south $north]
set previous $good_6
foreach {edge target} [list 7 $middle 8 $north] {
    set partner [nearest_register {*}$target]
    set place [eco_center $partner]
    set flop [eco_register "rows_good_${edge}\$_DFF_P_" $partner {*}$place]
    set inverter [eco_gate eco1_rows_good_${edge}_inv INVx2_ASAP7_75t_$gate_flavour \
        [list A [eco_pin_net $previous QN]] {*}$place]
    eco_connect $flop D [eco_output_net $inverter Y]
    set previous $flop
}
set good_8 $previous

# Edges 9 and 10 in each lane: the lane's own copy of the flag beside the gate that clears the lane's
# output registers. That clear is one gate's output, the valid register's D through an inverter. The core
# reset reaches the gate late, so the dropped group joins its other input, stage_valid[4]'s complement,
# which has a cycle of its own.
foreach lane {0 1 2 3} valid $out_valids {
    set clear_gate [net_driver [output_register_clear $valid]]
    set stage_valid [eco_inst "u_mac$lane\\/stage_valid\\\[4\\\]\$_SDFF_PP0_"]
    set stage_pin {}
    foreach iterm [$clear_gate getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq [eco_pin_net $stage_valid QN]} {
            set stage_pin [[$iterm getMTerm] getName]
        }
    }
    if {$stage_pin eq ""} {
        error "[$clear_gate getName] does not take [$stage_valid getName]/QN"
    }

    set place [eco_center $clear_gate]
    set partner [nearest_register {*}$place "u_mac$lane\\\\/*\$_*"]
    set flop [eco_register "u_mac$lane\\/rows_good_9\$_DFF_P_" $partner {*}$place]
    set inverter [eco_gate eco1_mac${lane}_rows_good_9_inv INVx2_ASAP7_75t_$gate_flavour \
        [list A [eco_pin_net $good_8 QN]] {*}$place]
    eco_connect $flop D [eco_output_net $inverter Y]
    set gate [eco_gate eco1_mac${lane}_invalid OR2x2_ASAP7_75t_$gate_flavour \
        [list A [eco_pin_net $stage_valid QN] B [eco_pin_net $flop QN]] {*}$place]
    eco_connect $clear_gate $stage_pin [eco_output_net $gate Y]
}

# Edge 11: the capture record's valid bit is cleared with the corrected sample when lane 2 (the lanes are
# equal, and lane 2's register is nearest the capture stage) drops the group. At slot 1 the register holds
# its value, so D becomes D and not (slot 1 and not corr_valid).
set slot_one_or_valid [eco_gate eco1_capture_valid_nand NAND3xp33_ASAP7_75t_$gate_flavour [list \
    A [eco_pin_net [lindex $slots 1] QN] B [eco_pin_net [lindex $slots 2] QN] C [eco_pin_net [lindex $out_valids 2] QN]] \
    {*}[eco_center $staged_valid]]
set capture_keep [eco_gate eco1_capture_valid_keep OA21x2_ASAP7_75t_$gate_flavour [list \
    A1 [eco_pin_net [lindex $slots 0] QN] A2 [eco_output_net $slot_one_or_valid Y] B [eco_pin_net $staged_valid D]] \
    {*}[eco_center $staged_valid]]
eco_connect $staged_valid D [eco_output_net $capture_keep Y]
