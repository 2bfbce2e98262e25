r18: the compact derivative, floorplan, placement trial and closure
===================================================================

The compact derivative puts release 1.3's function into a die 10% smaller
at 2:1. Before the floorplan was written we measured the units' cell areas
on release 1.3's routed layout (ECO 2's ``final.odb``, standard cells
without fill and taps) with ``flow/stages/unit_areas.tcl``:

===================================== ================ ==================
unit                                  cells            um2
===================================== ================ ==================
u_mac0 to u_mac3, each                6,132 to 6,361   906.9 to 922.0
u_coef0 to u_coef3, each              1,090 to 1,131   242.9 to 247.7
u_cal (engine, update pass, capture)  11,171           1,756.8
u_window (120 bits a lane)            2,077            306.5 (43.7 a lane)
u_apb                                 1,401            271.9
u_est                                 1,420            212.1
u_phase                               493              85.3
u_trace                               332              97.3
u_clkgen                              23               4.7
spare cells                           684              77.3
clock tree                            692              96.3
repair cells named at the top level   14,445           1,150.6
total                                                  8,890.1
===================================== ================ ==================

The engine is about a fifth of the area and a quarter of the unit cells,
so the centre slice of the south band came out at 89 um, twice the width
under the capture block. The slices and the macro band are in the
specification (Compact derivative).

Floorplan and the first trial
-----------------------------

Synthesis at 709.2 ps gave 48,666 cells and 7,542 um2 at scan size, so the
die of 268.920 x 134.460 um (36,159 um2, ratio 2.000) starts at 69.1%. The
floorplan log reads::

    Floorplan: macro band of 200.64 um of macros, 5 lane and centre channels of 9.326 um, 2 stack channels of 8.126 um, 6 backs 0.54 um apart
    Floorplan: macro foot at 47.220 um, south band 44.140 um tall

The first trial ran the whole flow with the guide's lane area at 914 um2 (a
rounded mean) and gave, at the flow's own extraction:

============================ ============= =============
stage                        SS setup      FF hold
============================ ============= =============
placement (ideal clocks)     +38.4 ps
clock tree and repair        +20.1 ps      +9.9 ps
global route and repair      +26.7 ps      +10.2 ps
detailed route               +24.0 ps      +8.7 ps
ECO stage                    +26.7 ps      +12.2 ps
============================ ============= =============

Global routing left no overflow (14,531 tracks over after the first
routes, against 38,909 in release 1.1's layout, and none after the
repairs), and detailed routing ended with 0 violations. Every clock figure
passed the own check with room (clk_core insertion 301.8 ps at SS, skew
within clk_core 14.0 ps). With nothing to fix, we only set the lane area to
the measured mean (918 um2) and committed the flow (a9dde8b).

Placement trial at 709.2 ps
---------------------------

``flow/stages/trial_classes.tcl`` times the placed database of the
committed flow at SS with placement estimates, scan flops, clock gates,
derates and uncertainty in and ideal clocks, and gives the worst setup
slack of each class. Beside it, the same script on release 1.1's placed
database (which release 1.3 keeps), timed at 709.2 ps:

============================== ============ ================
class                          compact      release 1.3
============================== ============ ================
coefficient word, lane 0       +76.3 ps     +89.7 ps
coefficient word, lane 1       +43.6 ps     +107.2 ps
coefficient word, lane 2       +58.6 ps     +98.4 ps
coefficient word, lane 3       +66.7 ps     +99.4 ps
samples, lane 0                +39.1 ps     +79.2 ps
samples, lane 1                +41.8 ps     +87.6 ps
samples, lane 2                +59.5 ps     +74.6 ps
samples, lane 3                +37.3 ps     +88.0 ps
bank read (macro to register)  +291.1 ps    +278.9 ps
through-bus, input stage       +113.4 ps    +54.3 ps
through-bus, crossing          +228.0 ps    +202.8 ps
through-bus, output stage      +77.6 ps     +63.7 ps
outputs (corr_data)            +76.1 ps     +150.9 ps
ADC inputs                     +262.0 ps    +237.3 ps
shadow bank writes             +114.7 ps    +133.8 ps
capture buffer writes          +348.1 ps    +334.2 ps
capture buffer reads           +983.9 ps    +1144.4 ps
all paths                      +37.3 ps     +54.3 ps
============================== ============ ================

Release 1.3's placement was synthesized and repaired at 625 ps, so it has
more room at 709.2 ps than the compact, which was made at 709.2 ps. Lane 1,
the lane that gives way sideways (design review C3), keeps +43.6 ps on its
coefficient word. The samples class is the closest, because the shared
delay line sits in the centre slice and lanes 0 and 3 stand at the band's
ends. The outputs lose 75 ps, since the output registers stand at the
north edge, 86 um above the adder trees. The through-bus gains, because
its pins and stages now stand beside the south band.

The router's layer usage after global routing was 20 to 38% on M2 to M4
and 12 to 28% on M5 to M7, with no edge over capacity. We drew no
congestion map: the router writes its report only where overflow is left.
The placement pictures (``r18-units.png``, and release 1.3's in
``doc/placement.png``) show each lane's multipliers in its slice, the
engine across the centre and up the centre channel, the coefficient units
in the lane and stack channels, and the APB slave beside the engine rather
than at the west end, where its 4 ns paths do not mind.

Closure
-------

The committed flow (a9dde8b; fb357a2 adds only views and documents) gave
+28.7 ps SS and +12.3 ps FF hold after the ECO stage, 72.3% utilization, 0
DRC, and equivalence with the patched copy. The whole sign-off of the
working build passed every check but the record, which needs a first run
with ``--record`` (setup +34.7 ps, hold +12.3 ps, IR 0.90%, 138.5 mW). The
clean-clone runs are in ``r19-release-1.4.rst``.

Not run: a trial at the plan's M7 pitch of 21.6 um, so the drop's room
(0.90% of 1.93%) was not traded for routing tracks.
