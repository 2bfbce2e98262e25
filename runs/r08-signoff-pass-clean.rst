r08: whole sign-off from a clean clone, SIGNOFF PASS
====================================================

Run r07 signed off a layout whose flow predated the last constraint change
(the reset inputs' delay reference). To have one run in which the layout,
the constraints and the configuration all come from the same commit, a
clean clone of commit 9dea748 was taken through ``make flow`` (synthesis to
GDS) and a whole ``signoff run --record``. It gave ``SIGNOFF PASS`` with 28
checks passed and the same six with nothing to judge. The verdict lines are
in ``excerpts/r08-signoff.txt``, and ``runs/signoff.csv`` holds its figures.

================================ ====================== ========================
figure                           sign-off               limit
================================ ====================== ========================
setup slack, func SS / FF        +20.7 / +151.4 ps      0
setup slack, shift SS            +2,404 ps              0
hold slack, func FF / SS         +5.2 / +21.0 ps        0
hold slack, shift FF             +10.1 ps               0
clock skew                       33.9 ps                60 ps (project target)
port registers about their mean  20.6 ps                35.5 ps (5% of period)
clock slew at typical            32.6 ps                60 ps
static IR drop                   1.92% (13.4 mV)        3%
power on the workload            139.1 mW
DRC markers outside stock rules  0
placed cells / utilization       59,882 / 65.5%
================================ ====================== ========================

The flow's own figures: setup +15.6 ps at SS and +153.3 ps at FF, hold
+19.6 ps at SS and +7.9 ps at FF, 3 tracks of global-route overflow on 3
gcell edges absorbed by the detailed router, 0 router violations. The
project's clock script on the final database gives the same figures as in
run r07 (clk_core insertion 304.2 ps at SS, skew at most 26.7 ps, port
registers 15.6 ps about their mean); the SLVT share is 0%.

The caveats of run r07 apply unchanged: sampled DRC windows, typical-only
SRAM views, the block's own IR drop, and equivalence in the functional
mode only.
