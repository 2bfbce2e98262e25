# ECO 2 on ECO 1's routed database: CTRL.KEEP_BAD_ROWS, built from spare cells of release 1.2 alone
#
# Every cell keeps its master, name and place. The spares that the change uses are found by kind and place,
# their inputs are taken off the cluster's tie net, and their pins joined to the logic that they serve. The
# flops store their RTL values (D is the next value, QN its complement), as the synthesized registers do.

set ::eco_prefix eco2
set ::eco_used_spares {}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "[$net getName] has no driver"
}

proc master_of {inst} {
    [$inst getMaster] getName
}

# The nearest unused spare of a kind (INVx2, NAND2x1, SDFHx1, ...) to (x, y) whose pins the router can reach,
# free to be rewired
proc spare {kind x y} {
    set candidates {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match "spare_*_$kind" [$inst getName]] && $inst ni $::eco_used_spares} {
            lassign [eco_center $inst] cx cy
            lappend candidates [list [expr {abs($cx - $x) + abs($cy - $y)}] $inst]
        }
    }
    foreach candidate [lsort -real -index 0 $candidates] {
        set inst [lindex $candidate 1]
        if {[pins_reachable $inst]} {
            lappend ::eco_used_spares $inst
            $inst setDoNotTouch 0
            return $inst
        }
        puts "ECO 2: [$inst getName] passed over, a pin has every M2 track above it taken"
    }
    error "no spare $kind left"
}

# The cell's output has an M2 track above it that no other wire uses within a track's spacing. Spare outputs
# were left open, so M2 wires may cover them and hold every access to them. The inputs were routed to the tie
# net, which is routed again once the spare leaves it, so its wires do not count.
proc pins_reachable {inst} {
    set block [ord::get_db_block]
    set layer [[$block getTech] findLayer M2]
    set tracks [[$block findTrackGrid $layer] getGridY]
    set box [$inst getBBox]
    set tie [[lindex [lmap iterm [$inst getITerms] {
        expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}
    }] 0] getNet]
    set wires {}
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL" || $net eq $tie} {
            continue
        }
        set shapes [odb::dbWireShapeItr]
        $shapes begin $wire
        set shape [odb::dbShape]
        while {[$shapes next $shape]} {
            if {![$shape isVia] && [$shape getTechLayer] eq $layer && [$shape xMax] >= [$box xMin]
                && [$shape xMin] <= [$box xMax] && [$shape yMax] >= [$box yMin] && [$shape yMin] <= [$box yMax]} {
                lappend wires [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    set clearance [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || ![$iterm isOutputSignal]} {
            continue
        }
        set pin [$iterm getBBox]
        set free 0
        foreach y $tracks {
            if {$y < [$pin yMin] || $y > [$pin yMax]} {
                continue
            }
            set taken 0
            foreach wire $wires {
                lassign $wire wx0 wy0 wx1 wy1
                if {$wx1 > [$pin xMin] && $wx0 < [$pin xMax]
                    && $wy1 > $y - $clearance && $wy0 < $y + $clearance} {
                    set taken 1
                    break
                }
            }
            if {!$taken} {
                set free 1
                break
            }
        }
        if {!$free} {
            return 0
        }
    }
    return 1
}

# A spare's output on a net of its own
proc spare_output {inst pin name} {
    set net [eco_net "${::eco_prefix}_$name"]
    eco_connect $inst $pin $net
    return $net
}

# A net for a load at (x, y): the net itself if its driver is within reach, else the output of a spare buffer
# beside the driver, which one far load or several share. A gate drives about 50 um of wire within the slew
# limit at SS.
set ::reach 50.0

proc spare_reach {net x y} {
    lassign [eco_center [net_driver $net]] dx dy
    if {abs($dx - $x) + abs($dy - $y) <= $::reach} {
        return $net
    }
    if {![info exists ::far_copies($net)]} {
        set buffer [spare BUFx4 $dx $dy]
        eco_connect $buffer A $net
        set name [string map {\\ "" / _ \[ _ \] _ $ _} [regsub "^${::eco_prefix}_" [$net getName] {}]]
        set ::far_copies($net) [spare_output $buffer Y ${name}_far]
    }
    return $::far_copies($net)
}

# The net and its copies through buffers and inverters, as {net inverted} pairs
proc net_copies {net} {
    set copies [list [list $net 0]]
    set queue $copies
    while {$queue ne ""} {
        set queue [lassign $queue entry]
        lassign $entry current inverted
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} [master_of $inst]]} {
                continue
            }
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL"} {
                continue
            }
            set copy [list $output [expr {[string match INV* [master_of $inst]] ? !$inverted : $inverted}]]
            lappend copies $copy
            lappend queue $copy
        }
    }
    return $copies
}

