# Floorplan steps shared by the layouts: every macro placed, rows and taps, the power grid, and the
# procedures that place pins by rule. Sourced at the top level of a layout's floorplan script once its
# macros are placed.

# Every macro of the netlist has its place.
set unplaced [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "FIRM"} continue
    $inst getName
}]
if {[llength $unplaced]} {
    error "macros left unplaced: $unplaced"
}

# Rows and taps
# Rows are cut a halo away from every macro, which keeps cells off the macro edges.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Power grid
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch $m7_strap_pitch -offset 2.0
# M8 carries no signals, so its straps repeat at the M6 pitch and feed the M7 straps every 5.4 um. At 21.6 um
# the drop at 1.6 GHz reached 2.25%, above the block's share of 1.93%.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Vias between M6 and M7 at the default 66 nm pitch break the deck's cut spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
# And so do those between M8 and M9 at theirs.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# The core's M5 straps cross the macros, whose supply pins are M4 bars across their full width.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram.*} -halo $macro_halo
add_pdn_connect -grid sram -layers {M4 M5}
pdngen

# Pins
# Every signal pin is placed by rule, so that the pin order is the same in every build. West and east pins
# are M4, north and south pins M5, each centred on a track of its layer. A group is spread over the stretch
# of edge given to it at the widest pitch that is a whole number of tracks, and centred in that stretch.
set tech [$db getTech]
set pin_length 0.084
set pin_width 0.024
set die_right [expr {$core_right + $core_margin}]
set die_top [expr {$core_top + $core_margin}]

proc track_step {layer direction} {
    set grid [$::block findTrackGrid [$::tech findLayer $layer]]
    if {$direction eq "x"} {
        lassign [$grid getGridPatternX 0] origin count step
    } else {
        lassign [$grid getGridPatternY 0] origin count step
    }
    list [expr {double($origin) / $::dbu}] [expr {double($step) / $::dbu}]
}

# Stretches of an edge that the core's straps on a layer block, widened by one track each side
proc strap_spans {layer} {
    set spans {}
    foreach net_name {VDD VSS} {
        foreach swire [[$::block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
                lappend spans [list [expr {double([$box xMin]) / $::dbu}] [expr {double([$box xMax]) / $::dbu}]]
            }
        }
    }
    return $spans
}

proc clear_of_straps {position spans clearance} {
    foreach span $spans {
        lassign $span low high
        if {$position > $low - $clearance && $position < $high + $clearance} {
            return 0
        }
    }
    return 1
}

# Places names in order from low to high along an edge, and returns the positions used.
proc place_pin_group {label names edge from to {positions {}}} {
    if {$edge in {west east}} {
        set layer [dict get $::pin_layers horizontal]
        lassign [track_step $layer y] origin step
        set spans {}
    } else {
        set layer [dict get $::pin_layers vertical]
        lassign [track_step $layer x] origin step
        set spans [strap_spans $layer]
    }
    set count [llength $names]
    if {![llength $positions]} {
        set pitch [expr {floor(($to - $from) / $count / $step + 1e-6) * $step}]
        if {$pitch < 2 * $step} {
            error "$label: $count pins do not fit between $from and $to um"
        }
        set first [expr {$from + 0.5 * ($to - $from - ($count - 1) * $pitch)}]
        set previous -1e9
        foreach name $names {
            set position [expr {$origin + ceil(($first - $origin) / $step - 1e-6) * $step}]
            set position [expr {max($position, $previous + 2 * $step)}]
            while {![clear_of_straps $position $spans $step]} {
                set position [expr {$position + $step}]
            }
            lappend positions $position
            set previous $position
            set first [expr {$first + $pitch}]
        }
        if {$previous > $to} {
            error "$label: pins run past $to um"
        }
        puts [format "Pins: %s, %d on the %s edge, %s at a pitch of %.3f um from %.3f to %.3f um" \
            $label $count $edge $layer $pitch [lindex $positions 0] $previous]
    }
    foreach name $names position $positions {
        switch $edge {
            west {
                set location [list [expr {0.5 * $::pin_length}] $position]
                set size [list $::pin_length $::pin_width]
            }
            east {
                set location [list [expr {$::die_right - 0.5 * $::pin_length}] $position]
                set size [list $::pin_length $::pin_width]
            }
            south {
                set location [list $position [expr {0.5 * $::pin_length}]]
                set size [list $::pin_width $::pin_length]
            }
            north {
                set location [list $position [expr {$::die_top - 0.5 * $::pin_length}]]
                set size [list $::pin_width $::pin_length]
            }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    }
    return $positions
}

proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits $name\[$bit\]
    }
    return $bits
}
