r09: designed pin order, closed again, SIGNOFF PASS
===================================================

The locked limits now freeze the outline (40,200 to 40,210 um2 of die),
and chip integration needs a fixed pin order. The block settings took the
frozen core and die as numbers, and the floorplan script places every
signal pin by rule (the integration notes give the rule). A first layout
with the new pins (scratch, same flow as r08 otherwise) lost most of the
setup margin:

=============================== ========== ==========
flow figure, after routing      r08 pins   new pins
=============================== ========== ==========
setup WNS at SS                 +16.0 ps   +1.3 ps
hold WNS at FF                  +9.4 ps    +8.2 ps
=============================== ========== ==========

Two causes were read from the paths. First, the worst path,
``u_est/toggle`` (clk_half) to ``u_phase/slope[2]`` (clk_core), carried
seven delay cells, four of them on the register's output net: hold repair
had padded the scan path from ``toggle`` into ``u_phase/acc_ahead[15]/SI``
on the net that the functional path shares. Hold repair now keeps 20 ps of
setup in hand (``hold_setup_margin``). Second, with that fixed, the worst
path was ``u_apb/est_shift[4]`` (clk_core) into ``u_est/timing[3]``
(clk_half), some 530 ps of estimator arithmetic crossing into the divided
clock in one core period. The two trees part at the root, so the derates on
their whole insertion count against it: sign-off read the capture clock at
249 ps and the launch clock at 297 ps. The five est_shift registers now hang
one buffer level up the tree, about 35 ps earlier, where every path into
them has over 100 ps to spare (``flow/jcr/clock.tcl``). An ECO stage on the
routed database (``repair_routed_timing``, setup margin 25 ps, hold margin
10 ps) then repairs on extracted wires and routes again; its setup repair
found nothing worth its area, and its hold repair added 1,185 buffers at
FF. An earlier build had lost three input buffers to timing repair, which
sign-off's electrical check failed, so the flow now stops when an input has
lost its port buffer.

A trial with fences that kept each lane's bank logic and multipliers in its
column was dropped at global placement: the placer closes a region to every
other cell, so the clock-tree and repair buffers of the channels' own
registers would have had to stand outside them (GPL-0301, 316% in the rest
of the core).

Run r09 took a clean clone of commit dec9e37 through ``make flow``
(synthesis to GDS, 8 threads) and a whole ``signoff run --record``. It gave
``SIGNOFF PASS`` with 27 checks passed. Lock was not applicable, because the
clone had no locked folder beside it; the working checkout passes the lock
check. The verdict lines are in ``excerpts/r09-signoff.txt``.

================================ ====================== ====================== ==================
figure                           r08                    r09                    limit
================================ ====================== ====================== ==================
setup slack, func SS / FF        +20.7 / +151.4 ps      +28.8 / +156.2 ps      0
setup slack, shift SS            +2,404 ps              +2,410 ps              0
hold slack, func FF / SS         +5.2 / +21.0 ps        +12.4 / +34.3 ps       0
hold slack, shift FF             +10.1 ps               +16.0 ps               0
clock skew (sign-off)            33.9 ps                38.4 ps                60 ps
port registers about their mean  20.6 ps                8.4 ps                 35.5 ps
clock slew at typical            32.6 ps                35.5 ps                60 ps
static IR drop                   1.92%                  1.93% (13.5 mV)        3%
power on the workload            139.1 mW               139.1 mW
DRC markers outside stock rules  0                      0
placed cells / utilization       59,882 / 65.5%         60,016 / 65.5%
die                              283.122 x 142.020 um   283.122 x 142.020 um   40,200 to 40,210
================================ ====================== ====================== ==================

Both margins are above r08's. The flow's own figures after the ECO stage
are +25.5 ps setup at SS and +12.9 ps hold at FF, with 0 router violations.
The floorplan check passes with the new "pin order" item, and the pin
table and the route check pass.

Sign-off's shift timing on this layout timed 5,831 endpoints, against
20,386 in func: with test_mode held at 1, the enable of clk_core's root
gate is a constant 0 and the timer passed no clock through it, so the
registers behind it went untimed in shift. Run r10 leaves test_mode free in
the shift constraints. The caveats of run r08 apply unchanged.
