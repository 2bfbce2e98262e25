# Mbira-JCR floorplan: outline, macros, rows and taps, power grid and pins

source flow/lib/floorplan_outline.tcl

# Columns
# Four lane columns, two each side of the centre column, and the west and east edge strips for the
# through-bus registers and the APB slave. The lane channel gives way first where the core is narrow.
set wide_width 16.72
set wide_height 84.0
set narrow_width 8.36
set narrow_height 42.0
set capture_width 16.72
set capture_height 42.0
set centre_width [to_grid 45.0 $site_width]
set edge_least 4.32
set macro_gap 2.16
set lane_channel [expr {($core_width - $centre_width - 2 * $edge_least) / 4 - 2 * $wide_width}]
set lane_channel [to_grid [expr {min(28.08, $lane_channel)}] $site_width]
if {$lane_channel < 20.0} {
    error "core of $core_width um leaves lane channels of $lane_channel um"
}
set lane_width [to_grid [expr {2 * $wide_width + $lane_channel}] $site_width]
set edge_width [to_grid [expr {($core_width - 4 * $lane_width - $centre_width) / 2}] $site_width]
set centre_left [expr {$core_left + $edge_width + 2 * $lane_width}]
proc lane_left {lane} {
    set left [expr {$::core_left + $::edge_width + $lane * $::lane_width}]
    if {$lane >= 2} {
        set left [expr {$left + $::centre_width}]
    }
    return $left
}
puts [format "Floorplan: lane columns %.2f um (channel %.2f), centre %.2f um, edges %.2f um" \
    $lane_width $lane_channel $centre_width $edge_width]

# Macros
# Bank A stands on the column's west side mirrored, bank B on its east side, so that both face their pins
# (all on one long edge) into the channel. The 256x128 macros sit at the top with the 256x32 below them,
# pin edges in line. Macro widths are no multiple of the site, so a macro on the west side of its column
# rounds up onto the placement grid and one on the east side rounds down.

set wide_top [expr {$core_top - $wide_height}]
set narrow_top [expr {$wide_top - $macro_gap - $narrow_height}]
for {set lane 0} {$lane < 4} {incr lane} {
    set left [lane_left $lane]
    set right [expr {$left + $lane_width}]
    set bank u_coef$lane/u_bank
    place_sram fakeram_256x128 ${bank}_a_wide/* $left $wide_top MY ceil
    place_sram fakeram7_256x32 ${bank}_a_narrow/* [expr {$left + $wide_width - $narrow_width}] $narrow_top MY ceil
    place_sram fakeram_256x128 ${bank}_b_wide/* [expr {$right - $wide_width}] $wide_top R0
    place_sram fakeram7_256x32 ${bank}_b_narrow/* [expr {$right - $wide_width}] $narrow_top R0
}

# The capture buffer is a 2 x 2 block at the top of the centre column, pins facing its own channel.
set capture_lower [expr {$core_top - 2 * $capture_height - $macro_gap}]
set capture_upper [expr {$core_top - $capture_height}]
set centre_right [expr {$centre_left + $centre_width}]
set capture_east [expr {$centre_right - $capture_width}]
place_sram fakeram_256x64 u_cal/u_capture0/* $centre_left $capture_upper MY ceil
place_sram fakeram_256x64 u_cal/u_capture1/* $capture_east $capture_upper R0
place_sram fakeram_256x64 u_cal/u_capture2/* $centre_left $capture_lower MY ceil
place_sram fakeram_256x64 u_cal/u_capture3/* $capture_east $capture_lower R0

source flow/lib/floorplan_grid.tcl

# Through-bus
# trc_in_data[k] enters on the west edge level with trc_out_data[k] on the east edge, bit 0 lowest, so
# that abutted correctors, or the chip's wires across them, join bit for bit. The bus takes the edge
# from half-way up the narrow macros to the top corner.
set bus_bottom [expr {$narrow_top + 0.5 * $narrow_height}]
set bus_top [expr {$core_top - 1.0}]
set bus_rows [place_pin_group "through-bus in" [bus trc_in_data 128] west $bus_bottom $bus_top]
place_pin_group "through-bus out" [bus trc_out_data 128] east $bus_bottom $bus_top $bus_rows

# APB
# Below the through-bus on the west edge, by signal and in index order from the bottom, pclk first.
set apb_pins [concat pclk presetn apb_sel apb_enable apb_write [bus apb_addr 12] [bus apb_wdata 32] \
    [bus apb_rdata 32] apb_ready apb_slverr]
place_pin_group APB $apb_pins west [expr {$core_bottom + 1.0}] [expr {$bus_bottom - 2.0}]

# Corrected samples
# Each lane's 16 bits stand in index order from west to east above that lane's channel, between its two
# wide macros. corr_valid serves all four lanes and leads the scan outputs above the centre column's
# channel, between the capture macros.
for {set lane 0} {$lane < 4} {incr lane} {
    set left [expr {[lane_left $lane] + $wide_width}]
    set bits [lrange [bus corr_data 64] [expr {16 * $lane}] [expr {16 * $lane + 15}]]
    place_pin_group "corr_data lane $lane" $bits north $left [expr {$left + $lane_channel}]
}
place_pin_group "corr_valid and scan outputs" [concat corr_valid [bus scan_out 8]] north \
    [expr {$centre_left + $capture_width}] $capture_east

# ADC samples, clock and reset
# Under the centre column, where the sample window sits, with the clock and its reset at the west end.
place_pin_group "clk_core, reset and ADC samples" [concat clk_core rst_core_n adc_valid [bus adc_data 40]] \
    south $centre_left $centre_right

# Test ports
# Under lane 1, chain by chain in index order after the two mode inputs.
set test_left [lane_left 1]
place_pin_group "test ports" [concat test_mode scan_en [bus scan_in 8]] south \
    $test_left [expr {$test_left + $lane_width}]

# Every port has a pin on its own edge.
set unplaced [lmap term [$block getBTerms] {
    if {[llength [$term getBPins]] && [[lindex [$term getBPins] 0] getPlacementStatus] ne "NONE"} continue
    $term getName
}]
if {[llength $unplaced]} {
    error "ports without a pin: $unplaced"
}
