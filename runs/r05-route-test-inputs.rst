r05: route with the test inputs' budget corrected
=================================================

With test_mode and scan_en given a fifth of the period, the same flow from
synthesis to GDS (about 8 minutes on 8 threads) closes in its own reports:

============ ========= ====== ======== ========= ========
stage        SS WNS ps SS TNS SS hold  FF WNS ps FF hold
============ ========= ====== ======== ========= ========
clock tree   +7.8      0      +21.7    +136.9    +10.1
global route +7.8      0      +28.2    +137.1    +10.7
route        +16.0     0      +22.8    +161.3    +9.4
============ ========= ====== ======== ========= ========

Global routing left 6 tracks over on 6 gcell edges of the adjusted capacity,
which the detailed router absorbed: 0 violations after detailed routing and
after fill. Utilization is 65.3%. The final database holds 66,767 instances
besides 331,747 fillers.

Clock figures (tests/clock_report.tcl on the final database, extracted
wires, func mode):

==================================== ====== ====== ======
figure                               SS ps  FF ps  limit
==================================== ====== ====== ======
insertion clk_core                   294.0  174.7  380
insertion clk_half                   297.1  169.4  450
insertion clk_quarter                298.7  174.7  450
skew within clk_core                 17.0   14.8   60
skew within clk_half                 6.9    3.1    60
skew within clk_quarter              19.4   16.1   60
skew clk_core to clk_half            16.2   6.9    60
skew clk_core to clk_quarter         16.5   12.7   60
port registers about their mean      9.6    7.1    25
==================================== ====== ====== ======

The first whole sign-off run on this layout is recorded separately.
