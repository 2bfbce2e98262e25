r04: first clock tree and route
===============================

The three clk_core-family trees were built from the clkgen root gates with
LVT buffers (RVT buffers missed clk_core's 380 ps insertion by about 15 ps),
a skew bound of 30 ps and clock wires estimated on M5. Behind the tree the
SDC is read again with the tree built, then setup and hold are repaired at
SS and FF. All clock figures passed (clk_core insertion 296.8 ps at SS, skew
21.6 ps within clk_core, port registers 8.1 ps about their mean).

Detailed routing first stopped with 3,260 macro pins without an access
point: the macros stood off the 0.048 um M4 pitch, so their pins missed the
tracks. The floorplan now rounds each macro's y to that pitch. The next
route left six M4 spacing markers between the abutting macros of
neighbouring columns (20 nm where 24 nm is needed); the mirrored macros now
stand one site further in. The route then finished with 0 violations.

========================== ========= ========= ======== =========
stage                      SS WNS ps SS TNS ps SS hold  FF hold
========================== ========= ========= ======== =========
after the tree, no repair  -149.3    -10,745   -35.2    -31.0
clock tree stage           -88.3     -7,409    +22.3    +10.0
global route               -94.7     -7,180    +22.9    +10.1
detailed route             -66.2     -4,794    +24.7    +5.8
========================== ========= ========= ======== =========

Diagnosis. The worst paths were not in the design: scan_en was timed from
the mean clk_core arrival plus 40% of the period, and reached the 77 pclk
flops' scan enables under the one-period crossing bound, which cannot be
met with a 61 ps setup on SE; test_mode missed the root gate's gating check
by 10 to 20 ps. Case analysis removes both in sign-off, but in the flow
they took the repair. A sign-off slack run on this layout failed setup by
-16.9 ps on four through-bus inputs only. Fix: test_mode and scan_en get a
fifth of the period outside the block (run r05).
