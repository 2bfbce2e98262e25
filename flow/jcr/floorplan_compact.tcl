# Mbira-JCR compact floorplan: a macro band along the north edge over a south band of logic

source flow/lib/floorplan_outline.tcl

# Macro band
# Every macro has its pins on one long edge (M4, with M1 to M4 obstructed), so each macro column must face
# a gap. West to east: A0 | ch0 | B0 S0 | s01 | S1 A1 | ch1 | B1 C0 | cc | C1 A2 | ch2 | B2 S2 | s23 | S3 A3 |
# ch3 | B3, where A and B are a lane's 256x128 macros, S its two 256x32 macros stacked and C the capture
# block's columns. Fourteen pin edges face seven gaps, and the outer backs face the die edges.
set wide_width 16.72
set wide_height 84.0
set narrow_width 8.36
set narrow_height 42.0
set capture_width 16.72
set capture_height 42.0
set macro_gap 2.16
# Backs stand apart by ten sites, clear of the M4 spacing between the two macros' obstructions.
set back_gap 0.54
# A lane channel and the centre channel face a 256x128 pair or the capture block (about 530 pins each), a
# stack channel four 256x32 macros (about 300), so a stack channel gives 1.2 um to the others.
set stack_less 1.2
set columns {
    {wide u_coef0/u_bank_a_wide MY} lane {wide u_coef0/u_bank_b_wide R0} back
    {stack {u_coef0/u_bank_a_narrow u_coef0/u_bank_b_narrow} MY} stack
    {stack {u_coef1/u_bank_a_narrow u_coef1/u_bank_b_narrow} R0} back
    {wide u_coef1/u_bank_a_wide MY} lane {wide u_coef1/u_bank_b_wide R0} back
    {capture {u_cal/u_capture0 u_cal/u_capture2} MY} lane {capture {u_cal/u_capture1 u_cal/u_capture3} R0} back
    {wide u_coef2/u_bank_a_wide MY} lane {wide u_coef2/u_bank_b_wide R0} back
    {stack {u_coef2/u_bank_a_narrow u_coef2/u_bank_b_narrow} MY} stack
    {stack {u_coef3/u_bank_a_narrow u_coef3/u_bank_b_narrow} R0} back
    {wide u_coef3/u_bank_a_wide MY} lane {wide u_coef3/u_bank_b_wide R0}
}
set column_widths {wide 16.72 stack 8.36 capture 16.72}
set macro_width 0.0
set counts {lane 0 stack 0 back 0}
foreach column $columns {
    if {[llength $column] > 1} {
        set macro_width [expr {$macro_width + [dict get $column_widths [lindex $column 0]]}]
    } else {
        dict incr counts $column
    }
}
set free [expr {$core_width - $macro_width - [dict get $counts back] * $back_gap \
    + [dict get $counts stack] * $stack_less}]
set lane_gap [expr {$free / ([dict get $counts lane] + [dict get $counts stack])}]
set stack_gap [expr {$lane_gap - $stack_less}]
if {$stack_gap < 2 * $macro_halo + 3.0} {
    error "core of $core_width um leaves stack channels of $stack_gap um"
}
puts [format "Floorplan: macro band of %.2f um of macros, %d lane and centre channels of %.3f um, %d stack\
    channels of %.3f um, %d backs %.2f um apart" $macro_width [dict get $counts lane] $lane_gap \
    [dict get $counts stack] $stack_gap [dict get $counts back] $back_gap]

