# Floorplan steps shared by the layouts: grid steps, the outline from the block settings with the starting
# utilization, and the floorplan itself. Sourced at the top level of a layout's floorplan script.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.270
set macro_pin_pitch 0.048

proc to_grid {value step {round floor}} {
    if {$round eq "ceil"} {
        return [expr {ceil($value / $step - 1e-6) * $step}]
    }
    expr {floor($value / $step + 1e-6) * $step}
}

# Outline
# The frozen core of the block settings. The starting utilization is reported against its target, with
# flops counted at the size of the scan twins that the scan swap puts in before placement starts.
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(.+)$} [$master getName] -> drive flavour]} {
        set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {$core_width * $core_height}]
puts [format "Floorplan: core %.3f x %.3f um (%.0f um2), die margin %.2f um" \
    $core_width $core_height $core_area $core_margin]
puts [format "Floorplan: cells %.0f um2 + macros %.0f um2 = %.0f um2, starting utilization %.1f%% (target %.0f%%)" \
    $cell_area $macro_area [expr {$cell_area + $macro_area}] \
    [expr {100 * ($cell_area + $macro_area) / $core_area}] [expr {100 * $utilization}]]

set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
initialize_floorplan -site $site \
    -die_area [list 0 0 [expr {$core_right + $core_margin}] [expr {$core_top + $core_margin}]] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl

# A macro at (x, y) in um, in an orientation, on the placement grid and its pins on their tracks. Macro
# widths are no multiple of the site, so a macro whose west edge meets a column edge rounds up onto the
# grid (round ceil) and one whose east edge meets it rounds down.
proc place_sram {master pattern x y orient {round floor}} {
    set cells [get_cells -quiet -filter "ref_name == $master" $pattern]
    if {[llength $cells] != 1} {
        error "expected one $master at $pattern, found [llength $cells]"
    }
    set inst [sta::sta_to_db_inst [lindex $cells 0]]
    # A west-side macro stands one site in from its column edge. The east-side macro of the column to
    # its west ends 20 nm short of that edge, which breaks the M4 spacing between their obstructions.
    if {$round eq "ceil"} {
        set x [expr {$x + $::site_width}]
    }
    set x [to_grid [expr {$x - $::core_left}] $::site_width $round]
    set y [to_grid [expr {$y - $::core_bottom}] $::row_height]
    # The macros' M4 pins lie on the M4 tracks only when the macro stands on a multiple of their pitch,
    # so the row position is rounded down once more. Off the tracks the router finds no way into them.
    set y [to_grid [expr {$::core_bottom + $y}] $::macro_pin_pitch]
    place_macro -macro_name [$inst getName] -orientation $orient -exact \
        -location [list [expr {$::core_left + $x}] $y]
    $inst setPlacementStatus FIRM
}
