r22: release 1.5, the compact's low-power revision signed off at 104.1 mW
=========================================================================

A clean clone of commit 837418c beside the locked limits built the compact
from synthesis and the revision on its routed layout (``make
JCR_LAYOUT=compact_lp flow views``, 16 minutes on cores 0 to 7). Its final
DEF and its four hand-off views came out byte for byte those of the working
build and of ``handoff/compact_lp/``, and the compact's final DEF byte for
byte run r19's. ``signoff run signoff/jcr_compact_lp.toml --record`` then
gave **SIGNOFF PASS**, 29 checks passed, in 38 minutes beside CI and a
second clone's flows. Its first clean clone, of commit 6c3faa4, stopped on
two checks that read the design files with synthesis: the gate assertions
then reached into the macros' pins across the wrappers
(``runs/excerpts/r22-signoff-compact_lp-first.txt``). Commit 837418c binds
them into the wrappers instead; nothing of the layout changed.

Release bars and own checks
---------------------------

``signoff run signoff/jcr_compact_lp.toml --release`` in its own output
folder, after the ``--record`` run, gave **SIGNOFF PASS**, 30 checks
passed, the record 23 of 23 (``runs/excerpts/r22-release-compact_lp.txt``,
57 minutes). The project's own checks on the clone's layout all passed::

    clock report: all figures PASS          (func and shift, SS and FF)
    PASS vt share: 59228 cells, RVT 49166, LVT 10062, SLVT 0 (0.0%, limit 25%)
    floorplan check: all passed; 12 passed, 0 failed (with every bad case failing)
    PASS drc: 0 violations in the final DRC report
    PASS slack SS setup: WNS 28.7 ps / FF hold: hold WNS 12.3 ps
    timing model check: PASS (both corners); views-check-bad fails as it must
    drop-in check: all passed; dropin-check-bad: 3 passed, 0 failed
    RESET XCHECK PASS (the revision's copy, both assertion files)
    Verdict: EQUIVALENT (exit 0)            (make JCR_LAYOUT=compact_lp equiv)

Power by class
--------------

=============== ================ ================== ===========
class (mW)      compact (r19)    revision (r22)     change
=============== ================ ================== ===========
total           138.51           **104.14**         -34.37
internal        85.01            50.80              -34.21
switching       15.30            15.15              -0.16
leakage         2.60             2.60               0
clock           5.25             4.98               -0.27
sequential      14.27            14.27              0
combinational   16.39            16.39              0
macro           102.59           68.49              -34.10
=============== ================ ================== ===========

The goal is at most 124.6 mW, 10% under the compact; the revision is 24.8%
under it. The macro class lost exactly the 12 idle macros' clock-pin
energy. The clock class lost the 20 leaf buffers and gained the 20 gates
(0.18 mW). The flow's own estimate of the routed revision was 104.9 mW.

By unit and kind (``flow/power_breakdown.py`` on the run's per-instance
table, the macro figures added)::

    unit               cells  internal switching  leakage  total mW  share
    u_coef0             1122     8.015     0.036    0.516    15.967  15.3%
    u_coef1             1129     8.015     0.036    0.516    15.967  15.3%
    u_coef2             1123     8.016     0.035    0.516    15.967  15.3%
    u_coef3             1129     8.015     0.035    0.516    15.966  15.3%
    top               231555     2.237     5.813    0.005     8.055   7.7%
    u_cal              11093     0.492     0.114    0.518     7.124   6.8%
    u_mac2              6167     3.027     1.914    0.001     4.943   4.7%
    u_mac0              6131     3.055     1.879    0.002     4.936   4.7%
    u_mac1              6132     3.025     1.905    0.001     4.932   4.7%
    u_mac3              6166     2.987     1.852    0.001     4.841   4.6%
    u_window            2579     2.403     1.286    0.002     3.691   3.5%
    u_trace              349     0.619     0.227    0.000     0.846   0.8%
    u_apb               1426     0.643     0.001    0.001     0.644   0.6%
    u_phase              469     0.188     0.000    0.000     0.188   0.2%
    u_est               1412     0.037     0.000    0.001     0.038   0.0%
    u_clkgen              24     0.023     0.015    0.000     0.038   0.0%
    
    kind               cells  internal switching  leakage  total mW  share
    macro                 20    30.312     0.000    2.578    68.490  65.8%
    register            8753    12.414     1.854    0.005    14.273  13.7%
    logic              39617     5.865     7.997    0.008    13.871  13.3%
    clock buffer         335     1.726     3.078    0.002     4.805   4.6%
    repair buffer       4924     0.331     2.039    0.002     2.372   2.3%
    clock gate            26     0.034     0.144    0.000     0.178   0.2%
    hold buffer         4946     0.116     0.035    0.001     0.152   0.1%
    spare                627     0.000     0.000    0.000     0.000   0.0%
    filler and tap    218758     0.000     0.000    0.000     0.000   0.0%
    
    total 104.141 mW over 278006 instances, macro figures added per instance

Margins and clocks
------------------

=================================== ============ =============== ============================
figure                              compact r19  revision r22    limit or requirement
=================================== ============ =============== ============================
setup, func, SS                     +34.7 ps     +34.7 ps        0; the flow keeps 10 ps (+28.7)
setup, func, FF                     +176.7 ps    +176.7 ps       0
hold, func and shift, FF            +12.3 ps     +12.3 ps        flow difference 1.24 + 3 ps
clk_core insertion (sign-off)       276.7 ps     276.7 ps        380 ps
skew at crossing registers          18.4 ps      18.4 ps         60 ps
port registers about their mean     9.5 ps       9.5 ps          35.5 ps
port registers' mean arrival, SS    274.8 ps     274.8 ps        the compact's within 5 ps
port registers' mean arrival, FF    161.9 ps     161.9 ps        the compact's within 5 ps
static IR drop, worse rail          0.90%        0.83%           1.93%
mutants, all and control            93%, 95%     90%, 95%        85%, 70%
coverage, lines and branches        99.4, 98.1%  99.5, 98.1%     90%
=================================== ============ =============== ============================

Five worst setup paths at SS in func, and the worst hold paths at FF, from
the run's reports::

    setup func SS  +34.7 ps  u_window/window_reg[447] -> u_mac3/carry_save[346]
                   +35.6 ps  u_window/window_reg[15]  -> u_mac0/carry_save[48]
                   +35.8 ps  u_window/window_reg[257] -> u_mac2/carry_save[50]
                   +36.4 ps  u_window/window_reg[311] -> u_mac2/carry_save[309]
                   +36.9 ps  u_window/window_reg[67]  -> u_mac0/carry_save[251]
    hold func FF   +12.3 ps  u_apb/run -> u_apb/nom_delay[7] (SI)
                   +12.7 ps  u_window/window_reg[246] -> u_window/history[18][6]
                   +12.8 ps  u_window/window_reg[146] -> u_window/history[4][3]
    hold shift FF  +12.3 ps  u_cal/u_capture/staged_estimate[6] -> u_cal/u_capture2/u_macro (wd_in[26])
                   +12.3 ps  u_apb/run -> u_apb/nom_delay[7] (SI)

The worst setup paths are the compact's, on the multipliers. The one new
path among the worst is a capture macro's write data at FF (the sign-off's
worst hold item in both modes), at the same 12.3 ps as the compact's worst
hold, because the capture macros' clocks come about 9 ps later.