# Every macro's foot stands on one line, so that the band below is a rectangle. A stack's lower macro
# stands on it and the upper one a macro gap above.
set band_foot [expr {$core_top - $wide_height - $macro_gap}]
set gaps {}
set x $core_left
foreach column $columns {
    if {[llength $column] == 1} {
        set width [dict get [list lane $lane_gap stack $stack_gap back $back_gap] $column]
        if {$column ne "back"} {
            lappend gaps [list $column $x [expr {$x + $width}]]
        }
        set x [expr {$x + $width}]
        continue
    }
    lassign $column kind names orient
    set round [expr {$orient eq "MY" ? "ceil" : "floor"}]
    # A column against the core's east edge rounds down onto the grid, any other stays where it falls.
    switch $kind {
        wide {
            place_sram fakeram_256x128 $names/* $x $band_foot $orient $round
        }
        stack {
            lassign $names upper lower
            place_sram fakeram7_256x32 $lower/* $x $band_foot $orient $round
            place_sram fakeram7_256x32 $upper/* $x [expr {$band_foot + $narrow_height + $macro_gap}] $orient $round
        }
        capture {
            lassign $names upper lower
            place_sram fakeram_256x64 $lower/* $x $band_foot $orient $round
            place_sram fakeram_256x64 $upper/* $x [expr {$band_foot + $capture_height + $macro_gap}] $orient $round
        }
    }
    set x [expr {$x + [dict get $column_widths $kind]}]
}
if {$x > $core_right + 1e-6} {
    error [format "macro band ends at %.3f um, past the core's %.3f um" $x $core_right]
}
set band_top [expr {$band_foot - $macro_halo}]
puts [format "Floorplan: macro foot at %.3f um, south band %.3f um tall" $band_foot [expr {$band_top - $core_bottom}]]
foreach gap $gaps {
    puts [format "Floorplan: %s channel from %.3f to %.3f um" {*}$gap]
}

# Macros at their places, with the macro procedures' edges
proc macro_edge {pattern side} {
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [string map {\\ {}} [$inst getName]]]} {
            set box [$inst getBBox]
            return [expr {double([expr {$side eq "west" ? [$box xMin] : [$box xMax]}]) / $::dbu}]
        }
    }
    error "no macro $pattern"
}

source flow/lib/floorplan_grid.tcl

# Pins, by release 1.3's rules on the shorter edges
# West edge: APB below the through-bus, both beside the south band, because lane 0's bank A macro backs onto
# the edge above it. The two groups share the band's height in proportion to their counts, two microns
# apart. East edge: trc_out_data level with trc_in_data.
set apb_pins [concat pclk presetn apb_sel apb_enable apb_write [bus apb_addr 12] [bus apb_wdata 32] \
    [bus apb_rdata 32] apb_ready apb_slverr]
set west_bottom [expr {$core_bottom + 1.0}]
set west_top $band_top
set west_split [expr {$west_bottom + ($west_top - $west_bottom - 2.0) * [llength $apb_pins] / \
    double([llength $apb_pins] + 128)}]
set bus_bottom [expr {$west_split + 2.0}]
set bus_rows [place_pin_group "through-bus in" [bus trc_in_data 128] west $bus_bottom $west_top]
place_pin_group "through-bus out" [bus trc_out_data 128] east $bus_bottom $west_top $bus_rows
place_pin_group APB $apb_pins west $west_bottom $west_split

# Corrected samples
# Each lane's 16 bits above its lane channel, between its two 256x128 macros; corr_valid and the scan
# outputs above the centre channel, between the capture columns.
for {set lane 0} {$lane < 4} {incr lane} {
    set left [macro_edge u_coef$lane/u_bank_a_wide/* east]
    set right [macro_edge u_coef$lane/u_bank_b_wide/* west]
    set bits [lrange [bus corr_data 64] [expr {16 * $lane}] [expr {16 * $lane + 15}]]
    place_pin_group "corr_data lane $lane" $bits north $left $right
}
place_pin_group "corr_valid and scan outputs" [concat corr_valid [bus scan_out 8]] north \
    [macro_edge u_cal/u_capture0/* east] [macro_edge u_cal/u_capture1/* west]

# ADC samples, clock and reset under the capture block, the centre of the band; test ports under lane 1's
# macros.
place_pin_group "clk_core, reset and ADC samples" [concat clk_core rst_core_n adc_valid [bus adc_data 40]] \
    south [macro_edge u_cal/u_capture0/* west] [macro_edge u_cal/u_capture1/* east]
place_pin_group "test ports" [concat test_mode scan_en [bus scan_in 8]] south \
    [macro_edge u_coef1/u_bank_a_wide/* west] [macro_edge u_coef1/u_bank_b_wide/* east]

# Every port has a pin on its own edge.
set unplaced [lmap term [$block getBTerms] {
    if {[llength [$term getBPins]] && [[lindex [$term getBPins] 0] getPlacementStatus] ne "NONE"} continue
    $term getName
}]
if {[llength $unplaced]} {
    error "ports without a pin: $unplaced"
}