proc is_copy {net source inverted} {
    expr {[list $net $inverted] in [net_copies $source]}
}

# Whether a net's wire has a shape on M6 or above, which ECO 2 holds
proc wire_above_m5 {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    set shape [odb::dbShape]
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set layer [$via getTopLayer]
        } else {
            set layer [$shape getTechLayer]
        }
        if {[$layer getRoutingLevel] > 5} {
            return 1
        }
    }
    return 0
}

# The copy of a net with the given polarity whose driver is nearest (x, y), among those whose wire stays on M5
# and below, since the copy is routed again
proc nearest_copy {net inverted x y} {
    set best {}
    set best_distance {}
    foreach copy [net_copies $net] {
        lassign $copy candidate polarity
        if {$polarity != $inverted || [wire_above_m5 $candidate]} {
            continue
        }
        lassign [eco_center [net_driver $candidate]] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
            set best $candidate
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no copy of [$net getName] with polarity $inverted"
    }
    return $best
}

# The copy of a net with the given polarity, within reach of (x, y) and on M5 and below, whose late arrival is
# earliest; the nearest copy if none is within reach
proc earliest_copy {net inverted x y} {
    set best {}
    set best_arrival {}
    foreach copy [net_copies $net] {
        lassign $copy candidate polarity
        if {$polarity != $inverted || [wire_above_m5 $candidate]} {
            continue
        }
        set driver [net_driver $candidate]
        lassign [eco_center $driver] cx cy
        if {abs($cx - $x) + abs($cy - $y) > $::reach} {
            continue
        }
        set pin [get_pins -of_objects [get_nets [string map {\\ {}} [$candidate getName]]] -filter "direction == output"]
        set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
        if {$best_arrival eq "" || $arrival < $best_arrival} {
            set best $candidate
            set best_arrival $arrival
        }
    }
    if {$best eq ""} {
        return [nearest_copy $net $inverted $x $y]
    }
    return $best
}

# Registers that a net depends on, through combinational cells
proc cone_registers {net} {
    set registers {}
    set seen {}
    set queue [list $net]
    while {$queue ne ""} {
        set queue [lassign $queue current]
        if {$current in $seen} {
            continue
        }
        lappend seen $current
        set driver [net_driver $current]
        if {[string match SDF* [master_of $driver]]} {
            lappend registers [$driver getName]
            continue
        }
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend queue [$iterm getNet]
            }
        }
    }
    lsort -unique $registers
}

proc expect {condition message} {
    if {![uplevel 1 [list expr $condition]]} {
        error "ECO 2: $message"
    }
}

# Registers that the change joins
set est_enable [eco_inst {u_apb\/est_enable$_DFFE_PP_}]
set write_data_2 [eco_inst {u_apb\/access_wdata\[2\]$_DFFE_PP_}]
set write_data_1 [eco_inst {u_apb\/access_wdata\[1\]$_DFFE_PP_}]
set read_data_2 [eco_inst {u_apb\/read_data\[2\]$_DFFE_PP_}]
set rows_good_6 [eco_inst {rows_good_6$_DFF_P_}]

