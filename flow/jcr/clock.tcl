# Mbira-JCR clock trees of the clk_core family and of pclk

set_wire_rc -clock -layer $clock_wire_layer

# The three trees start at the clkgen gates beside the clk_core pin, and the tree builder balances the
# branches behind them together. The SRAM clock pins stay on their nets, because the builder balances
# them with the registers of their branch and forms no macro tree of its own.
clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers end] \
    -max_skew $clock_max_skew

# Estimator configuration taken one level up the tree
# est_shift feeds the estimator's timing arithmetic, which crosses from clk_core into clk_half in one core
# period. The two trees part at the root, so the derates on their whole insertion count against that path
# and it came out the block's worst. Its five registers therefore hang on the net one buffer above their
# leaf, about 35 ps earlier, where every path into them has over 100 ps to spare.
set early_registers [get_cells u_apb/est_shift*]
if {[llength $early_registers] != 5} {
    error "expected the five est_shift registers, found [llength $early_registers]"
}
foreach cell $early_registers {
    set clock_pin [sta::sta_to_db_pin [get_pins -of_objects $cell -filter "is_register_clock == 1"]]
    set leaf_net [$clock_pin getNet]
    set leaf_buffer [[$leaf_net getFirstOutput] getInst]
    set parent_net [[$leaf_buffer findITerm A] getNet]
    if {[lsearch -exact $clock_buffers [[$leaf_buffer getMaster] getName]] < 0} {
        error "no clock net above [$leaf_net getName] for [get_full_name $cell]"
    }
    $clock_pin disconnect
    $clock_pin connect $parent_net
    puts "Clock: [get_full_name $cell] moved from [$leaf_net getName] to [$parent_net getName]"
}
