r10: release 1.0, make signoff and the release bars from a clean clone
=======================================================================

Release 1.0 is commit 9d9bd41. A clean clone of it, beside the locked
limits, was taken through ``make signoff`` (synthesis to GDS, the views,
the whole sign-off and the project's own checks, 8 threads) and then
``signoff run signoff/jcr.toml --release``, each in its own output folder.
Its layout is the one of run r09: the flow's inputs are unchanged since
commit dec9e37, and the routed DEF and netlist come out equal. What changed
since r09 is the shift constraints, which now leave test_mode free, and
the committed views under ``[[rebuilt]]``. The verdict lines are in
``excerpts/r10-signoff.txt`` and ``excerpts/r10-release.txt``.

The whole sign-off gave ``SIGNOFF PASS`` with 30 checks passed, lock and
rebuilt among them (the committed LEF, both timing models and the pin table
equal the ones just built), and four with nothing to judge (frozen,
antenna, levels, faults). The release run, with the pending list empty,
applied the release bars and gave ``SIGNOFF PASS`` too, with the same 30
checks passed and the same figures; no bar was raised. An earlier trial of
the release bars, on a build of the r08 flow before this work, had failed
only the electrical check's port buffers (three trc_in_data inputs without
their buffer), which the flow's port-buffer check now stops at.

================================ ====================== ====================== ==================
figure                           r09                    r10                    limit
================================ ====================== ====================== ==================
setup slack, func SS / FF        +28.8 / +156.2 ps      +28.8 / +156.2 ps      0
hold slack, func FF / shift FF   +12.4 / +16.0 ps       +12.4 / +12.4 ps       0
timed endpoints, both modes      26,149                 40,640
static IR drop                   1.93%                  1.93%                  3%
power on the workload            139.1 mW               139.1 mW
================================ ====================== ====================== ==================

Shift hold now reads the same +12.4 ps as func, because the core registers
behind clk_core's root gate are timed in shift too.

Worst paths
-----------

The five worst setup paths at SS in func, from the sign-off's report:

====== ============================ ============================== ================== ===========================================
slack  startpoint                   endpoint                       clocks             what limits it
====== ============================ ============================== ================== ===========================================
+28.8  u_mac1/carry_save[222]       u_mac1/product[124]            clk_core           adder depth: the lane's carry-save
                                                                                      compression into the product register,
                                                                                      nine full adders among 19 cells
+28.8  u_mac1/group_sum[28]         u_mac1/total[23]               clk_core           adder depth: the final sum of the lane's
                                                                                      adder tree
+30.0  u_apb/tone_freq[6]           u_est/mix_offset[13]           clk_core to        a core-to-divided crossing in one core
                                                                   clk_half           period: the estimator's mixer arithmetic,
                                                                                      with the capture clock at 248 ps and the
                                                                                      launch clock at 296 ps after derating
+30.9  u_mac3/carry_save[462]       u_mac3/product[263]            clk_core           adder depth, as in lane 1
+31.3  u_apb/est_shift[4]           u_est/timing[3]                clk_core to        a core-to-divided crossing, held open by
                                                                   clk_half           the est_shift registers' earlier clock
====== ============================ ============================== ================== ===========================================

The five worst hold paths at FF, which are the same in both modes since
shift now times every register:

====== ============================ ============================== ================== ===========================================
slack  startpoint                   endpoint                       clocks             what limits it
====== ============================ ============================== ================== ===========================================
+12.4  u_mac3/out_valid             u_mac3/out_data[6], SI         clk_core           a scan hop between neighbours on one clock
                                                                                      leaf with no cell between: clock-to-output
                                                                                      against the scan input's hold and 8 ps of
                                                                                      uncertainty
+12.7  u_coef3/tap_coef[10]         u_mac3/total[16], SI           clk_core           a scan hop, as above, padded by the ECO
                                                                                      stage to its 10 ps margin
+12.7  u_window/window_reg[192]     u_mac0/product[155], SI        clk_core           a scan hop across two clock leaves, padded
                                                                                      by the ECO stage
+12.7  u_window/window_reg[472]     u_window/history[19][1]        clk_core           a scan hop inside the sample window
+13.0  u_window/window_reg[326]     u_window/history[17][0]        clk_core           a scan hop inside the sample window
====== ============================ ============================== ================== ===========================================

No port budget, wire across a lane column or macro clock-to-output is among
the five in either list.

Own checks
----------

After the sign-off, ``make signoff`` ran the clock script at SS and FF in
both modes (all figures pass; clk_core insertion 304.9 ps at SS in shift),
the SLVT share (0%), the floorplan, pin-order, scan and scan-shift checks
with their expected failures, the divider-phase and four-state reset
simulations, the route check, and both view checks with their bad inputs.
All passed, and each bad input failed as it must (the model check failed
the FF model read at SS on 15 optimistic figures). The model check lists
one difference on the model's safe side: at SS the model asks 18.1 ps of
input hold at the APB inputs where the netlist needs 12.7 ps.

The caveats stand: sampled DRC windows, typical-only SRAM views, the block's
own IR drop, and equivalence in the functional mode only.