# EST_EN's next state is (A1 & A2 & A3) | (B1 & B2): A1 the CTRL write enable or the core reset, A2 the
# reset's complement, A3 the write data's bit 1, B1 EST_EN and B2 A1's complement
set est_next [net_driver [eco_pin_net $est_enable D]]
expect {[string match AO32* [master_of $est_next]]} "EST_EN's D is not an AO32"
set enable [eco_pin_net $est_next A1]
set not_reset [eco_pin_net $est_next A2]
set not_enable [eco_pin_net $est_next B2]
expect {[is_copy [eco_pin_net $est_next A3] [eco_pin_net $write_data_1 QN] 1]} "AO32 A3 is not the write data's bit 1"
expect {[is_copy [eco_pin_net $est_next B1] [eco_pin_net $est_enable QN] 1]} "AO32 B1 is not EST_EN"
expect {[is_copy $not_enable $enable 1]} "AO32 B2 is not the complement of A1"

# KEEP_BAD_ROWS: the spare flop beside EST_EN, on its clock leaf. Its next state is
# not ((enable and not data) or (not enable and not keep)), where data = write bit 2 out of reset.
lassign [eco_center $est_enable] x y
set keep [spare SDFHx1 $x $y]
set ::eco_registers [list [list [$keep getName] {u_apb/keep_bad_rows$_DFFE_PP_}]]
set keep_n [spare_output $keep QN keep_bad_rows_n]
eco_connect $keep CLK [eco_pin_net $est_enable CLK]

set data_gate [spare NAND2x1 $x $y]
eco_connect $data_gate A $not_reset
eco_connect $data_gate B [nearest_copy [eco_pin_net $write_data_2 QN] 1 $x $y]
set data_n [spare_output $data_gate Y keep_bad_rows_data_n]

set select [spare AOI22xp5 $x $y]
eco_connect $select A1 $enable
eco_connect $select A2 $data_n
eco_connect $select B1 $not_enable
eco_connect $select B2 $keep_n
eco_connect $keep D [spare_output $select Y keep_bad_rows_next]

