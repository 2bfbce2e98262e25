r17: release 1.3, ECO 2 in metal alone on release 1.2's layout
==============================================================

ECO 2 adds CTRL bit 2, KEEP_BAD_ROWS, with which software chooses release
1.1's behaviour for groups that read a bad row. It is made on ECO 1's routed
database, the layout of release 1.2 that make rebuilds from this commit, by
the stage ``flow/stages/eco_metal.tcl`` (the connections, in
``flow/jcr/eco2.tcl``) and ``flow/stages/eco_metal_route.tcl`` (a scratch
routing session that holds every other wire, and the final database). The
RTL, bench, reference model and Python model changes are the patches in
``eco/eco2/``, which make applies after ECO 1's.

A clean clone of commit af25c7f beside the locked limits (the locked files
equal the clone's in content) ran ``make signoff SIGNOFF_ARGS=--record``:
release 1.1's flow, ECO 1's stage as far as its routed database, ECO 2's
stage and views, the whole sign-off of ``signoff/jcr_eco2.toml`` and
``signoff/jcr_1600_eco2.toml`` with ``--record`` (ECO 2 had no figures on
record), one after the other, the project's own checks on ECO 2's layout and
views-check-bad. The clone's ECO 2 DEF was byte for byte the working
build's.

That first pass failed the rebuilt check, because ``handoff/`` still held
ECO 1's views, and its 1.41 GHz run was then ended by the kernel's
out-of-memory killer: a release run, started too early by a waiting script
that took a line of make's echo for the end of ``make signoff``, ran beside
it. Both runs were stopped. Commit 3d25bcf put ECO 2's views (those the
clone had built, equal to the working build's) into ``handoff/``, the clone
was reset to it, and ``make signoff SIGNOFF_ARGS=--record`` ran again: the
flows and views were up to date, since only ``handoff/`` had changed, so it
went on to the two sign-off runs and the own checks, alone on the machine
but for the own checks of the second target. Each sign-off run took about
26 minutes.

Then ``signoff run --release`` ran for the two ECO 2 configurations, one
after the other, each in its own output folder. The steps of the second
target, ``make signoff-previous`` (release 1.1's and ECO 1's configurations,
whose inputs are unchanged since release 1.2), ran split in two to save
time: its own checks on both layouts, the RTL simulations, views-check-bad
and ECO 1's flow and views beside the ECO 2 sign-off runs, with the router
on cores 8 to 14, and its sign-off runs (``make signoff-pair`` for each
layout's two grades) one at a time after the release runs. The release
runs took 24 and 29 minutes.

Verdicts
--------

=============================== ================ ================
run                             1.41 GHz         1.6 GHz
=============================== ================ ================
ECO 2's layout, --record        SIGNOFF PASS     SIGNOFF PASS
ECO 2's layout, --release       SIGNOFF PASS     SIGNOFF PASS
release 1.1's layout, whole     SIGNOFF PASS     SIGNOFF PASS
ECO 1's layout, whole           SIGNOFF PASS     SIGNOFF PASS
=============================== ================ ================

In the second target release 1.1's configurations passed 29 checks each
and ECO 1's 30 each, the record among them (22 of 22 items against
the figures on record); frozen, antenna, rebuilt, levels and faults had
nothing to judge in the base configurations, and antenna, rebuilt, levels
and faults in ECO 1's, whose [[rebuilt]] entries moved to ECO 2's. The four
runs took 96 minutes one after the other.

ECO 2's configurations passed 30 checks each, frozen (17 of 17 items: base
layers, ports, pins, pin order, outline, clock tree with the spare flop
under except, and every held layer with 0 changes), goals (9 of 9: cells
added, moved, resized and removed 0, nets routed again 27 of at most 27),
rebuilt (6 of 6) and equiv among them; antenna, levels, faults and record
had nothing to judge (the record check wrote the 20 figures of each into
``runs/signoff.csv``). The verdict lines are in ``excerpts/r17-*.txt``.
The release runs passed the same checks and the record (22 of 22 items
against the figures that the first runs wrote), 31 each, with nothing
pending. Coverage was 99.4% of lines and 98.1% of branches, and the mutant draw
caught 93% and 95%; it hit none of ECO 2's lines and left ECO 1's three
survivors (``tb/README.rst``).

The ECO
-------

Ten spare cells of three clusters are used. The distance is to the drivers
of a spare's inputs and the loads of its output, clock and scan pins left
out (``build/jcr_eco2/reports/eco_change.spares.txt``):

====================== ================ ========== ========== ==========================================
spare                  master           x um       y um       joins, farthest
====================== ================ ========== ========== ==========================================
spare_32_11_SDFHx1     SDFHx1           78.165     9.315      KEEP_BAD_ROWS, on EST_EN's leaf, 3.6 um
spare_32_3_NAND2x1     NAND2x1          75.762     9.855      reset and write data bit 2, 15.2 um
spare_32_9_AOI22xp5    AOI22xp5         75.114     9.855      EST_EN's select inputs, 16.9 um
spare_32_1_INVx2       INVx2            75.924     10.125     the bit to the read-back and row check,
                                                              46.3 um
