# Mbira-JCR constraints common to both modes, in ps and fF
# The flow reads this file alone, so test_mode and scan_en stay free and shift paths get hold repair.

if {![info exists sdc_mode]} {
    set sdc_mode func
}
if {$sdc_mode eq "func"} {
    set core_period 709.2
    set pclk_period 10000.0
} else {
    set core_period 5000.0
    set pclk_period 5000.0
}

# clk_core
create_clock -name clk_core -period $core_period [get_ports clk_core]
set core_clocks [get_clocks clk_core]

# clk_half and clk_quarter
# Defined on the divider gates in clkgen, which open on every second and every fourth core cycle, so each
# divided clock is a pulse half a core period wide. In shift both gates are held open and carry clk_core.
if {$sdc_mode eq "func"} {
    create_generated_clock -name clk_half -source [get_ports clk_core] -edges {1 2 5} \
        [get_pins u_clkgen/u_half_gate/u_cell/GCLK]
    create_generated_clock -name clk_quarter -source [get_ports clk_core] -edges {1 2 9} \
        [get_pins u_clkgen/u_quarter_gate/u_cell/GCLK]
    set core_clocks [get_clocks {clk_core clk_half clk_quarter}]
}

# pclk
create_clock -name pclk -period $pclk_period [get_ports pclk]

# Clock margins
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Drivers and loads
# Inputs come from the neighbouring blocks' port registers through a BUFx4, and clocks from the
# distribution's last BUFx8. Outputs see one register input and up to 20 um of wire.
# The block's timing views are written without them, so that the chip adds its own drivers once.
if {![info exists ::sdc_without_drivers]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
    set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {clk_core pclk}]
}
set_load 4 [all_outputs]

# Behind the clock tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set pclk_edge [at_mean_arrival pclk]

# ADC samples
set adc_ports [get_ports {adc_data[*] adc_valid}]
set_input_delay {*}$core_edge -max 280 $adc_ports
set_input_delay {*}$core_edge -min 280 $adc_ports

# Corrected samples
set corr_ports [get_ports {corr_data[*] corr_valid}]
set_output_delay {*}$core_edge -max 320 $corr_ports
set_output_delay {*}$core_edge -min 320 $corr_ports

# Through-bus
set_input_delay {*}$core_edge -max 390 [get_ports {trc_in_data[*]}]
set_input_delay {*}$core_edge -min 390 [get_ports {trc_in_data[*]}]
set_output_delay {*}$core_edge -max 355 [get_ports {trc_out_data[*]}]
set_output_delay {*}$core_edge -min 355 [get_ports {trc_out_data[*]}]

# APB
set apb_budget [expr {0.4 * $pclk_period}]
set apb_inputs [get_ports {apb_addr[*] apb_sel apb_enable apb_write apb_wdata[*]}]
set apb_outputs [get_ports {apb_rdata[*] apb_ready apb_slverr}]
set_input_delay {*}$pclk_edge -max $apb_budget $apb_inputs
set_input_delay {*}$pclk_edge -min $apb_budget $apb_inputs
set_output_delay {*}$pclk_edge -max $apb_budget $apb_outputs
set_output_delay {*}$pclk_edge -min $apb_budget $apb_outputs

# Test ports
# The tester holds test_mode and scan_en steady around the shift clock. Timing them against clk_core in the
# flow makes placement build a buffer tree for scan_en. Chains 0 to 6 hold the core flops and chain 7 the
# pclk flops, so each chain's scan ports go with its own clock.
set test_budget [expr {0.4 * $core_period}]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_edge -max $test_budget $core_scan_in
set_input_delay {*}$core_edge -min 0 $core_scan_in
# test_mode and scan_en fan out to every scan flop and clock gate, and scan_en also reaches the pclk
# flops, whose crossing bound is one core period. The tester settles both well before the first shift
# edge, so they get a fifth of the period outside the block and the rest for their buffer trees.
set control_budget [expr {0.2 * $core_period}]
set_input_delay {*}$core_edge -max $control_budget [get_ports {test_mode scan_en}]
set_input_delay {*}$core_edge -min 0 [get_ports {test_mode scan_en}]
set_output_delay {*}$core_edge -max $test_budget $core_scan_out
set_output_delay {*}$core_edge -min 0 $core_scan_out
set_input_delay {*}$pclk_edge -max $apb_budget [get_ports {scan_in[7]}]
set_input_delay {*}$pclk_edge -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$pclk_edge -max $apb_budget [get_ports {scan_out[7]}]
set_output_delay {*}$pclk_edge -min 0 [get_ports {scan_out[7]}]

# Asynchronous resets
# rst_core_n and presetn are asynchronous at the pins and enter through two-flop synchronizers, so only
# the wire to the first stage is bounded, to one period of the synchronizing clock. Each reset arrives
# from the system's reset controller like the other inputs of its domain.
set_input_delay {*}$core_edge -max $test_budget [get_ports rst_core_n]
set_input_delay {*}$core_edge -min 0 [get_ports rst_core_n]
set_input_delay {*}$pclk_edge -max $apb_budget [get_ports presetn]
set_input_delay {*}$pclk_edge -min 0 [get_ports presetn]
# The bound on the core reset.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n]
# The synchronizer's first stage may go metastable on a reset edge, so there is no hold requirement.
set_false_path -hold -from [get_ports rst_core_n]
# presetn enters through its own synchronizer on pclk.
set_max_delay $pclk_period -ignore_clock_latency -from [get_ports presetn]
# No hold requirement on the asynchronous APB reset either.
set_false_path -hold -from [get_ports presetn]

# pclk and the core clocks
# Requests and acknowledges cross through synchronizers, and the four-phase handshake holds the command and
# status words stable until the far side has taken them. One core period bounds every crossing wire, well
# inside the two core cycles that the synchronizer takes.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to $core_clocks
# Crossing data is held stable across the handshake, so hold is not checked from pclk.
set_false_path -hold -from [get_clocks pclk] -to $core_clocks
# Status words towards pclk are bounded alike.
set_max_delay $core_period -ignore_clock_latency -from $core_clocks -to [get_clocks pclk]
# And held stable by the handshake too.
set_false_path -hold -from $core_clocks -to [get_clocks pclk]
