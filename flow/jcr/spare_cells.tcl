# Spare cells for metal-only changes after ECO 1
#
# Clusters of a fixed mix sit on a grid over the standard-cell area, with a second grid at half the pitch
# over the units where a late fix is most likely. Each cluster's inputs are tied low by its own tie cell.
# The spare flop's clock is tied low like its other inputs, and it stays off the scan chains. On a leaf of
# the tree its load cost a critical path 10 ps in the first trial, so a change that uses it joins it to the
# nearest leaf and chain, as ECO 1 does for its own registers.

set spare_mix {
    INVx2 BUFx4 NAND2x1 NOR2x1 AND2x2 OR2x2 XOR2xp5 XNOR2xp5 AOI22xp5 OAI22xp5 SDFHx1
}
set spare_flavour R

# Grid pitch in um: a spare joins logic up to one pitch away (half a pitch in x and in y) and drives back as
# far, so two pitches of buffered wire at about 0.4 ps/um stay near 60 ps, a tenth of 625 ps, at 70 um.
# The base grid is denser than that, at 40 um, and the dense grid's clusters bring the total to about 1% of
# the placed cells.
set spare_pitch 40.0
set dense_pitch 20.0
set dense_units {
    {u_mac?\\/stage_valid*} {u_mac?\\/out_*} {u_cal\\/u_capture\\/*} {u_apb\\/*} {u_est\\/*}
}

# Bounding box of a unit's cells, in um
proc unit_box {pattern} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set box {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match $pattern [$inst getName]]} {
            continue
        }
        set bbox [$inst getBBox]
        set corners [list [expr {[$bbox xMin] / double($dbu)}] [expr {[$bbox yMin] / double($dbu)}] \
            [expr {[$bbox xMax] / double($dbu)}] [expr {[$bbox yMax] / double($dbu)}]]
        if {$box eq ""} {
            set box $corners
        } else {
            set box [list [expr {min([lindex $box 0], [lindex $corners 0])}] \
                [expr {min([lindex $box 1], [lindex $corners 1])}] \
                [expr {max([lindex $box 2], [lindex $corners 2])}] \
                [expr {max([lindex $box 3], [lindex $corners 3])}]]
        }
    }
    if {$box eq ""} {
        error "no cells match $pattern"
    }
    return $box
}

# Cluster centres: the base grid over the core, then the dense grid inside each unit's box, half a dense
# pitch from the base points
set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set core_box [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
    [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
set spare_sites {}
for {set x [expr {[lindex $core_box 0] + $spare_pitch / 2}]} {$x < [lindex $core_box 2]} {set x [expr {$x + $spare_pitch}]} {
    for {set y [expr {[lindex $core_box 1] + $spare_pitch / 2}]} {$y < [lindex $core_box 3]} {set y [expr {$y + $spare_pitch}]} {
        lappend spare_sites [list $x $y]
    }
}
foreach pattern $dense_units {
    lassign [unit_box $pattern] x0 y0 x1 y1
    for {set x [expr {$x0 + $dense_pitch / 2}]} {$x < $x1} {set x [expr {$x + $dense_pitch}]} {
        for {set y [expr {$y0 + $dense_pitch / 2}]} {$y < $y1} {set y [expr {$y + $dense_pitch}]} {
            set near 0
            foreach site $spare_sites {
                if {abs([lindex $site 0] - $x) + abs([lindex $site 1] - $y) < $dense_pitch} {
                    set near 1
                    break
                }
            }
            if {!$near} {
                lappend spare_sites [list $x $y]
            }
        }
    }
}

# Clusters
set cluster 0
foreach site $spare_sites {
    lassign $site x y
    set tie [eco_place_cell "spare_${cluster}_tie" TIELOx1_ASAP7_75t_$spare_flavour $x $y]
    set tie_net [eco_output_net $tie L]
    set index 0
    foreach kind $spare_mix {
        set cell [eco_place_cell "spare_${cluster}_[incr index]_$kind" ${kind}_ASAP7_75t_$spare_flavour $x $y]
        foreach iterm [$cell getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            eco_connect $cell [[$iterm getMTerm] getName] $tie_net
        }
        $cell setDoNotTouch 1
        lappend ::eco_spares $cell
    }
    $tie setDoNotTouch 1
    lappend ::eco_spares $tie
    incr cluster
}
puts "spare cells: $cluster clusters, [llength $::eco_spares] cells"