spare_32_2_BUFx4       BUFx4            76.383     10.395     the CTRL decode's far copy, 46.7 um
spare_53_4_NOR2x1      NOR2x1           33.156     10.935     access_pending and access_write, 10.0 um
spare_53_3_NAND2x1     NAND2x1          31.806     12.285     the bit and the read access, 46.3 um
spare_53_10_OAI22xp5   OAI22xp5         30.186     10.935     read_data[2]'s hold term, 46.7 um
spare_39_4_NOR2x1      NOR2x1           115.884    12.555     rows_good_6's old D and the bit, 42.4 um
spare_39_1_INVx2       INVx2            116.100    11.745     rows_good_6's D, 2.3 um
====================== ================ ========== ========== ==========================================

The first scratch route stopped with DRT-0073 at the OR2x2 of cluster 39,
beside rows_good_6, whose open output lies under other nets' M2 wires. The
script now passes over a spare whose output has no free M2 track above it,
and the row check is a NOR2 and an inverter of that cluster; in this run no
spare was passed over. 674 of the 684 spare cells are left, 56 of them
flops. ``r17-eco2.png`` marks the ten used spares in red over the placement,
with the others in blue (``make JCR_ECO=eco2 pictures``).

The 27 nets routed again, with their wire layers before (ECO 1's layout)
and after. The vias of each net run between its layers.

================================ ===== ================= =================
net                              pins  before            after
================================ ===== ================= =================
clknet_leaf_144__2693_           31    M2 M3 M4          M1 M2 M3 M4
eco1_eco1_rows_good_6_and_Y      2     M2 M3 M4 M5       M2 M3 M4 M5
eco1_spare_32_tie_L              15    M2 M3             M1 M2 M3 M4
eco1_spare_39_tie_L              24    M2 M3 M4          M1 M2 M3 M4
eco1_spare_53_tie_L              19    M2 M3 M4          M1 M2 M3 M4
net7440 (reset's complement)     26    M2 M3 M4          M1 M2 M3 M4 M5
net11587 (scan hop)              2     M2 M3             M2 M3 M4
net15506 (not access_pending)    20    M2 M3 M4          M1 M2 M3 M4
net15950 (access_pending)        21    M2 M3 M4          M1 M2 M3 M4
net20028 (scan enable)           18    M2 M3 M4          M2 M3 M4
u_apb/_0003_ (read_data[2] QN)   4     M2 M3             M2 M3 M4 M5
u_apb/_0154_                     2     M2 M3             M2 M3 M4
u_apb/_0197_ (CTRL decode)       6     M2 M3 M4 M5       M1 M2 M3 M4 M5
u_apb/_0251_ (access_write)      6     M2 M3             M1 M2 M3 M4
u_apb/_0604_ (write data bit 2)  6     M2 M3 M4          M1 M2 M3 M4
u_apb/_1098_ (CTRL write enable) 5     M2 M3 M4          M2 M3 M4 M5
u_apb/_1099_                     4     M2                M2 M3 M4
eco2_keep_bad_rows_n             4     new               M1 M2 M3 M4 M5
eco2_keep_bad_rows               3     new               M1 M2 M3 M4 M5
eco2_keep_bad_rows_data_n        2     new               M2 M3 M4
eco2_keep_bad_rows_next          2     new               M2 M3 M4
eco2_read_access                 2     new               M1 M2 M3 M4
eco2_read_keep_n                 2     new               M1 M2 M3 M4
eco2_u_apb__0197__far            2     new               M1 M2 M3 M4 M5
eco2_read_data_2_hold            3     new               M2 M3 M4 M5
eco2_rows_good_6_next_n          2     new               M1 M2 M3
eco2_rows_good_6_next            2     new               M2 M3 M4 M5
================================ ===== ================= =================

So M1 to M5 and V1 to V4 change, and V5 to V9, M6 to M9 and the pad layer
are held; the frozen check found 0 changes on each held layer. The scratch
session held the 66,628 other signal nets as special wiring where they
reach the region of the change (222,664 shapes), so the router moved none
of them.

Three trials in the working build, each read from its paths, came before
this one. The read-back first went into the read mux's inverter input and
then into one of its AND5's inputs; both put a spare and 16 um of wire
each way on the read mux's slowest path (SS -57.8 and -7.4 ps). Joined at
read_data[2]'s D it cost the OR2's delay on that path (-20.7 ps). The hold
term of the register's AO32 is off that path, and there the late CTRL
decode passes one gate (+7.6 ps). Routed on M2 to M5 alone, nine end-of-line
faults stayed between the new nets and the tie nets in cluster 32, so M1
was opened to the change.

Timing against release 1.2
--------------------------

The sign-off's figures (each configuration's report) against run r16's
for ECO 1's layout:

================================ ================ ================ ================ ================
figure                           ECO 1, 1.41 GHz  ECO 2, 1.41 GHz  ECO 1, 1.6 GHz   ECO 2, 1.6 GHz
================================ ================ ================ ================ ================
setup slack, func, SS            +45.8 ps         +43.5 ps         +23.5 ps         +22.7 ps
setup slack, func, FF            +188.5 ps        +188.3 ps        +104.3 ps        +104.1 ps
hold slack, FF, both modes       +12.9 ps         +12.9 ps         +12.9 ps         +12.9 ps
clock skew                       22.5 ps          22.5 ps          22.5 ps          22.5 ps
port registers about the mean    11.0 ps          11.0 ps          11.0 ps          11.0 ps
IR drop, worse rail              1.33%            1.33%            1.51%            1.51%
power on the workload            140.7 mW         140.7 mW         159.3 mW         159.3 mW
synthesized cells                49,645           49,445           49,645           49,445
wire length                      597,684 um       597,971 um       597,684 um       597,971 um
timed endpoints                  38,524           38,528           38,524           38,528
================================ ================ ================ ================ ================

The five worst setup paths at SS in func:

=========== =========== ============================== =================================
1.41 GHz    1.6 GHz     startpoint                     endpoint
=========== =========== ============================== =================================
+43.5       +43.5       rst_core_n                     u_clkgen/u_reset_sync/first_stage
+106.9      +22.7       trc_in_data[1]                 u_trace/stage1[1]
+107.2      +23.0       trc_in_data[95]                u_trace/stage1[95]
+107.7      +23.5       u_window/window_reg[273]       u_mac2/carry_save[146]
+110.7      +26.5       u_window/window_reg[12]        u_mac0/carry_save[64]
=========== =========== ============================== =================================

The reset path's 709.2 ps bound is the same in both grades. The input
paths (rst_core_n, trc_in_data) lose 2.3 to 2.4 ps against r16, because the
input delay now counts from u_cal/u_capture/staged_window[93]'s clock
(314.4 ps at SS) where ECO 1's reports counted from
u_mac0/group_save[27]'s (312.0 ps). The register paths keep r16's slack,
and no path of the change is among the worst. In the flow's timing at SS
and 625 ps the change's worst path, from the CTRL decode through the hold
term into read_data[2], has +7.6 ps, against the +12.8 ps of ECO 1's worst
path there.

The five worst hold paths at FF, the same in both modes and both grades,
are ECO 1's, with the same slack:

======== ============================== ==================================
slack    startpoint                     endpoint
======== ============================== ==================================
+12.9    u_coef2/tap_coef[35]           u_mac2/carry_save[35]
+13.2    u_mac1/out_valid               u_mac1/out_data[9]
+13.4    u_window/window_reg[383]       u_window/history[4][1]
+13.8    u_trace/stage2[21]             u_mac3/total_save[26]
+14.3    u_coef2/tap_coef[34]           u_mac2/carry_save[32]
======== ============================== ==================================

Own checks
----------

On ECO 2's layout, in ``make signoff``: the clock figures at SS and FF in
both modes (all pass; clk_core skew 22.6 ps at SS, against 60 ps), the SLVT
share (0 of 62,847 cells), the floorplan, pin-order, pin-table and scan
checks with their bad cases (8 passed, 0 failed; scan chains of 1,231 or
1,232 flops and 77, with chain 1 now 1,232 and 56 spare flops off the
chains; the shift simulation through every chain passes and fails on a
broken chain), the route check of the metal-only stage (0 DRC in the final
check and after the scratch route, 0 unrouted nets, SS setup +7.6 ps, FF
hold +13.6 ps), views-check (every hand-off SDC equal to its mode's own; no
timing model fails, one port group listed on the safe side at SS in each
grade) and views-check-bad, which fails as it must. The sign-off's clock
skew is 22.5 ps, as in r16, so the leaf that took the spare flop stays well
inside the limit. This second pass of ``make signoff`` took 69 minutes,
and its largest process held 10.5 GB (``/usr/bin/time``).

On release 1.1's and ECO 1's layouts, the second target's checks, all
passed: the clock figures, the SLVT share (0 of 62,124 and of 62,847
cells), the floorplan, pin and scan checks with their bad cases (8 passed,
0 failed on each), the route check (release 1.1: SS setup +13.0 ps, FF hold
+13.6 ps; ECO 1's stage: SS +12.8 ps, FF hold +13.6 ps; 0 DRC, 0 unrouted),
views-check, the divider-phase and four-state reset simulations, the copy
assertions' bad case and views-check-bad, which fails as it must. ECO 1's
DEF and views, rebuilt from ECO 1's own patch folder, are byte for byte
run r16's.

Not checked
-----------

The DRC deck sampled 87 of the die's 435 windows; the SRAM views are
typical only; the IR drop is the block's own at its M9 pins; equivalence
covers the functional mode. The unused spare cells are not exercised by
any test. Of the used ones, the spare flop's shift is tested by the scan
shift simulation; the gates are tested by the functional bench on the
netlist, not by scan patterns.
