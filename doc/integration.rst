Mbira-JCR integration notes
===========================

The block is delivered as one hard macro, ``jcr``, for each of the
receiver's four channels. This note is what chip integration needs beside
the views that ``make views`` writes into ``build/jcr/views``: the abstract
LEF (``jcr.lef``), a timing model and SPEF for each corner (``jcr_SS.lib``,
``jcr_FF.lib``, ``jcr_SS.spef``, ``jcr_FF.spef``), the routed netlist
(``jcr.v``) and the SDC as the router read it (``jcr.sdc``). The GDS is
``build/jcr/final.gds``. The timing models are written without the ports'
driving cells, so the chip adds its own drivers once.

Outline and supplies
--------------------

The die is 283.122 x 142.020 um. VDD and VSS come in on M9 (13 pin shapes
each) and the block's grid runs M1/M2 rails, M5/M6 straps and an M8/M9
mesh. Signal routing stays at M7 and below, so the chip can route over the
block on M8 and M9 away from the supply pins. The static IR drop of the
block alone is 1.92% at the workload's power (run r07); the chip's drop to
the block's pins adds to it and must leave the sum within the chip's
budget.

Pin order
---------

Pins are placed by interface on their edges. The exact positions are in the
LEF; the order along each edge is as follows.

====== ========================================================================
edge   pins, in order of position (west to east, or south to north)
====== ========================================================================
south  scan_in[7:0], scan_en, test_mode, then adc_valid, clk_core and
       rst_core_n together near the centre (x = 119 um), then adc_data[39:0]
       just east of the centre
north  corr_data[31:0] above lanes 0 and 1 (x = 44 to 102 um), corr_valid and
       scan_out[7:0] at the centre, corr_data[63:32] above lanes 2 and 3
       (x = 184 to 239 um), then the supply pins
west   APB (pclk, presetn, apb_*) at the south end (y = 2 to 32 um), then
       trc_in_data[127:0] from y = 35 um upwards
east   trc_out_data[127:0] from y = 35 um upwards, level with trc_in_data
====== ========================================================================

The placer orders the bits within an interface to shorten the wires, so
bits of one bus are grouped but not always in index order; the LEF gives
each bit's place.

Clocks and resets
-----------------

clk_core (709.2 ps) enters on the south edge; the block divides it into
clk_half and clk_quarter itself, so no divided clock crosses the boundary.
pclk (10 ns) is asynchronous to clk_core. The insertion delay from the
clk_core pin to the registers is 304 ps at SS and 190 ps at FF, and the
port registers sit within 16 ps of their mean arrival, which the port
budgets count from. rst_core_n and presetn are asynchronous, active low,
and need at least 64 clk_core cycles and 4 pclk cycles respectively.

The through-bus crosses in exactly two clk_core cycles and keeps doing so
while the corrector is in reset.

Exceptions
----------

Every exception of the constraints, with its reason as the SDC gives it:

====================================================== ===============================================
exception                                              reason
====================================================== ===============================================
set_case_analysis 0 on test_mode and scan_en (func),   the modes' test settings; the flow leaves both
1 on both (shift)                                      free so that shift paths get hold repair
set_max_delay 709.2 ps from rst_core_n, with           the asynchronous reset enters a two-flop
set_false_path -hold                                   synchronizer; only the wire to its first stage
                                                       is bounded, and metastability there is expected
set_max_delay 10 ns from presetn, with                 the same for the APB reset on pclk
set_false_path -hold
set_max_delay 709.2 ps between pclk and the clk_core   requests and acknowledges pass synchronizers,
family each way, with set_false_path -hold             and the four-phase handshake holds address,
                                                       data and read data stable until the far side
                                                       has taken them
====================================================== ===============================================

There is no multicycle path and no clock group. All paths between clk_core
and the divided clocks are timed at one core period.