# Scan: the flop goes on EST_EN's chain right after it, which is one of the shortest clk_core chains
set ::eco_chains {}
set chain_file [open $base_build_dir/scan_chains.txt]
while {[gets $chain_file line] >= 0} {
    if {![string match #* $line]} {
        lappend ::eco_chains $line
    }
}
close $chain_file
set lengths {}
foreach entry $::eco_chains {
    lassign $entry chain position name clock
    if {$clock eq "clk_core"} {
        dict incr lengths $chain
    }
}
set shortest [tcl::mathfunc::min {*}[dict values $lengths]]
set position [lsearch -index 2 $::eco_chains {u_apb/est_enable$_DFFE_PP_}]
set chain [lindex $::eco_chains $position 0]
expect {[dict get $lengths $chain] == $shortest} "EST_EN's chain $chain is not one of the shortest"
set next [lindex $::eco_chains [expr {$position + 1}]]
expect {[lindex $next 0] == $chain} "EST_EN ends its chain"
set successor [eco_inst [string map {/ \\/ [ \\[ ] \\]} [lindex $next 2]]]
eco_connect $keep SI [eco_pin_net $successor SI]
eco_connect $keep SE [eco_pin_net $est_enable SE]
eco_connect $successor SI $keep_n
set ::eco_chains [linsert $::eco_chains [expr {$position + 1}] \
    [list $chain {} [string map {\\ ""} [$keep getName]] clk_core]]

# Read-back: read_data[2] takes access_pending and a read and bit 2 of the read mux (0 for CTRL), or holds
# while access_pending is low. Synthesis gives its next state in one of two forms, and the new term joins each
# away from the late address decode where it can:
# - (A1 & A2 & A3) | (B1 & B2), with A1 access_pending, A2 the mux bit, A3 a read, B1 read_data[2] and B2
#   access_pending's complement (release 1.1's RTL up to commit 88ab864). The mux is the slowest path into the
#   register, so the new term goes into the hold term: B1 and B2 both take (access_pending and a read and
#   KEEP_BAD_ROWS and CTRL addressed) or (not access_pending and read_data[2]).
# - an inverter of (A1 | A2 | A3) & (B1 | B2 | B3), with access_pending and read_data[2]'s complement on the
#   A side, and on the B side access_pending's complement, a write and the mux bit's complement. The mux bit
#   reaches the OA33 last, so the new term T (access_pending and a read and KEEP_BAD_ROWS and CTRL addressed)
#   turns the A side off instead: all three A inputs take (access_pending or not read_data[2]) and not T. The
#   five gates are one cluster's NOR2, AND2, NAND2, OAI22 and inverter, with the write flag, whose only copy
#   on M5 and below comes late, in the last gate of T. A load on the write flag's register output, or a buffer
#   there, slowed the other read_data bits by 20 to 47 ps. Put after the OA33, the term missed setup at 625 ps by 34
#   ps with one gate and by 70 ps with two.
set access_pending [eco_inst {u_apb\/access_pending$_DFF_P_}]
set access_write [eco_inst {u_apb\/access_write$_DFFE_PP_}]
set read_next [net_driver [eco_pin_net $read_data_2 D]]
if {[string match AO32* [master_of $read_next]]} {
    set read_form sum
    set pending [eco_pin_net $read_next A1]
    set not_pending [eco_pin_net $read_next B2]
    expect {[is_copy $pending [eco_pin_net $access_pending QN] 1]} "AO32 A1 is not access_pending"
    expect {[is_copy $not_pending [eco_pin_net $access_pending QN] 0]} "AO32 B2 is not access_pending's complement"
    expect {[is_copy [eco_pin_net $read_next A3] [eco_pin_net $access_write QN] 0]} "AO32 A3 is not a read"
    expect {[is_copy [eco_pin_net $read_next B1] [eco_pin_net $read_data_2 QN] 1]} "AO32 B1 is not read_data\[2\]"
} else {
    set read_form product
    expect {[string match INV* [master_of $read_next]]} "read_data\[2\]'s D is neither an AO32 nor an inverter"
    set read_next [net_driver [eco_pin_net $read_next A]]
    expect {[string match OA33* [master_of $read_next]]} "read_data\[2\]'s D is not the complement of an OA33"
    set roles {}
    foreach pin {A1 A2 A3} {
        set net [eco_pin_net $read_next $pin]
        if {[is_copy $net [eco_pin_net $access_pending QN] 1]} {
            dict lappend roles pending $pin
        } elseif {[is_copy $net [eco_pin_net $read_data_2 QN] 0]} {
            dict lappend roles held $pin
        }
    }
    foreach pin {B1 B2 B3} {
        set net [eco_pin_net $read_next $pin]
        if {[is_copy $net [eco_pin_net $access_pending QN] 0]} {
            dict lappend roles idle $pin
        } elseif {[is_copy $net [eco_pin_net $access_write QN] 1]} {
            dict lappend roles write $pin
        } else {
            dict lappend roles mux $pin
        }
    }
    foreach {role count} {pending 1 held 2 idle 1 write 1 mux 1} {
        expect {[dict exists $roles $role] && [llength [dict get $roles $role]] == $count} \
            "OA33 inputs: $role on [expr {[dict exists $roles $role] ? [dict get $roles $role] : {no pin}}]"
    }
    set mux_pin [dict get $roles mux]
    set mux_net [eco_pin_net $read_next $mux_pin]
    expect {[llength [lsearch -all -inline [cone_registers $mux_net] {u_apb\\/access_address*}]] > 0} \
        "OA33 $mux_pin does not depend on the address"
}

# The CTRL address decode (low when CTRL is addressed) is the input of the CTRL write enable's gate that
# depends on access_address alone
set write_gate [net_driver [eco_pin_net [net_driver $enable] A2]]
set decode {}
foreach iterm [$write_gate getITerms] {
    if {![$iterm isInputSignal]} {
        continue
    }
    set registers [cone_registers [$iterm getNet]]
    if {[llength [lsearch -all -inline -not $registers {u_apb\\/access_address*}]] == 0} {
        set decode [$iterm getNet]
    }
}
expect {$decode ne ""} "no input of [$write_gate getName] decodes the address alone"

# KEEP_BAD_ROWS itself, for the read-back and the row check
lassign [eco_center $keep] x y
set keep_driver [spare INVx2 $x $y]
eco_connect $keep_driver A $keep_n
set keep_net [spare_output $keep_driver Y keep_bad_rows]

lassign [eco_center $read_next] x y
if {$read_form eq "sum"} {
    set read_access [spare NOR2x1 $x $y]
    eco_connect $read_access A [nearest_copy [eco_pin_net $access_pending QN] 0 {*}[eco_center $read_access]]
    eco_connect $read_access B [nearest_copy [eco_pin_net $access_write QN] 1 {*}[eco_center $read_access]]
    set read_keep [spare NAND2x1 $x $y]
    eco_connect $read_keep A [spare_reach $keep_net {*}[eco_center $read_keep]]
    eco_connect $read_keep B [spare_output $read_access Y read_access]
    set hold [spare OAI22xp5 $x $y]
    eco_connect $hold A1 [spare_output $read_keep Y read_keep_n]
    eco_connect $hold A2 [spare_reach $decode {*}[eco_center $hold]]
    eco_connect $hold B1 $pending
    eco_connect $hold B2 [eco_pin_net $read_data_2 QN]
    set hold_net [spare_output $hold Y read_data_2_hold]
    eco_connect $read_next B1 $hold_net
    eco_connect $read_next B2 $hold_net
} else {
    set read_keep [spare NOR2x1 $x $y]
    eco_connect $read_keep A [spare_reach $keep_n {*}[eco_center $read_keep]]
    eco_connect $read_keep B [spare_reach $decode {*}[eco_center $read_keep]]
    set read_access [spare AND2x2 $x $y]
    set pending_copy [earliest_copy [eco_pin_net $access_pending QN] 1 {*}[eco_center $read_access]]
    eco_connect $read_access A $pending_copy
    eco_connect $read_access B [spare_output $read_keep Y read_keep_ctrl]
    set read_other [spare NAND2x1 $x $y]
    eco_connect $read_other A [spare_output $read_access Y read_keep_access]
    eco_connect $read_other B [nearest_copy [eco_pin_net $access_write QN] 0 {*}[eco_center $read_other]]
    set read_side [spare OAI22xp5 $x $y]
    eco_connect $read_side A1 $pending_copy
    eco_connect $read_side A2 [eco_pin_net $read_data_2 QN]
    set other_n [spare_output $read_other Y read_keep_other_n]
    eco_connect $read_side B1 $other_n
    eco_connect $read_side B2 $other_n
    set read_inverter [spare INVx2 $x $y]
    eco_connect $read_inverter A [spare_output $read_side Y read_side_n]
    set side [spare_output $read_inverter Y read_side]
    foreach pin {A1 A2 A3} {
        eco_connect $read_next $pin $side
    }
}

# Row check at edge 6: rows_good_6 or KEEP_BAD_ROWS, as a NOR2 and an inverter, because the cluster beside
# rows_good_6 has its OR2's output under other wires
lassign [eco_center $rows_good_6] x y
set rows_nor [spare NOR2x1 $x $y]
eco_connect $rows_nor A [eco_pin_net $rows_good_6 D]
eco_connect $rows_nor B [spare_reach $keep_net {*}[eco_center $rows_nor]]
set rows_inverter [spare INVx2 $x $y]
eco_connect $rows_inverter A [spare_output $rows_nor Y rows_good_6_next_n]
eco_connect $rows_good_6 D [spare_output $rows_inverter Y rows_good_6_next]
