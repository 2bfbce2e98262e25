r19: release 1.4, the compact derivative signed off from clean clones
======================================================================

Two clean clones of commit fb357a2 stood beside the locked limits
(``signoff lock`` passed in each). The first ran ``make signoff
SIGNOFF_ARGS=--record`` on cores 0 to 7: release 1.1's flow, ECO 1's final
database, ECO 2's stage and views, the compact's flow from synthesis and
its views, the whole sign-off of ``jcr_eco2``, ``jcr_1600_eco2`` and
``jcr_compact``, and the own checks on ECO 2's and the compact's layouts
with their bad cases (151 minutes, exit 0). Then ``signoff run --release``
judged ``signoff/jcr_compact.toml`` in its own output folder. The second
clone ran ``make signoff-previous`` with its layout steps on cores 8 to 14.
Every sign-off run of both clones took one lock, so only one ran at a time.

Verdicts
--------

=========================== ======================= ===================================
configuration               verdict                 excerpt
=========================== ======================= ===================================
jcr_compact, --record       SIGNOFF PASS, 29 passed ``excerpts/r19-signoff-compact.txt``
jcr_compact, --release      SIGNOFF PASS, 30 passed ``excerpts/r19-release-compact.txt``
jcr_eco2, --record          SIGNOFF PASS, 30 passed ``excerpts/r19-signoff-eco2.txt``
jcr_1600_eco2, --record     SIGNOFF PASS, 30 passed ``excerpts/r19-signoff-1600_eco2.txt``
jcr (second target)         SIGNOFF PASS, 29 passed ``excerpts/r19-signoff-base.txt``
jcr_1600 (second target)    SIGNOFF PASS, 29 passed ``excerpts/r19-signoff-1600.txt``
jcr_eco1 (second target)    SIGNOFF PASS, 30 passed ``excerpts/r19-signoff-eco1.txt``
jcr_1600_eco1 (second       SIGNOFF PASS, 30 passed ``excerpts/r19-signoff-1600_eco1.txt``
target)
=========================== ======================= ===================================

The release run passed the record against the ``--record`` run's figures
(23 of 23). The ``--record`` runs wrote the compact's rows into ``runs/signoff.csv``;
ECO 2's rows came out equal to run r17's. Release 1.1's and ECO 1's final
DEFs were byte for byte the same in both clones and in the working build,
and the compact's equal the working build's of run r18. The compact's
committed views in ``handoff/compact/`` passed the rebuilt check, and
ECO 2's in ``handoff/`` too.

The compact's figures
---------------------

============================== =============== =============== ===================
figure                         release 1.3     compact         limit
                               (r17, 1.41 GHz) (r19)
============================== =============== =============== ===================
die                            283.122 x       268.920 x       at most 36,188 um2,
                               142.020 um      134.460 um      1.99 to 2.01
die area                       40,209 um2      36,159 um2
core                           280.962 x       266.760 x
                               139.860 um      132.300 um
starting utilization           62%             69.1%           recorded only
utilization after placement    65.9%           70.9% (72.3%
(and after repair)                             with repair)
south band, gaps               no band; lane   band 44.14 um
                               channels 23.4   tall; channels
                               um              9.326 and 8.126
                                               um
setup slack, func              +43.5 ps SS     +34.7 ps SS     0
                               +188.3 ps FF    +176.7 ps FF
hold slack                     +12.9 ps FF     +12.3 ps FF     0
clock skew                     22.5 ps         18.4 ps         60 ps
port registers about the mean  11.0 ps         9.5 ps          35.5 ps
static IR drop                 1.33%           0.90% (6.3 mV)  1.93%
power on the workload          140.7 mW        138.5 mW
latency                        10 cycles       10 cycles       exactly 10
synthesized cells              49,445          48,646
placed cells without taps      62,847          59,196
coverage, lines and branches   99.4%, 98.1%    99.4%, 98.1%    90%
mutants, all and control       93%, 95%        93%, 95%        85%, 70%
============================== =============== =============== ===================

Five worst setup paths, func at SS, from the sign-off's timing table:

======== ============================== ==============================
slack    from                           to
======== ============================== ==============================
+34.7 ps u_window/window_reg[447]       u_mac3/carry_save[346]
+35.6 ps u_window/window_reg[15]        u_mac0/carry_save[48]
+35.8 ps u_window/window_reg[257]       u_mac2/carry_save[50]
+36.4 ps u_window/window_reg[311]       u_mac2/carry_save[309]
+36.9 ps u_window/window_reg[67]        u_mac0/carry_save[251]
======== ============================== ==============================

Five worst hold paths, func at FF (scan hops into SI pins, which the
functional mode times with scan_en free):

======== ============================== ==============================
slack    from                           to
======== ============================== ==============================
+12.3 ps u_apb/run                      u_apb/nom_delay[7] (SI)
+12.7 ps u_window/window_reg[246]       u_window/history[18][6] (SI)
+12.8 ps u_window/window_reg[146]       u_window/history[4][3] (SI)
+12.8 ps u_window/window_reg[156]       u_window/history[3][8] (SI)
+12.9 ps u_window/window_reg[151]       u_window/history[21][0] (SI)
======== ============================== ==============================

The worst setup paths are the sample distribution, from the window
registers to the lanes' first multiplier stage, in the two outer lanes and
lane 2; the coefficient word has more room (placement trial in run r18).

Own checks
----------

On the compact's layout: clock figures at SS and FF in both modes (clk_core
insertion 301.8 ps at SS, skew within clk_core 12.0 ps, clk_core to
clk_quarter 14.1 ps), SLVT 0%, floorplan and scan 11 passed 0 failed (the
bad cases for a 300 x 120 um die, a turned macro, swapped stacks and an
upside-down macro each failed on their own line), scan shift through every
chain, route check (0 DRC, 0 unrouted, SS +28.7 ps, FF hold +12.3 ps), views
check, and views-check-bad failing as it must. On ECO 2's layout the same
checks passed as in run r17; the second target's own checks passed on
release 1.1's and ECO 1's layouts.

Excerpts cut
------------

Two older excerpts lost text that named the machine's build cache and a
folder outside the repository: run r06's crossings line no longer ends with
the command's advice and the path of its drafts, and run r09's lock line
keeps only its verdict, without the reason that named the missing lock
folder.
