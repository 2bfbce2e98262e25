r24: every configuration laid out again from the mended RTL
===========================================================

Two faults were found in release 1.1's RTL, and so in every configuration
built from it. The estimator's slope was the step shifted right by 5, which
rounds toward minus infinity, so every small negative step gave a slope of
-1 and the phase generator walked the position up to 37/256 sample below the
estimate over a block. The APB state machine took its reset one pclk edge
after the synchronized presetn fell, so a response loaded on the second
edge after presetn fell still showed on the third. Commit e383cc0 mends
both in ``rtl/``: a negative step gets 31 added before the shift, and
apb_ready, apb_slverr and apb_rdata are held at 0 while the synchronized
presetn is low. The specification, the Python model and the testbench's
reference model take the slope rule, and the testbench gained a case for
each fault (commit e1528f3), each failing on the unmended RTL of commit
88ab864 and passing on the mended one.

The change touches the estimator and the register file, so every layout is
built again from synthesis rather than patched: release 1.1's layout, ECO 1
and ECO 2 on it, the compact and its low-power revision on the compact's
routed layout, all from the same make targets as before. The machine's
build cache was empty at the start, so nothing of run r23's layouts was
reused.

What the new netlists changed
-----------------------------

Release 1.1's and the compact's flows closed at the first try (flow setup
+34.1 ps at 625 ps SS for release 1.1, +29.5 ps at 709.2 ps for the
compact), and ECO 1's stage ran unchanged (38 change cells, 61 spare
clusters). Two later stages stopped on their own checks:

============================= ================================================ ============================================
stage                         what stopped it                                  change (commit)
============================= ================================================ ============================================
low-power gates on the        the tree nets above the gates, routed again from the tree nets keep their wires and the router
compact's routed layout       scratch, moved two port registers' clocks by     joins the gate's clock pin to them; the
                              5.01 ps (limit 5.0)                              reset's root is an INVx3, not an INVx8
                                                                               (6665154)
                              with that mended, the INVx8 at the reset's root
                              took the worst setup slack from 29.5 to 14.8 ps,
                              which the drop-in check saw as a minimum period
                              16.5 ps above the compact's
ECO 2 in metal                synthesis now gives read_data[2]'s next state as the read-back takes either form; in the new one
                              the complement of an OA33, not release 1.1's     the term turns the OA33's A side off, from
                              AO32, and the script's structure check stopped   one cluster's five gates; the metal route
                                                                               holds every other net whole (84037ee)
============================= ================================================ ============================================

The ECO 2 tries, each judged by the flow's timing at 625 ps after the
metal route:

===== ============================================ ==================== ================================================
try   read-back                                    result               kept or dropped
===== ============================================ ==================== ================================================
1     AND2 on the mux bit's input of the OA33      8 faults in the      dropped: the mux bit's net runs on M7, a held
                                                   spliced layout       mask, and is routed again
2     AND2 between the OA33 and its inverter       10 faults in the     the copy of the write flag taken runs on M6;
                                                   spliced layout       the faults came from new nets that left the
                                                                        box of held wires, so every net is now held
3     as 2, copies on M5 and below                 setup -33.5 ps       dropped
4     NAND2 in the inverter's place, the           setup -69.6 ps,      dropped: the spares beside read_data[2] are
      inverter making T's complement               30 nets              far apart, and the copies reached late
5     T on the OA33's A side, five gates of one    setup -48.3 ps       dropped: the write flag's copy on M5 and
      cluster                                                           below nearest the OA33 arrives at 621 ps
6     as 5, the write flag from its register       setup -18.7 ps       dropped: the register's output, loaded by
      output                                                            29 um of wire, slowed read_data[6] and [8]
7     as 6, through a spare buffer beside the      setup +12.4 ps,      dropped: 28 nets routed again, above the
      register                                     28 nets              goal of 27
8     as 5, with the late write flag in the last   setup +24.3 ps,      kept
      gate of T                                    26 nets
===== ============================================ ==================== ================================================

