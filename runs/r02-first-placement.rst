r02: first placement
====================

Floorplan at 62% utilization from the measured area: core 277.398 x
137.700 um, lane columns 55.89 um with 22.46 um channels, centre column
44.98 um, edge strips 4.43 um. Timing-driven global placement at a target
density of 0.70 reached WNS -137.4 ps (TNS -258.8 ps, overflow 0.0997).
Port buffering, repair_design, setup repair and detailed placement at SS
gave WNS +16.4 ps, TNS 0, utilization 63.6%, 51,857 placed instances with
taps. The worst path was the adder tree of lane 0 (group sum to total, a
chain of full adders). Hold with ideal clocks was +25 ps; hold is not
repaired before the clock tree.

A trial global route on this placement (not a flow stage) left 120 gcell
edges over by one track, 97 of them on M6 at the top of lane 1's channel
under the through-bus, with WNS -49.6 ps on global-route parasitics. This
is the first thing to judge once the clock tree is in.

The first early sign-off on this database failed only the sdc check: the
configuration lacked drivers, loads and shift-mode port budgets, and the
reset inputs had no input delay and were unconstrained endpoints. Both
were fixed (run r03).
