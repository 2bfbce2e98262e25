r16: release 1.2, the whole sign-off again and the release bars
================================================================

Run r15 signed off ECO 1's layout in the whole sign-off of all four
configurations, but its release bars did not complete: the two
``signoff run --release`` runs of the ECO configurations, side by side,
were ended for memory. Run r16 repeats release 1.2 from one commit, with
sign-off runs one at a time.

A clean clone of commit b6c4b70 beside the locked limits (the locked files
equal the clone's in content) ran ``make signoff`` on a new machine
(15 cores, 47 GB): release 1.1's flow and views, the whole sign-off of
``signoff/jcr.toml`` and ``signoff/jcr_1600.toml``, the project's own checks
on that layout with the base's bad cases, then ECO 1's stage and views
(``make JCR_ECO=eco1 flow views``), the whole sign-off of
``signoff/jcr_eco1.toml`` and ``signoff/jcr_1600_eco1.toml``, and the own
checks on the ECO'd layout. It took 188 minutes, each sign-off run about
25 minutes. Then ``signoff run --release`` ran for the two ECO
configurations, one after the other, each in its own output folder
(``build/signoff/jcr_eco1-release``, ``build/signoff/jcr_1600_eco1-release``).
No figure was written to ``runs/signoff.csv`` in this run: the record check
compared each configuration's figures with those of run r15.

The ECO'd layout's hand-off views (LEF, the four timing models and the pin
table) came out byte for byte equal to the committed ones, which run r15's
build wrote, and the flow's and the ECO stage's figures equal r15's
(base: SS setup +13.0 ps and FF hold +13.6 ps in the route check; ECO
stage: SS +12.8 ps, FF hold +13.6 ps).

Verdicts
--------

=============================== ================ ================
run                             1.41 GHz         1.6 GHz
=============================== ================ ================
release 1.1's layout, whole     SIGNOFF PASS     SIGNOFF PASS
ECO 1's layout, whole           SIGNOFF PASS     SIGNOFF PASS
ECO 1's layout, --release       SIGNOFF PASS     SIGNOFF PASS
=============================== ================ ================

The base configurations passed 29 checks each, the record among them
(frozen, antenna, rebuilt, levels and faults had nothing to judge), and the
ECO configurations 31 each (frozen, rebuilt, goals and record among them;
antenna, levels and faults had nothing to judge). The release runs passed
the same 31 checks each, the record check comparing the figures with run
r15's (22 of 22 items), with nothing pending; they took 27 and 25 minutes,
one after the other with nothing else running. The verdict lines are in
``excerpts/r16-signoff*.txt`` and ``excerpts/r16-release*.txt``.

Figures
-------

The sign-off's figures of this run (each configuration's report). All 20
figures of each configuration that ``runs/signoff.csv`` holds from run r15
are equal to those, to the six digits that the file keeps.

================================ ================ ================ ================ ================
figure                           base, 1.41 GHz   base, 1.6 GHz    ECO 1, 1.41 GHz  ECO 1, 1.6 GHz
================================ ================ ================ ================ ================
setup slack (worst, SS)          +46.2 ps         +23.5 ps         +45.8 ps         +23.5 ps
hold slack (worst, FF)           +13.2 ps         +13.2 ps         +12.9 ps         +12.9 ps
power on the workload            140.6 mW         159.3 mW         140.7 mW         159.3 mW
synthesized cells                49,681           49,681           49,645           49,645
cell area                        8,807.5 um2      8,807.5 um2      8,890.1 um2      8,890.1 um2
wire length                      595,740 um       595,740 um       597,680 um       597,680 um
timed endpoints                  38,496           38,496           38,524           38,524
================================ ================ ================ ================ ================

The worst paths, the ECO's cells and nets, and the figures against release
1.1 are those of ``r15-release-1.2.rst``, since the layout is the same.

Own checks
----------

On release 1.1's layout: the clock figures at SS and FF in both modes (all
pass; clk_core skew 22.6 ps at SS), the SLVT share (0 of 62,124 cells),
the floorplan, pin-order, pin-table and scan checks with their bad cases
(8 passed, 0 failed; scan chains 1,230 to 1,231 flops and 77, the shift
simulation through every chain passes and fails on a broken chain), the
route check (0 DRC, 0 unrouted nets, SS setup +13.0 ps, FF hold +13.6 ps),
views-check, the divider-phase and four-state reset simulations, the copy
assertions' bad case and views-check-bad (which fails, as it must).

On ECO 1's layout: the clock figures (all pass), the SLVT share (0 of
62,847), the floorplan, pin and scan checks (8 passed, 0 failed; chains
1,231 to 1,232 and 77, 57 spare flops off the chains; the shift simulation
passes and fails on a broken chain), the route check of the ECO stage
(0 DRC, 0 unrouted nets, SS setup +12.8 ps, FF hold +13.6 ps) and
views-check.

Not checked
-----------

As in r15: the DRC deck sampled 87 of the die's 435 windows; the SRAM
views are typical only; the IR drop is the block's own at its M9 pins;
equivalence covers the functional mode; the spare cells are not exercised
by any test; one mutant of the patched copy survives (``tb/README.rst``).
