r15: release 1.2, ECO 1 on release 1.1's routed layout
======================================================

ECO 1 makes a group whose coefficient row fails parity in any lane leave
invalid, with its capture record invalid and CAL_BLOCKED set. It is made
on release 1.1's routed database (the layout of commit 1bf1910, rebuilt by
make from this commit's unchanged RTL, constraints and flow) by the stage
``flow/stages/eco_change.tcl``, which adds the change's cells
(``flow/jcr/eco1.tcl``) and the spare cells (``flow/jcr/spare_cells.tcl``)
in filler gaps and routes only the nets whose pins changed. The RTL, bench,
reference model and Python model changes are the patches in ``eco/``.

A clean clone of commit e6dd807 beside the locked limits ran the steps
of ``make signoff``: release 1.1's flow and views, then ECO 1's stage and
views (``make JCR_ECO=eco1 flow views``), the whole sign-off of the four
configurations with ``--record`` (the ECO configurations had no figures on
record), each in its own output folder and at most two side by side, and
the project's own checks on both layouts. The clone took commit 4c526cc,
a fix of the route check's reading of the ECO stage's corner report
(``tests/check_route.py`` only), before the ECO layout's own checks. The
clone's ECO'd DEF and its
hand-off views were byte for byte those of the working build, and the
views equal the committed ones. The figures went into
``runs/signoff.csv``, and the clone took that commit before the release
bars of the two ECO configurations.

Verdicts
--------

=============================== ================ ================
run                             1.41 GHz         1.6 GHz
=============================== ================ ================
release 1.1's layout, --record  SIGNOFF PASS     SIGNOFF PASS
ECO 1's layout, --record        SIGNOFF PASS     SIGNOFF PASS
ECO 1's layout, --release       not completed    not completed
=============================== ================ ================

The base configurations passed 28 checks each (frozen, antenna, rebuilt,
levels, faults and record with nothing to judge; their [[rebuilt]] entries
moved to the ECO configurations, review E4). The ECO configurations passed
30 each, frozen, rebuilt and goals among them. The first try of the 1.6 GHz
base configuration in the clone ended in an error of the routing check
(its router was killed for memory while three sign-off runs and CI ran
side by side); run alone it passed. The release bars of the two ECO configurations ran side by side in the
clone at commit 3c1d1eb, with the figures on record, and both were ended by
the kernel's out-of-memory killer (8 GB processes of the mutant stage, with
about 41 GB in use) after 12 and 11 checks, all passed. They are open, and
``make signoff-pair`` now runs the two grades one after the other. Run r16
ran both release runs one at a time from a clean clone of b6c4b70: SIGNOFF
PASS (``r16-release-1.2-bars.rst``). The verdict lines are in
``excerpts/r15-signoff*.txt`` and ``excerpts/r15-release*.txt``.

The ECO
-------

ECO 1's 39 cells, each placed in the run of fillers nearest the logic that
it joins (``build/jcr_eco1/reports/eco_change.cells.txt``):

===================================== ======== ===========================================
cells                                 count    where
===================================== ======== ===========================================
rows_good_6, its AND4, CAL_BLOCKED's  3        beside the calibration engine's register,
AO21                                           between the four lanes' parity flags
rows_good_7, rows_good_8, inverters   4        on the way north, beside lane registers
u_macK/rows_good_9, inverter, OR2     12       beside each lane's output clear gate
NAND3, OA21 of the record's valid bit 2        beside the capture stage's staging register
BUFx4 for loads over 50 um away       11       beside the far load's driver
BUFx2 on each new scan hop            7        beside the scan successor
===================================== ======== ===========================================

The farthest cell of release 1.1 that a change cell joins (scan and clock
pins left out) is 49.1 um away: lane 3's OR2 sits at the clear gate that it
drives, 49 um from the stage_valid[4] register that it also takes. Lanes 1
and 2's OR2s join theirs 40 um away, the buffer of lane 0's parity flag
sits at the flag and drives 45 um, and every other change cell is within
26 um of what it joins. 3,128 fillers gave way and the leftover sites were
filled again. The spare plan placed 57 clusters of 12 cells (684, 1.1% of
the 62,124 placed cells), 21 on the 40 um grid and 36 on the 20 um grid
over the lanes' valid and output registers, the capture stage, the
register file and the estimator.

127 nets were routed again, 31 of release 1.1's and 96 new ones
(``python3 flow/eco_layers.py build/jcr/final.def build/jcr_eco1/final.def
build/jcr_eco1/reports/eco_change.nets.txt``):

===== ========================== ======================
layer release 1.1's nets before  all 127 nets after
===== ========================== ======================
M1    31                         127
M2    31                         127
M3    31                         124
M4    17                         77
M5    7                          31
M6    3                          21
M7    2                          19
===== ========================== ======================

