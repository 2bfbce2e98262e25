r03: placement with scan
========================

The flow now swaps all 9,224 flops to scan flops after the floorplan and
stitches eight chains after global placement (seven chains of 1,306 or
1,307 clk_core-family flops, one of 77 pclk flops). Global placement
reached WNS -175.2 ps (TNS -3,738.7 ps); after repair and detailed
placement at SS: WNS +20.6 ps, TNS 0, utilization 65.9%, 62,498 placed cells
with taps and 361 port buffers. scan_en got a buffer tree from
repair_design. No SLVT cell is used (the flow offers RVT and LVT only), so
the SLVT share is 0% against the limit of 25%.

Worst paths: clk_core, lane 1 carry-save to product, +20.6 ps; clk_half,
the register file's EST_SHIFT into the estimator, +34.6 ps.

The floorplan and scan check passed (utilization at the start of placement,
aspect, macro orientation, halos, pin sides, routing layers, chains), as did
the scan-shift simulation through all eight chains, each with its expected
failure on a broken input. Not run yet: clock tree, routing, hold repair,
the FF corner and IR drop.
