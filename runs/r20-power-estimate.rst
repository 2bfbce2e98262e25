r20: the flow's power estimate against run r19's sign-off
=========================================================

The compact's low-power revision will be judged at placement and after the
clock tree, so the flow now has a power estimate of its own
(``make power-estimate STAGE=...``). We ran it on every saved stage of the
compact's layout from run r19 and compared the routed figure with run r19's
sign-off, which measured 138.51 mW on the same workload. The layout's
databases were linked into a fresh build folder and make was given ``-o``
for them, so nothing was rebuilt::

    make JCR_LAYOUT=compact PNR_CPUS=8-11 power-estimate STAGE=final \
        -o build/jcr_compact/final.odb -o build/jcr_compact/src/design.json

The activity comes from the workload test on the layout's own copy of the
RTL, over the bench's window from 2,638 to 4,830 ns (about 3,090 cycles of
clk_core at 709.22 ps). Registers are found by name in the netlist, and all
of them were. The routed report reads::

    Pins from the workload   annotated        of   share
    register clock pins           8696      8696  100.0%
    register outputs              8696      8696  100.0%
    macro pins                    3292      3292  100.0%
    clock gate pins                 24        24  100.0%
    ports                          465       465  100.0%
    clock tree pins                710
    all pins                     21883    242094    9.0%

The other 52,299 gate outputs follow the estimate's clock-cycle model.

Against the sign-off
--------------------

============= ============ =============== =============
figure (mW)   sign-off r19 estimate, final difference
============= ============ =============== =============
total         138.51       139.26          +0.75 (+0.5%)
internal      85.01        85.14           +0.13
switching     15.30        15.93           +0.63
leakage       2.60         2.60            0
clock         5.25         5.35            +0.10
sequential    14.27        14.29           +0.02
combinational 16.39        17.02           +0.63
macro         102.59       102.59          0
============= ============ =============== =============

Both totals hold the limits' 35.60 mW for the 20 macros. By instance kind,
from the two per-instance tables:

============================ ========= ========== ========= ==========
kind                         instances sign-off   estimate  difference
============================ ========= ========== ========= ==========
macros (without the figures) 20        66.99      66.99     0
clock buffers and gates      361       5.25       5.35      +1.9%
registers                    8,753     14.27      14.29     +0.1%
the rest                     50,082    16.39      17.02     +3.8%
============================ ========= ========== ========= ==========

Of the 8,503 instances above 1 uW at the sign-off, 95% are within 10% of it
and the median differs by 0.9%. The clock buffers carry the same activity in
both, so their 0.10 mW is the router's extraction, which reads their
switching 3% higher (3.48 against 3.38 mW). As a check of the script's
portability we also ran it in OpenROAD from the routed DEF, with OpenROAD's
own extraction. That gave 138.81 mW, with the clock buffers' switching at
3.38 mW as at the sign-off, the registers at 14.22 mW and the rest at
16.75 mW. It took 9 minutes against 13 s in the router, so the flow keeps
the router. The rest's remaining 0.36 mW follows the cycle model's
activities.

Cause and fix
-------------

The first version left the gate outputs to the timer's own propagation and
gave 171.43 mW. The MAC lanes' gates came out at 41 mW against 11, and the
registers' internal power at 15.4 mW against 12.4, mostly the lanes' through
their data pins. The timer's transition density counts one output toggle for
each input that moves, so a carry-save adder's sum toggles once for every
operand bit that does. A zero-delay simulation, which the sign-off runs,
counts one change or none per cycle. The estimate now works out each gate
output's duty and its chance of toggling from one cycle to the next, from
the gate's truth table and its inputs, and the report still gives the
timer's figure for comparison.

The capture macros then read 1.42 mW each against 0.95, and clk_half's and
clk_quarter's trees 1.5 times their simulated toggles. The router's timer
replaces the activity of a clock gate's output, and of the tree behind it,
with its own product of the gate's clock and enable. The enable now gets the
activity that gives the simulated output, and the macro class matches the
sign-off to 0.01 mW.

At placement clk_quarter is one unbuffered net with a slew of 6.2 ns, and
the timer caps a propagated activity at one toggle per slew. Its capture
macros read 0.31 mW each, so at placement the clock pins take 22 ps, the
median at the registers of the built trees.

By stage
--------

============ ============== ======= ===== ========== ============= ====== ========== ======
stage        parasitics     total   clock sequential combinational macro  timer's    time
                                                                          total
============ ============== ======= ===== ========== ============= ====== ========== ======
place        placement      135.85  2.18  14.29      16.79         102.59 169.55     6.4 s
cts          placement      138.85  5.36  14.30      16.60         102.59 171.76     6.9 s
global_route global routes  139.52  5.49  14.31      17.12         102.59 171.75     8.3 s
route        extracted      139.18  5.35  14.29      16.93         102.59 171.34     12.3 s
final        extracted      139.26  5.35  14.29      17.02         102.59 171.43     36.8 s
============ ============== ======= ===== ========== ============= ====== ========== ======