Mutants
-------

The draw caught 27 of 30 (one equivalent) and 19 of 20 in control. Two
survivors are new and in the revision's lines: the 256x32 wrapper's gate
enable stuck at 1 in lane 2's bank A (a gate held open, which costs power
and changes nothing at the ports) and a macro's chip-enable pin stuck at 1
behind its wrapper (the gate still follows the wrapper's chip enable, so
the macro sees no edge while it is low). After the run the gate checker
was made to fail a gate that pulses with no chip enable, reset or scan
shift (commit 78f81af), and its bad case now holds the capture gates open
too and fails on both faults. The second survivor is not visible at the
ports or the gates. The old survivors stay listed (clkgen's half reset,
the engine's second pass).

Other targets at the same clones
--------------------------------

A second clean clone, of commit 6c3faa4 (later commits touch the
revision's assertion patch and bad case, documents and tools notes only),
built release 1.1's layout, ECO 1, ECO 2 and the compact and gave
**SIGNOFF PASS** for ``signoff/jcr_compact.toml`` (29 checks) and
``signoff/jcr_eco2.toml`` (30 checks) with ``--record``; both wrote the same
figures as run r19 (``runs/excerpts/r22-signoff-compact.txt``,
``r22-signoff-eco2.txt``), and the own checks passed on both layouts
(compact: own-checks and views-check-bad; ECO 2: own-checks). The sign-off runs of ``jcr_1600_eco2`` and of
release 1.1's and ECO 1's four configurations did not fit in the session,
so the release's eight configurations are not yet judged from one commit.

CI
--

``.ci/run`` on a fresh clone of commit f872d7c with an empty HOME: 41 steps
passed, 0 failed, in 29 minutes (1,746 s), with the sign-off runs above
beside it. The compact chain (compact flow 8.3 minutes, revision stage and
GDS 2 minutes, its route check, equivalence and early sign-off) ran on cores
8 to 14, and the gate assertions' bad case took 16 minutes in the
background.
