r06: first whole sign-off run
=============================

The layout of run r05 went through a whole ``signoff run`` in func and
shift at SS, TT and FF (about 30 minutes). 24 checks passed, five failed,
and five had nothing to judge (no frozen start, no rebuilt views, no
antenna rules in the kit, no hardened level, no planted faults). The verdict
lines are in ``excerpts/r06-signoff.txt``.

Passed with these figures: setup slack +20.5 ps (func, SS), hold +9.7 ps
(FF), clock skew 18.2 ps, port registers within 9.9 ps of their mean, clock
slew 38.8 ps, static IR drop 1.92% (13.4 mV), power 138.8 mW on the
workload, DRC with no marker outside the stock classes, LVS, routing,
gate-level simulation from four starts, lines 99.4% and branches 98.0%
covered, mutants 93% (28 of 30) and 95% in control logic, equivalence and
the RTL comparison.

Failures, their causes and fixes:

============ ========================================================== ==============================================
check        cause                                                      fix
============ ========================================================== ==============================================
structure    apb_enable and apb_wdata[31:28] are read by nothing        listed under [[allow]] with their reasons
crossings    no [[crossing]] entries yet                                entries for the two resets, the handshake
                                                                        synchronizers and the held data
electrical   timing repair took out the buffers of three through-bus   buffer_ports -inputs after each repair
             inputs, so the ports met flops directly
sdc          rst_core_n's input delay was set against the clock edge,   its delay, and presetn's, now count from the
             so in shift it was 1.733 ns from the mean arrival against  mean clock arrival like the other ports
             the 2 ns budget
record       no runs/signoff.csv yet                                    the next whole run records it
============ ========================================================== ==============================================

The next whole run (r07) is on a layout rebuilt with these fixes.