The figure rises by 3.0 mW from placement to the clock tree, nearly all of
it the tree's 355 buffers (clock 2.18 to 5.36 mW). Registers and macros do
not move, because their clock pins carry the same activity at every stage.
The combinational part moves by under 0.6 mW with the repairs and the wire
estimates. Placement thus reads 2.7 mW (1.9%) under the sign-off and the
clock tree 0.3 mW over it. Times are on four cores. The final run includes
the simulation, 25 to 30 s for three runs of the workload and the
arithmetic on their activity, which the other stages reuse. The activity
table came out byte for byte the same on a second run.

A table without the MAC lanes' registers (``make power-estimate-bad``) is
refused::

    register outputs              5808      8696   66.8%
    FAIL: under 90% annotated: register outputs. No figure is given.

What differs and what was not checked
-------------------------------------

- The sign-off simulates the routed netlist. The estimate simulates the RTL
  and models the gates between registers with independent inputs, so
  reconvergent logic is not followed.
- Macro read data are unknown in the simulation while a macro is disabled,
  and unknown time counts no toggles. Signals unknown all through the window
  (the calibration gradients, whose engine is idle in the workload) get a
  duty of one half and no toggles.
- The 57 spare flops have tied clocks and are left out of the counts.
- Before the tree is built there are no clock buffers, so placement reads
  about 3 mW low on this layout.
- The low-power revision, release 1.1's and the ECO layouts were not run,
  and CI does not run the target.

Where run r19's power goes
--------------------------

``flow/power_breakdown.py`` sums the sign-off's per-instance table by unit
and by kind of cell, with the limits' macro figures added. The run on run
r19's table (``power/instances.tsv`` of ``signoff/jcr_compact.toml``)::

    unit               cells  internal switching  leakage  total mW  share
    u_coef2             1113    15.587     0.000    0.516    23.503  17.0%
    u_coef3             1119    15.586     0.000    0.516    23.502  17.0%
    u_coef0             1112    15.586     0.000    0.516    23.502  17.0%
    u_coef1             1119    15.586     0.000    0.516    23.502  17.0%
    u_cal              11083     4.281     0.114    0.518    10.913   7.9%
    top               231684     2.377     6.111    0.005     8.493   6.1%
    u_mac2              6167     3.027     1.914    0.001     4.943   3.6%
    u_mac0              6131     3.055     1.879    0.002     4.936   3.6%
    u_mac1              6132     3.025     1.905    0.001     4.932   3.6%
    u_mac3              6166     2.987     1.852    0.001     4.841   3.5%
    u_window            2579     2.403     1.286    0.002     3.691   2.7%
    u_trace              349     0.619     0.227    0.000     0.846   0.6%
    u_apb               1426     0.643     0.001    0.001     0.644   0.5%
    u_phase              469     0.188     0.000    0.000     0.188   0.1%
    u_est               1412     0.037     0.000    0.001     0.038   0.0%
    u_clkgen              24     0.023     0.015    0.000     0.038   0.0%
    
    kind               cells  internal switching  leakage  total mW  share
    macro                 20    64.413     0.000    2.578   102.591  74.1%
    register            8753    12.414     1.854    0.005    14.273  10.3%
    logic              39585     5.865     7.997    0.008    13.871  10.0%
    clock buffer         355     1.867     3.376    0.002     5.244   3.8%
    repair buffer       4924     0.331     2.039    0.002     2.372   1.7%
    hold buffer         4946     0.116     0.035    0.001     0.152   0.1%
    clock gate             6     0.005     0.003    0.000     0.008   0.0%
    spare                627     0.000     0.000    0.000     0.000   0.0%
    filler and tap    218869     0.000     0.000    0.000     0.000   0.0%
    
    total 138.511 mW over 278085 instances, macro figures added per instance

The macro class, 102.6 mW, is not the fixed 35.6 mW that the limits add.
The macro views charge 1.345 pJ to each edge of the clock pin whatever the
chip enable does: 3.79 mW for each coefficient macro on clk_core and
0.95 mW for each capture macro on clk_quarter. From the sign-off's activity
file, the shadow banks' eight macros and the four capture macros keep their
chip enables low through the whole window, so 34.1 mW of the macro class
buys nothing. The same activity file shows 5,010 registers whose outputs
never toggle in the window, with 3.3 mW of power between them, most of it
clock-pin energy.

Hold at FF, flow against sign-off
---------------------------------

For the hold margin of the revision we timed, on run r19's final database
with the flow's own extraction (``tests/hold_difference.tcl``), the 20
endpoints of the sign-off's func-mode hold report at FF and the 10 of its
shift-mode report (``tests/hold_difference.py``). The flow reads from
0.01 ps under to 1.24 ps over the sign-off (func, mean +0.38 ps) and from
0.03 to 0.99 ps over (shift, mean +0.37 ps). The worst hold is 12.3 ps in
both. The revision's flow therefore keeps at least 1.24 + 3 = 4.2 ps of hold
at FF in both modes.