Try 8 uses eleven spares of three clusters (60, 4 and 47), each within
50 um of what it joins, and routes 26 nets again on M1 to M5 (15 of
ECO 1's, 11 new). Router DRC is 0, and the final netlist is equivalent to
the patched copy. The AO32 form of the script is the read-back of the
layouts of commit 88ab864; this build does not take it.

What ran
--------

Two clean clones of commit 5cf04f7 stood beside the locked limits (``signoff
lock`` passed in each). The machine's sign-off and flow tools ran much
faster than in run r23: a whole layout from synthesis to the GDS took 2 to 6
minutes, the views about 3 minutes with four timing sessions side by side.

- Clone A, layout steps on cores 0 to 7: ``make flow``, ``make -j4 views``,
  then the same for ``JCR_ECO=eco1`` and ``JCR_ECO=eco2`` (16 minutes in
  all). Sign-off of ``jcr``, ``jcr_1600``, ``jcr_eco1``, ``jcr_1600_eco1``,
  ``jcr_eco2`` and ``jcr_1600_eco2``, each with ``--record``, then ``signoff
  run --release`` for both ECO 2 configurations in output folders of their
  own. Own checks of ``make signoff`` and ``make signoff-previous`` on the
  three layouts.
- Clone B, layout steps on cores 8 to 14: ``make JCR_LAYOUT=compact flow``,
  ``views``, and the same for ``compact_lp`` (6 minutes). Sign-off of
  ``jcr_compact`` and ``jcr_compact_lp`` with ``--record``, then ``signoff
  run --release`` for both. Own checks of ``make signoff`` on the two
  layouts, with the revision's drop-in check, the gate assertions' bad case,
  the four-state reset check and the gate-open mutant in the RTL bench.
- Sign-off runs stood two at a time with ``-j 7`` in two slots taken by a
  lock; the own checks ran on core 14 at a lower priority.

The first try asked for ``--release`` and ``--record`` in one run, which
the sign-off refuses (``SIGNOFF ERROR: CI and releases compare figures with
the record; write it in a run of your own``); the release bars were then
run after each configuration's record run.

Verdicts
--------

========================== ======================== ========== =========================================
configuration              verdict                  run time   excerpt
========================== ======================== ========== =========================================
jcr_compact_lp, --record   SIGNOFF PASS, 29 passed  30 min     ``excerpts/r24-signoff-compact_lp.txt``
jcr_compact_lp, --release  SIGNOFF PASS, 30 passed  30 min     ``excerpts/r24-release-compact_lp.txt``
jcr_compact, --record      SIGNOFF PASS, 29 passed  28 min     ``excerpts/r24-signoff-compact.txt``
jcr_compact, --release     SIGNOFF PASS, 30 passed  19 min     ``excerpts/r24-release-compact.txt``
jcr_eco2, --record         SIGNOFF PASS, 30 passed  26 min     ``excerpts/r24-signoff-eco2.txt``
jcr_eco2, --release        SIGNOFF PASS, 31 passed  24 min     ``excerpts/r24-release-eco2.txt``
jcr_1600_eco2, --record    SIGNOFF PASS, 30 passed  28 min     ``excerpts/r24-signoff-1600_eco2.txt``
jcr_1600_eco2, --release   SIGNOFF PASS, 31 passed  20 min     ``excerpts/r24-release-1600_eco2.txt``
jcr, --record              SIGNOFF PASS, 28 passed  27 min     ``excerpts/r24-signoff-base.txt``
jcr_1600, --record         SIGNOFF PASS, 28 passed  26 min     ``excerpts/r24-signoff-1600.txt``
jcr_eco1, --record         SIGNOFF PASS, 29 passed  28 min     ``excerpts/r24-signoff-eco1.txt``
jcr_1600_eco1, --record    SIGNOFF PASS, 29 passed  24 min     ``excerpts/r24-signoff-1600_eco1.txt``
========================== ======================== ========== =========================================

Each time is the run's wall time with a second run beside it. With
``--record`` the record check has nothing to compare (N/A) and writes the
run's figures; ``runs/signoff.csv`` holds each configuration's rows as its
clone wrote them, and the release runs compared their figures with them
(the record check passed). Release 1.1's and ECO 1's configurations have no
committed views, so their rebuilt check is N/A, as is the frozen check of
the configurations that freeze nothing.

Before and after
----------------

Sign-off figures of run r23 (commit e355dc2, the unmended RTL) and run r24:

================================ ======================= ======================= =======================
figure                           release 1.3, 1.41 GHz   compact                 low-power revision
================================ ======================= ======================= =======================
setup slack, SS                  +43.5 / +55.9 ps        +34.7 / +34.3 ps        +34.7 / +37.3 ps
setup slack, SS, 1.6 GHz         +22.7 / +38.3 ps
hold slack, FF                   +12.9 / +4.7 ps         +12.3 / +12.7 ps        +12.3 / +11.2 ps
skew at crossing registers       22.5 / 18.9 ps          18.4 / 22.3 ps          18.4 / 22.3 ps
port registers about the mean    11.0 / 7.9 ps           9.5 / 10.3 ps           9.5 / 10.4 ps
static IR drop                   1.33 / 1.34%            0.90 / 0.98%            0.83 / 0.83%
power on the workload            140.7 / 140.7 mW        138.5 / 139.0 mW        104.1 / 104.6 mW
synthesized cells                49,445 / 49,491         48,646 / 49,105         48,608 / 48,726
placed cells without taps        62,847 / 63,414         59,196 / 61,601         59,228 / 61,633
mutants caught, all / control    93 / 97%, 95 / 95%      93 / 97%, 95 / 95%      90 / 93%, 95 / 95%
================================ ======================= ======================= =======================

ECO 2's goals hold on the new layout: no cell added, moved, resized or
removed, 26 nets routed again (27 before), no change on V5 to V9, M6 to M9
or Pad. ECO 1 adds 38 cells (39 before) and 61 spare clusters (57 before);
its cell goal is the count of both, 770. Hold at FF on ECO 1's and ECO 2's
layouts is the least margin of the eight, +4.7 ps, against +12.8 ps on
release 1.1's layout, where the flow's own hold at FF was +13.0 ps before
ECO 1 and +5.6 ps after it.

Own checks
----------

Every own check of ``make signoff`` and ``make signoff-previous`` passed on
the five layouts, each bad input failing as it must: clock figures, SLVT
share (0% on every layout), floorplan, pins, scan chains and the scan shift
simulation, the route check, the views check (no port group failing; the
APB inputs' hold listed on the safe side at SS and FF on release 1.1's, ECO
1's and ECO 2's layouts) and its bad cases, the divider phase, the copy and
gate assertions' bad cases, the four-state reset checks, the drop-in check
(port arcs within 2.8 ps at SS and 1.5 ps at FF, minimum period equal) and
its bad cases, and the revision's surviving gate mutant in the RTL bench
(test=parity fails with 5,500 errors of lane 2's bank A narrow gate, as it
must).

Not checked or left open
------------------------

- Release 1.1's and ECO 1's configurations had whole runs, not the release
  bars.
- The mutant draw's survivors on the revision are as in run r23 (11, a gate
  held open in the synthesized copy, where the bound checkers are gone; 14,
  a macro's chip enable stuck at 1 behind its wrapper; 104 in control).
- ECO 2's read-back for the AO32 form stays in the script for the layouts of
  commit 88ab864 and was not run here.
