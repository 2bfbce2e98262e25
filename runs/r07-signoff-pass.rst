r07: whole sign-off run, SIGNOFF PASS
=====================================

The flow was rebuilt from a clean clone with the fixes of run r06 (port
buffers restored after each repair, crossing entries, allowed unread
inputs) and signed off with the reset inputs' delays counted from the mean
clock arrival. The layout came from the flow of commit dae5981; the
configuration and constraints read by sign-off were those of commit
95c3254, which changes only the reset inputs' delay reference against the
layout's flow. The run ended in ``SIGNOFF PASS`` with 28 checks passed and
six with nothing to judge (no frozen start, no rebuilt views, no antenna
rules in the kit, no hardened level, no planted faults, and the record
written for the first time). The verdict lines are in
``excerpts/r07-signoff.txt``.

The flow's own figures for this layout: setup +9.6 ps at SS and +143.2 ps
at FF, hold +18.3 ps at SS and +9.7 ps at FF, 0 router violations.

================================ ====================== ========================
figure                           sign-off               limit
================================ ====================== ========================
setup slack, func SS             +15.8 ps               0
setup slack, func FF             +142.6 ps              0
setup slack, shift SS            +2,399 ps              0
hold slack, func FF / SS         +8.7 / +20.9 ps        0
hold slack, shift FF             +11.1 ps               0
clock skew                       29.2 ps                60 ps (project target)
port registers about their mean  16.5 ps                35.5 ps (5% of period)
clock latency                    270.1 ps               380 ps (project target)
clock slew at typical            34.6 ps                60 ps
static IR drop                   1.92% (13.4 mV)        3%
power on the workload            139.0 mW
DRC markers outside stock rules  0
lines / branches covered         99.4% / 98.0%          90% / 90%
mutants caught                   93% / 95% in control   85% / 70%
samples per cycle                4.0                    at least 4
latency                          10 cycles              at most 12
placed cells / utilization       59,824 / 65.5%
================================ ====================== ========================

What the run leaves out or estimates, as its notes say: the KLayout DRC
deck ran on 87 of the die's 435 windows of 10 um; the SRAM macros are black
boxes taken as their LEF pins in DRC and LVS, and paths through them rest
on typical-only views derated by 10%, so those slacks are estimates; the
IR drop is static, fed at the block's 13 supply pin shapes on M9 with ideal
supplies, so the chip's own drop comes on top; equivalence compares the
functional mode only (scan_en = 0), and the scan mode rests on the
scan-shift simulation.

The project's clock script on the same final database (extracted wires,
func mode, SS): insertion 304.2 ps for clk_core, 295.4 ps for clk_half and
298.2 ps for clk_quarter; skew 26.7 ps within clk_core, 8.1 ps within
clk_half, 22.8 ps within clk_quarter; 10.7 ps and 20.0 ps between clk_core
and the divided clocks at crossing registers; port registers 15.6 ps about
their mean. At FF insertion is 190.0, 171.1 and 176.3 ps. All pass.