The sign-off's frozen check counted 723 cells added and none moved,
removed or resized, and 337 nets with changed wiring (the router also
moved neighbours' wires while it connected the new pins).

Trials, each judged on the flow's extracted timing and a partial sign-off
of the 1.6 GHz ECO configuration:

=========== ====================================================== ==================================
trial       what changed                                           result
=========== ====================================================== ==================================
1           dropped group joined each lane's clear after the clear SS setup -34.0 ps: the core reset
            gate                                                   reaches that gate late
2           it joins the gate's stage_valid[4] input instead       flow +9.0 ps; sign-off electrical
                                                                   failed: rows_good_8 crossed the die
                                                                   (slew 709 ps at SS)
3           flags beside the clear gates, BUFx4 for loads over     frozen, electrical, slack passed;
            50 um                                                  setup +9.3 ps (r14 +23.5), clock
                                                                   slew failed at a spare flop
4           spare flops' clocks tied low, off the tree             setup +23.5 ps, hold +8.2 ps on a
                                                                   new scan hop
5           BUFx2 on each new scan hop                             hold +13.0 ps; own scan check:
                                                                   chains 1230 to 1235
6           one new flop on each clk_core chain                    scan_en got a buffer, SS -33.4 ps
7           scan enable from the register that the flop pairs with flow SS +12.8 ps, FF hold +13.6 ps;
                                                                   this layout
=========== ====================================================== ==================================

Figures against release 1.1
---------------------------

================================ ================ ================ ================ ================
figure                           r14, 1.41 GHz    r15, 1.41 GHz    r14, 1.6 GHz     r15, 1.6 GHz
================================ ================ ================ ================ ================
setup slack, func SS             +46.2 ps         +45.8 ps         +23.5 ps         +23.5 ps
setup slack, func FF             +188.5 ps        +188.5 ps        +104.3 ps        +104.3 ps
hold slack, FF, both modes       +13.2 ps         +12.9 ps         +13.2 ps         +12.9 ps
clock skew (sign-off)            20.9 ps          22.5 ps          20.9 ps          22.5 ps
port registers about mean        11.0 ps          11.0 ps          11.0 ps          11.0 ps
clk_core insertion, SS / FF      289 / 168 ps     289 / 168 ps     289 / 168 ps     289 / 168 ps
power on the workload            140.6 mW         140.7 mW         159.3 mW         159.3 mW
static IR drop, worse rail       1.33%            1.33%            1.51%            1.51%
synthesized cells                49,681           49,645           49,681           49,645
placed cells without taps        62,124           62,847           62,124           62,847
coverage, lines and branches     99.4%, 98.1%     99.4%, 98.1%     99.4%, 98.1%     99.4%, 98.1%
mutants, all and control         97%, 95%         93%, 95%         97%, 95%         93%, 95%
timed endpoints, both modes      38,496           38,524           38,496           38,524
================================ ================ ================ ================ ================

The patched RTL synthesized to 36 fewer cells than release 1.1's RTL; the
netlist on record for equivalence is that synthesis, and the layout keeps
release 1.1's cells with the ECO's added.

Worst paths of ECO 1's layout
-----------------------------

The five worst setup paths at SS in func:

=========== =========== ============================== =================================
1.41 GHz    1.6 GHz     startpoint                     endpoint
=========== =========== ============================== =================================
+107.7         +23.5       u_window/window_reg[273]       u_mac2/carry_save[146]
+109.3         +25.1       trc_in_data[1]                 u_trace/stage1[1]
+109.5         +25.3       trc_in_data[95]                u_trace/stage1[95]
+110.7         +26.5       u_window/window_reg[12]        u_mac0/carry_save[64]
+111.2         +27.0       u_window/window_reg[93]        u_mac0/carry_save[391]
=========== =========== ============================== =================================

At 1.41 GHz the worst path is rst_core_n into the reset synchronizer's
first stage (+45.8 ps, r14 +46.2 ps), whose 709.2 ps bound is the same in
both grades; the five above follow it. They are release 1.1's paths with
release 1.1's slack. No path of the
change is near them: at SS in the flow's timing the change's registers
have from about +50 ps (the record's valid bit) to about +350 ps of setup.

The five worst hold paths at FF, the same in both modes and both grades:

======== ============================== ==================================
slack    startpoint                     endpoint (scan input)
======== ============================== ==================================
+12.9    u_coef2/tap_coef[35]           u_mac2/carry_save[35]
+13.2    u_mac1/out_valid               u_mac1/out_data[9]
+13.4    u_window/window_reg[383]       u_window/history[4][1]
+13.8    u_trace/stage2[21]             u_mac3/total_save[26]
+14.3    u_coef2/tap_coef[34]           u_mac2/carry_save[32]
======== ============================== ==================================

The first was +14.4 ps in r14; the router moved a neighbour's wire there
while it connected lane 2's new pins.

Own checks
----------

On both layouts: the clock figures at SS and FF in both modes, the SLVT
share, the floorplan, pin-order, scan and scan-shift checks with their bad
cases, the route check, and views-check; on the base also the
divider-phase and four-state reset simulations, the copy assertions' bad
case and views-check-bad. The ECO'd layout's scan chains are 1,231 or
1,232 flops (chains 0 to 6) and 77 (pclk), with the 57 spare flops off the
chains, and the scan shift simulation through every chain passes and fails
on a broken chain. All
of them passed on the clone. views-check found no failing port group on
either layout and listed one on the safe side at SS in each grade. The
timer's check_setup reports the 57 spare flops' clock pins as unclocked
(their clocks are tied low), the same with the hand-off SDCs as with the
modes' own, and the sign-off's constrained check passed.

Not checked
-----------

The DRC deck sampled 87 of the die's 435 windows; the SRAM views are
typical only; the IR drop is the block's own at its M9 pins; equivalence
covers the functional mode. The spare cells are not exercised by any test.
One mutant of the patched copy survives (``tb/README.rst``).
