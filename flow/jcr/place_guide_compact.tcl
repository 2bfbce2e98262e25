# Compact layout: start of the second global placement, with the south band sliced by unit
#
# No region is made, so repair and clock buffers stay free, and the incremental placement that follows
# spreads each group from where it is put.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc macro_box {name} {
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock] && [string map {\\ {}} [$inst getName]] eq $name} {
            return [[$inst getBBox] getBox]
        }
    }
    error "no macro $name"
}

# Slices west to east: lane 0, lane 1, the centre (calibration engine), lane 2, lane 3, in proportion to the
# units' cell areas in um2 on release 1.3's routed layout (ECO 2's, without fill and taps). The APB slave
# and half the through-bus stages take room at the west end, the other half at the east end.
set lane_area [expr {918.0 + 43.7}]
set centre_area [expr {1757.0 + 212.1 + 85.3 + 4.7 + 131.7}]
set west_area [expr {271.9 + 97.3 / 2}]
set east_area [expr {97.3 / 2}]
set total_area [expr {4 * $lane_area + $centre_area + $west_area + $east_area}]

set core [$block getCoreArea]
set margin [expr {round(1.0 * $dbu)}]
set band_top [expr {[[macro_box u_coef0/u_bank_a_wide/u_macro] yMin] - round($macro_halo * $dbu) - $margin}]
set band_bottom [expr {[$core yMin] + $margin}]
set band_width [expr {[$core xMax] - [$core xMin]}]
set edges [list [expr {[$core xMin] + round($band_width * $west_area / $total_area)}]]
foreach area [list $lane_area $lane_area $centre_area $lane_area $lane_area] {
    lappend edges [expr {[lindex $edges end] + round($band_width * $area / $total_area)}]
}
set slices [dict create]
foreach name {lane0 lane1 engine lane2 lane3} left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    dict set slices $name [list [expr {$left + $margin}] $band_bottom [expr {$right - $margin}] $band_top]
}

# A lane's coefficient unit at the foot of its channels: from its bank A 256x128's pin edge to the far
# side of the stack channel beside it, over the band's top 12 um
set coef_depth [expr {round(12.0 * $dbu)}]
set stack_partner {0 1 1 0 2 3 3 2}
for {set lane 0} {$lane < 4} {incr lane} {
    set channel_west [[macro_box u_coef$lane/u_bank_a_wide/u_macro] xMax]
    set channel_east [[macro_box u_coef$lane/u_bank_b_wide/u_macro] xMin]
    set stack [macro_box u_coef$lane/u_bank_a_narrow/u_macro]
    set partner [macro_box u_coef[dict get $stack_partner $lane]/u_bank_a_narrow/u_macro]
    set west [expr {min($channel_west, [$stack xMin], [$partner xMin])}]
    set east [expr {max($channel_east, [$stack xMax], [$partner xMax])}]
    dict set slices coef$lane [list $west [expr {$band_top - $coef_depth}] $east $band_top]
}

# Groups by name
set groups [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {FIRM FIXED LOCKED COVER}} continue
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^u_mac(\d)/} $name -> lane]} {
        dict lappend groups lane$lane $inst
    } elseif {[regexp {^u_coef(\d)/} $name -> lane]} {
        dict lappend groups coef$lane $inst
    } elseif {[regexp {^u_window/window_reg\[(\d+)\]} $name -> bit]} {
        dict lappend groups lane[expr {$bit / 120}] $inst
    } elseif {[string match u_cal/* $name]} {
        dict lappend groups engine $inst
    }
}

# Each group scaled from the box that holds 90% of it into its area
proc quantile {values fraction} {
    set sorted [lsort -integer $values]
    lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]
}
dict for {group insts} $groups {
    lassign [dict get $slices $group] left bottom right top
    set xs [lmap inst $insts { lindex [$inst getLocation] 0 }]
    set ys [lmap inst $insts { lindex [$inst getLocation] 1 }]
    set x0 [quantile $xs 0.05]
    set x1 [quantile $xs 0.95]
    set y0 [quantile $ys 0.05]
    set y1 [quantile $ys 0.95]
    set sx [expr {double($right - $left) / max(1, $x1 - $x0)}]
    set sy [expr {double($top - $bottom) / max(1, $y1 - $y0)}]
    foreach inst $insts x $xs y $ys {
        set nx [expr {min($right, max($left, round($left + ($x - $x0) * $sx)))}]
        set ny [expr {min($top, max($bottom, round($bottom + ($y - $y0) * $sy)))}]
        $inst setLocation $nx $ny
        $inst setPlacementStatus PLACED
    }
    puts [format "Place guide: %-7s %5d cells into %.1f..%.1f x %.1f..%.1f um" $group [llength $insts] \
        [expr {$left / double($dbu)}] [expr {$right / double($dbu)}] [expr {$bottom / double($dbu)}] \
        [expr {$top / double($dbu)}]]
}
