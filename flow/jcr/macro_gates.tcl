# Clock gates of the SRAM macros in the low-power revision, put into the compact's clock tree
#
# In the compact each macro has a leaf buffer of its own. Its gate takes that buffer's place, input net and
# output net, so that the macro keeps about the compact's clock arrival and the rest of the tree, the port
# registers' branches included, stays as the compact built it. Of the strong gate cells, the one that brings
# the macro's early clock arrival closest to the compact's is kept. Early arrivals are the fast corner's,
# and the late arrival at a gated pin would count the enable's path.

set gate_masters {ICGx5_ASAP7_75t_R ICGx6p67DC_ASAP7_75t_R ICGx8DC_ASAP7_75t_R}
set enable_master OR2x2_ASAP7_75t_R
set port_shift_limit 2.0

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

# Nets that carry a signal through buffers and inverters from its source net: {net inverted} pairs
proc signal_copies {source} {
    set copies [list [list $source 0]]
    set seen [dict create [$source getName] 1]
    for {set index 0} {$index < [llength $copies]} {incr index} {
        lassign [lindex $copies $index] net inverted
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set cell [[[$iterm getInst] getMaster] getName]
            if {[string match BUF* $cell]} {
                set flip 0
            } elseif {[string match INV* $cell]} {
                set flip 1
            } else {
                continue
            }
            foreach output [[$iterm getInst] getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                set next [$output getNet]
                if {[dict exists $seen [$next getName]]} continue
                dict set seen [$next getName] 1
                lappend copies [list $next [expr {$inverted ^ $flip}]]
            }
        }
    }
    return $copies
}

# The copy of a signal of the wanted polarity whose driver lies nearest to (x, y)
proc nearest_copy {copies inverted x y} {
    set best ""
    set best_distance ""
    foreach copy $copies {
        lassign $copy net polarity
        if {$polarity != $inverted} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            lassign [eco_center [$iterm getInst]] dx dy
            set distance [expr {abs($dx - $x) + abs($dy - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        error "no copy of polarity $inverted among [llength $copies] nets"
    }
    return $best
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

proc port_arrivals {} {
    lmap pin $::port_clocks { get_property [get_pins $pin] arrival_min_rise }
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
# The core reset register has only an inverted output, so its true copies lie behind an odd number of
# inverters.
set reset_copies [signal_copies [eco_pin_net [eco_inst u_clkgen/core_rst\$_DFFE_PP_] QN]]
set scan_copies [signal_copies [[$block findBTerm scan_en] getNet]]

estimate_parasitics -placement
set port_baseline [port_arrivals]

set gate_report {}
foreach macro $macros {
    set wrapper [file dirname $macro]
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

    set cell [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $gate_masters 0]] $wrapper/u_gate/u_cell]
    set enable [odb::dbInst_create $block [[ord::get_db] findMaster $enable_master] $wrapper/u_gate/_02_]
    foreach new [list $cell $enable] {
        $new setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $new setPlacementStatus PLACED
        lappend ::macro_gate_cells $new
    }
    odb::dbInst_destroy $leaf

    set enable_net [eco_net $wrapper/u_gate/_01_]
    eco_connect $enable A [eco_pin_net $inst ce_in]
    eco_connect $enable B [nearest_copy $reset_copies 1 $x $y]
    eco_connect $enable Y $enable_net
    eco_connect $cell ENA $enable_net
    eco_connect $cell SE [nearest_copy $scan_copies 0 $x $y]
    eco_connect $cell CLK $tap
    eco_connect $cell GCLK $leaf_net

    # The gate cell closest to the compact's arrival that keeps the port registers', else the one that moves
    # them least
    set best ""
    foreach master $gate_masters {
        $cell swapMaster [[ord::get_db] findMaster $master]
        estimate_parasitics -placement
        set arrival [get_property [get_pins $macro/clk] arrival_min_rise]
        set shift [port_shift $port_baseline]
        set cost [expr {$shift > $port_shift_limit ? 1000.0 + $shift : abs($arrival - $target)}]
        if {$best eq "" || $cost < $best_cost} {
            set best $master
            set best_cost $cost
            set best_arrival $arrival
            set best_shift $shift
        }
    }
    $cell swapMaster [[ord::get_db] findMaster $best]
    lappend gate_report [format "%-36s %-24s for %-24s early arrival %.1f ps (compact %.1f), ports %.2f ps" \
        $macro $best $leaf_name $best_arrival $target $best_shift]
}
puts [join $gate_report \n]

estimate_parasitics -placement
set shift [port_shift $port_baseline]
lappend gate_report [format "port registers (%d): early arrival moved up to %.2f ps" [llength $port_clocks] $shift]
if {$shift > $port_shift_limit} {
    error [format "the gates moved the port registers' clock arrival by %.2f ps" $shift]
}
