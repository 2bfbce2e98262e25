# Cells added to a routed database in the gaps that filler cells hold, and their connections

# Runs of filler cells in each row: for each row's y, a list of {orient x_start x_end {fillers}}
# The runs are read once and kept up to date by eco_place_cell.
proc eco_filler_runs {} {
    set block [ord::get_db_block]
    set orients {}
    foreach row [$block getRows] {
        dict set orients [[$row getBBox] yMin] [$row getOrient]
    }

    set by_row {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
            continue
        }
        set box [$inst getBBox]
        dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }

    set ::eco_runs {}
    dict for {y fillers} $by_row {
        set orient [dict get $orients $y]
        set runs {}
        set run {}
        foreach filler [lsort -integer -index 0 $fillers] {
            lassign $filler x0 x1 inst
            if {$run ne "" && $x0 == [lindex $run 2]} {
                lset run 2 $x1
                lset run 3 [concat [lindex $run 3] [list $inst]]
            } else {
                if {$run ne ""} {
                    lappend runs $run
                }
                set run [list $orient $x0 $x1 [list $inst]]
            }
        }
        lappend runs $run
        dict set ::eco_runs $y $runs
    }
    set ::eco_row_ys [lsort -integer [dict keys $::eco_runs]]
}

# Nearest place for a master at (x, y) in dbu, in a run of fillers that is wide enough: {row_y index left}
# Rows are searched outwards from y until a row is further away than the best place found.
proc eco_find_gap {master x y} {
    set width [$master getWidth]
    set best {}
    set best_cost {}
    set rows {}
    foreach row_y $::eco_row_ys {
        lappend rows [list [expr {abs($row_y + $::eco_row_height / 2 - $y)}] $row_y]
    }
    foreach row [lsort -integer -index 0 $rows] {
        lassign $row dy row_y
        if {$best_cost ne "" && $dy >= $best_cost} {
            break
        }
        set index 0
        foreach run [dict get $::eco_runs $row_y] {
            lassign $run orient x0 x1
            if {$x1 - $x0 >= $width} {
                set left [expr {min(max($x - $width / 2, $x0), $x1 - $width)}]
                set left [expr {$x0 + (($left - $x0) / $::eco_site_width) * $::eco_site_width}]
                set cost [expr {abs($left + $width / 2 - $x) + $dy}]
                if {$best_cost eq "" || $cost < $best_cost} {
                    set best_cost $cost
                    set best [list $row_y $index $left]
                }
            }
            incr index
        }
    }
    if {$best eq ""} {
        error "no filler gap for [$master getName]"
    }
    return $best
}

# Adds an instance of master at the gap nearest (x, y), in um, in place of the fillers there.
# Sites of a removed filler that the cell does not cover get half-width fillers again.
proc eco_place_cell {name master_name x y} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "no master $master_name"
    }
    set dbu [$block getDbUnitsPerMicron]
    lassign [eco_find_gap $master [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]] row_y index left
    set row_runs [dict get $::eco_runs $row_y]
    lassign [lindex $row_runs $index] orient x0 x1 fillers
    set right [expr {$left + [$master getWidth]}]

    set kept {}
    set refill {}
    foreach filler $fillers {
        set box [$filler getBBox]
        set fx0 [$box xMin]
        set fx1 [$box xMax]
        if {$fx1 <= $left || $fx0 >= $right} {
            lappend kept $filler
            continue
        }
        for {set site $fx0} {$site < $fx1} {incr site $::eco_site_width} {
            if {$site < $left || $site >= $right} {
                lappend refill $site
            }
        }
        lappend ::eco_removed_fillers [$filler getName]
        odb::dbInst_destroy $filler
    }

    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $left $row_y
    $inst setPlacementStatus FIRM
    lappend ::eco_added $inst

    foreach site $refill {
        set filler [odb::dbInst_create $block $::eco_filler_master "FILLER_ECO_[incr ::eco_filler_count]"]
        $filler setOrient $orient
        $filler setLocation $site $row_y
        $filler setPlacementStatus PLACED
        lappend kept $filler
    }

    # The run splits around the new cell
    set parts {}
    foreach {start end} [list $x0 $left $right $x1] {
        if {$end > $start} {
            set part {}
            foreach filler $kept {
                set box [$filler getBBox]
                if {[$box xMin] >= $start && [$box xMax] <= $end} {
                    lappend part $filler
                }
            }
            lappend parts [list $orient $start $end $part]
        }
    }
    dict set ::eco_runs $row_y [lreplace $row_runs $index $index {*}$parts]
    return $inst
}

proc eco_setup {filler_master} {
    set block [ord::get_db_block]
    set row [lindex [$block getRows] 0]
    set ::eco_site_width [[$row getSite] getWidth]
    set ::eco_row_height [[$row getSite] getHeight]
    set ::eco_filler_master [[ord::get_db] findMaster $filler_master]
    set ::eco_filler_count 0
    set ::eco_prefix eco
    set ::eco_added {}
    set ::eco_removed_fillers {}
    set ::eco_removed_cells {}
    eco_filler_runs
}

# Instances and nets by their names as the netlist gives them
proc eco_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    return $inst
}

proc eco_pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "[$inst getName]/$pin has no net"
    }
    return $net
}

proc eco_center {inst} {
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# New net, and a pin moved onto a net; the nets whose pins change are kept for routing
proc eco_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType SIGNAL
    lappend ::eco_changed_nets $net
    lappend ::eco_new_nets $net
    return $net
}

proc eco_connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        lappend ::eco_changed_nets $old
    }
    $iterm connect $net
    lappend ::eco_changed_nets $net
}

# A net for a load at (x, y): the net itself if its driver is within reach (um), else a buffer's output, the
# buffer placed beside the driver so that the long wire has a strong driver. One buffer serves every far
# load of a net.
proc eco_reach {net x y reach buffer_master} {
    set driver {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq ""} {
        error "[$net getName] has no driver"
    }
    lassign [eco_center $driver] dx dy
    if {abs($dx - $x) + abs($dy - $y) <= $reach} {
        return $net
    }
    if {![info exists ::eco_far_copies($net)]} {
        set name "${::eco_prefix}_buffer_[string map {\\ "" / _ \[ _ \] _ \$ _} [$net getName]]"
        set buffer [eco_place_cell $name $buffer_master $dx $dy]
        eco_connect $buffer A $net
        set copy [eco_net "${name}_out"]
        eco_connect $buffer Y $copy
        set ::eco_far_copies($net) $copy
    }
    return $::eco_far_copies($net)
}

# Takes a placed cell out and fills its sites, so that its gap can take a new cell
proc eco_free_cell {inst} {
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box xMax] [$box yMin]] x0 x1 y
    set orient [$inst getOrient]
    lappend ::eco_removed_cells [$inst getName]
    odb::dbInst_destroy $inst
    for {set site $x0} {$site < $x1} {incr site $::eco_site_width} {
        set filler [odb::dbInst_create [ord::get_db_block] $::eco_filler_master "FILLER_ECO_[incr ::eco_filler_count]"]
        $filler setOrient $orient
        $filler setLocation $site $y
        $filler setPlacementStatus PLACED
    }
    eco_filler_runs
}
