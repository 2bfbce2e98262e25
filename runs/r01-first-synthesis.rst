r01: first synthesis at full size
=================================

The whole RTL at TAPS = 12 was synthesized at the slow corner with every
register kept and the hierarchy kept for counting. It gave 47,257 instances
(47,237 cells and 20 macros), 9,044 registers and 6,780 um2 of standard
cells. The synthesis estimate, with ideal clocks and wires by fan-out and
before any repair, was -264 ps (TNS -58,197 ps), mostly unbuffered fan-out
in the calibration engine and the adder trees.

Cells by unit (RTL of 19:44, the same structure, 47,549 instances):

========== ======
unit       cells
========== ======
u_mac0..3  5,779 each
u_cal      11,356
u_window   2,575
u_est      1,908
u_apb      1,466
u_coef0..3 about 1,120 each
u_phase    463
u_trace    384
u_clkgen   23
glue       1,778
total      47,549
========== ======

Decision. TAPS is the sizing parameter and is already at its upper bound of
12 (a 14-tap row does not fit the two macros of a bank). The design is
therefore smaller than the planned 80,000 placed instances, and nothing is
added to reach that size. The planned size follows the measured one: about
47,500 synthesized cells and about 62,500 placed instances with taps, scan
and repair. The standard-cell area is 6.8k um2 against the plan's estimate
of 10k to 12k um2, so the 62% outline is 277.4 x 137.7 um (core) instead of
300 x 150 um. The floorplan derives the lane channel from the core width
(22.5 um instead of 28 um) and stops with an error if it would fall below
20 um.
