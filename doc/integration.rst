Mbira-JCR integration notes
===========================

The block is delivered as one hard macro, ``jcr``, for each of the
receiver's four channels. These notes give what chip integration needs
beside the views: how each view was made and what it serves, the outline
and supplies, the pin order, clocks, resets, port budgets, the through-bus,
the timing exceptions, and what was not checked. The block comes in two
speed grades of one layout, 1.41 GHz and 1.6 GHz, with one GDS for both, and
from release 1.4 also as a compact layout at 1.41 GHz (section Release 1.4: the compact derivative),
which release 1.5 revises for power with the same views at its ports
(section Release 1.5: the compact's low-power revision).
Release 1.3 hands over release 1.1's layout as changed by ECO 1 (release
1.2) and then by ECO 2 in metal alone. Every layout is built from one commit
of the RTL and flow, and the figures below are run r24's, each from its
configuration's sign-off report.

Views
-----

``make JCR_ECO=eco2 views`` writes every view of release 1.3 from the one
routed database of ECO 2's layout (``build/jcr_eco2/final.odb``) into
``build/jcr_eco2/views``. ``make JCR_ECO=eco1 views`` writes release 1.2's
into ``build/jcr_eco1/views``, and ``make views`` release 1.1's into
``build/jcr/views``. The abstract, the timing models of both grades and the
pin table committed in ``handoff/`` are release 1.3's. Every sign-off run of
ECO 2's configurations (jcr_eco2 at 1.41 GHz, jcr_1600_eco2 at 1.6 GHz)
proves them equal to the ones just built. The configurations of release 1.1
(jcr, jcr_1600) and release 1.2 (jcr_eco1, jcr_1600_eco1) still judge their
own rebuilt layouts but no longer compare the committed views, because one
set of views cannot match several layouts. The GDS, netlist, SPEF and SDCs
are not committed.

=================================== ============================ ===========================================
file                                view                         serves
=================================== ============================ ===========================================
``build/jcr_eco2/final.gds``        layout, cells merged in      the chip's GDS merge
``handoff/jcr.lef``                 abstract: outline, pins,     placement and routing of the chip
                                    obstructions up to M7,
                                    supply pins on M9
``handoff/jcr_1410_SS.lib``,        timing model at SS, per      setup at the chip's slow corner
``handoff/jcr_1600_SS.lib``         grade
``handoff/jcr_1410_FF.lib``,        timing model at FF, per      hold at the chip's fast corner
``handoff/jcr_1600_FF.lib``         grade
``handoff/pins.csv``                pin table                    pin order (below)
``views/jcr.v``                     routed netlist               flat timing, gate-level simulation
``views/jcr_SS.spef``,              extracted wires per corner   flat timing with the netlist
``views/jcr_FF.spef``
``views/jcr_GRADE_func_SS.sdc``,    the functional mode's        the block's constraints at that corner,
``views/jcr_GRADE_func_FF.sdc``     constraints, per grade       standing alone (GRADE is 1410 or 1600)
``views/jcr_GRADE_shift_SS.sdc``,   the scan shift mode's        the same, for scan shift
``views/jcr_GRADE_shift_FF.sdc``    constraints, per grade
=================================== ============================ ===========================================

Each timing model is written in a session of its own corner, from the
routed netlist with its extracted wires, under the functional clocks with
test_mode and scan_en free and without the ports' driving cells, so the
chip adds its own drivers once. Its clock-to-output arcs carry no derate,
since the chip applies its own. ``make views-check`` times the routed
netlist with its SPEF and compares the model's port arcs with it, group by
group, at SS and FF in each grade. A difference beyond 2% and 3 ps is
listed, and fails the check where the model is the optimistic side. In run
r24 none fails on release 1.1's, ECO 1's or ECO 2's layout, and one port
group, the APB inputs' hold, is listed on the safe side at SS and FF in each
grade. The models of the two grades carry the same arcs, because no arc
depends on the clock period, and are written and checked each under its own
grade's constraints.

The hand-off SDCs read exactly as the sign-off's constraints do, with
every delay a number. The port budgets count from the clock arrival at the
block's registers, so each file resolves them against that corner's
arrival from the routed database: a ``-max`` delay adds the late arrival
and a ``-min`` delay the early arrival of the register that the budgets
count from. A single file per mode would be right at one corner only, so
there is one per mode and corner. Each file's header gives the arrivals
used. ``make views-check`` also proves each SDC against the mode's own
constraints on the routed netlist (the same worst slacks, and every port's
slack within 1 ps).

The timer that writes and checks the SDCs and the model is OpenSTA, the
sign-off's own. The router's timer was tried first and read 230 port
budgets and the model's bus pins differently from the sign-off, so it
stands in only for these steps (``tools/README.rst``).

Release 1.2
-----------

At the ports ECO 1 changes only ``corr_valid`` and ``corr_data``, and only
for a group whose kernel row failed its parity check in any lane. Such a
group leaves in its own cycle with ``corr_valid`` low and ``corr_data`` 0 in
all four lanes (interface specification, Samples and corrected samples).
Every other group leaves as in release 1.1, bit for bit and cycle for
cycle. Inside, a lane's parity error now also sets STATUS.CAL_BLOCKED,
which software clears by reloading the kernel while stopped.

No port, pin, register or address is added, and the outline, the pin order,
the port budgets and the exceptions are release 1.1's. The sign-off holds
the ECO'd layout to release 1.1's rebuilt one in placement, ports, pins,
pin order and outline, so ``handoff/pins.csv`` is unchanged and still
equals release 1.0's. The timing models are written again from the ECO'd
layout under the same constraints.

ECO 1 puts one of its seven flops on each clk_core chain (0 to 6), beside
the nearest flop of that chain, so the chains grow by one flop each (1,231
or 1,232 flops) and scan patterns must be generated from release 1.2's
routed netlist and scan chain list.

Release 1.2 also carries 732 spare cells in 61 clusters over the core,
denser over the lanes' valid and output registers, the capture stage, the
register file and the estimator (specification, Spare cells). Their inputs,
the spare flops' clocks included, are tied low, and the spare flops stay off
the clock trees and the scan chains. A later functional change can use them in the metal and
via layers alone, so that release 1.2's base layers, outline and pins stay.

Release 1.3
-----------

ECO 2 adds CTRL bit 2, KEEP_BAD_ROWS, which is 0 after a core reset. At 0
the block behaves as release 1.2. At 1 a group that read a bad row leaves
valid as in release 1.1, and a lane parity error does not block
calibration (interface specification, CTRL). No port, pin or address
changes, and the outline, the pin order, the port budgets and the exceptions
are release 1.1's. The sign-off holds ECO 2's layout to release 1.2's
rebuilt one in its base layers, ports, pins, pin order, outline and clock
tree, and in every mask from V5 up, so ``handoff/pins.csv`` is unchanged.
The change uses eleven spare cells, and its wires lie on M1 to M5.

The spare flop that holds the bit joins scan chain 1 right after EST_EN's
register, so chain 1 grows to 1,232 flops. Scan patterns must be generated
from release 1.3's routed netlist and scan chain list. 721 spare cells are
left for a later change (specification, ECO 2 in metal).

Release 1.4: the compact derivative
-----------------------------------

Release 1.4 adds a second layout of the same block ``jcr``, for a receiver
floorplan with less room. It has exactly release 1.3's function, ports,
registers, pin order and port budgets, and is signed off at 1.41 GHz only.
It is an alternative to release 1.3's layout: a chip uses one of the two
for every channel and never places both. The 1.6 GHz grade stays with
release 1.3's layout.

============================== ========================= =========================
figure (run r24)               release 1.3               compact (release 1.4)
============================== ========================= =========================
die                            283.122 x 142.020 um      268.920 x 134.460 um
die area                       40,209 um2                36,159 um2
core (1.08 um inside the die)  280.962 x 139.860 um      266.760 x 132.300 um
supply pins                    M9, 13 shapes each        M9, at the same 21.6 um pitch
power on the workload          140.7 mW                  139.0 mW
block's own drop, worse rail   1.34%                     0.98% (6.9 mV)
clk_core mean arrival, SS      279 ps                    267 ps
port registers about the mean  7.9 ps                    10.3 ps
skew at crossing registers     18.9 ps                   22.3 ps
============================== ========================= =========================

The macros stand in a band along the north edge and the logic in a band
along the south edge (specification, Compact derivative). The pin order and
edges are release 1.3's, but the stretches of edge are the compact's:

================================ ====== ===== ========== ===================================================
group, in order of position      edge   layer pitch (um) stretch of edge
================================ ====== ===== ========== ===================================================
APB, in release 1.3's order      west   M4    0.192      y = 2.32 to 18.06 um, below the through-bus
trc_in_data[0:127]               west   M4    0.192      y = 20.56 to 44.94 um, beside the south band
trc_out_data[0:127]              east   M4    0.192      level with trc_in_data, bit for bit
test_mode, scan_en, scan_in[0:7] south  M5    4.224      x = 72.20 to 110.22 um, under lane 1's 256x128
                                                         macros
clk_core, rst_core_n, adc_valid, south  M5    0.960      x = 114.35 to 154.67 um, under the capture block
adc_data[0:39]
corr_data[16k:16k+15] of lane k  north  M5    0.528 or   over lane k's channel, between its 256x128
                                              0.576      macros (x = 18.20 to 26.84, 87.28 to 95.20,
                                                         173.48 to 182.12 and 242.56 to 250.48 um)
corr_valid, scan_out[0:7]        north  M5    1.008      x = 130.48 to 138.54 um, over the centre channel
================================ ====== ===== ========== ===================================================

The through-bus enters and leaves at the same heights, as in release 1.3,
so compact correctors can abut, but its heights differ from release 1.3's:
a compact and a release 1.3 corrector cannot be abutted bit for bit.

``make JCR_LAYOUT=compact views`` writes the compact's views into
``build/jcr_compact/views`` (the 1.41 GHz grade only), and
``handoff/compact/`` holds its abstract (``jcr.lef``), timing models
(``jcr_1410_SS.lib``, ``jcr_1410_FF.lib``) and pin table (``pins.csv``).
Its GDS for the chip's merge is ``build/jcr_compact/final.gds``.
The sign-off configuration ``signoff/jcr_compact.toml`` proves them equal
to the ones just built. The views are made and checked as release 1.3's.

Release 1.5: the compact's low-power revision
---------------------------------------------

Release 1.5 is a revision of the compact that draws less power on the
workload and drops into a chip built around the compact's views without
change: the same die, pins, pin shapes and layers, obstruction layers,
supply pins and port timing. It is signed off at 1.41 GHz only. Inside,
each SRAM wrapper clocks its macro through a clock gate opened by the
macro's chip enable (specification, Low-power revision of the compact), in
place of the macro's leaf buffer of the compact's clock tree. Every other
cell, wire and tree branch is the compact's, and 67 nets are routed again.

``make JCR_LAYOUT=compact_lp views`` writes its views into
``build/jcr_compact_lp/views``, and ``handoff/compact_lp/`` holds its
abstract, timing models at SS and FF and pin table. Its GDS for the chip's
merge is ``build/jcr_compact_lp/final.gds``. The sign-off
configuration ``signoff/jcr_compact_lp.toml`` proves them equal to the ones
just built, and ``make JCR_LAYOUT=compact_lp dropin-check`` compares them
with the compact's committed views:

================================== ======================== ========================================
compared with handoff/compact/     limit                    revision (run r24)
================================== ======================== ========================================
pin table, abstract outline, pins  equal                    equal
obstruction layers                 the same layers          the same (shapes differ where wires moved)
port arcs of the timing models     within 5 ps              2.8 ps at SS, 1.5 ps at FF at most
clock pin capacitance              within 10%               equal
clock pulse widths and period      no larger requirement    pulse widths equal, period equal
clock tree paths                   shown                    deepest sink 18 ps later at SS, 7 ps at
                                                            FF
================================== ======================== ========================================

A chip closed on the compact's models keeps its timing with the revision's.
Its clock tree, if built again, sees a deepest internal sink 18 ps later at
SS, which no port register follows.

Outline and supplies
--------------------

The die is 283.122 x 142.020 um (40,209 um2) and the core 280.962 x
139.860 um, 1.08 um inside it. The outline is frozen. VDD and VSS enter on
M9 (13 pin shapes each), and the block's grid has M1 and M2 rails, M5 and
M6 straps and an M8 and M9 mesh. Signal routing stays at M7 and below. M8
is taken by the block's supply mesh and obstructed over the whole core in
the abstract, so the chip can route over the block on M9 alone, between the
supply pins.

Static IR drop must stay within 3% of the supply on each rail. Release 1.0
gave the block 1.93% of it and the chip the remaining 1.07%, and both
grades keep that split. The M8 straps now repeat every 5.4 um, under the
unchanged M9 pins.

=============================== =============== =============== =============== =============== =============== ===============
figure (run r24)                1.41 GHz,       1.6 GHz,        1.41 GHz,       1.6 GHz,        1.41 GHz,       1.6 GHz,
                                release 1.1     release 1.1     release 1.2     release 1.2     release 1.3     release 1.3
=============================== =============== =============== =============== =============== =============== ===============
power on the workload           140.7 mW        159.4 mW        140.7 mW        159.4 mW        140.7 mW        159.4 mW
block's own drop, worse rail    1.34%           1.52% (10.6 mV) 1.34%           1.52% (10.6 mV) 1.34%           1.52% (10.6 mV)
block's share                   1.93%           1.93%           1.93%           1.93%           1.93%           1.93%
=============================== =============== =============== =============== =============== =============== ===============

At either grade the chip must deliver the supply to the block's M9 pins
within 1.07% of it.

Pin order
---------

Every signal pin is placed by rule in the floorplan script, so the order is
the same in every build. Pins on the west and east edges are M4 and those
on the north and south edges M5, each 24 nm wide, 84 nm deep and centred on
a track of its layer. A group is spread over the stretch of edge given to
it, at the widest pitch that is a whole number of tracks, and centred in
that stretch. North and south pins must also clear the core's M5 straps,
so a pin that would land on a strap moves east to the next free track, and
the spacing in those groups varies by up to a strap's width.

================================ ====== ===== ========== ===================================================
group, in order of position      edge   layer pitch (um) stretch of edge
================================ ====== ===== ========== ===================================================
pclk, presetn, apb_sel,          west   M4    0.336      y = 2.08 to 31.78 um, below the through-bus
apb_enable, apb_write,
apb_addr[0:11], apb_wdata[0:31],
apb_rdata[0:31], apb_ready,
apb_slverr
trc_in_data[0:127]               west   M4    0.816      y = 33.78 to 139.94 um, from half-way up the
                                                         narrow macros to 1 um below the core's top
trc_out_data[0:127]              east   M4    0.816      level with trc_in_data, bit for bit
test_mode, scan_en, scan_in[0:7] south  M5    5.664      under lane 1's column
clk_core, rst_core_n, adc_valid, south  M5    1.008      under the centre column
adc_data[0:39]
corr_data[16k:16k+15] of lane k  north  M5    1.440      over lane k's channel, between its wide macros
corr_valid, scan_out[0:7]        north  M5    1.248      over the centre channel, between the capture
                                                         macros
================================ ====== ===== ========== ===================================================

Positions run from south to north on the west and east edges and from west
to east on the north and south edges, bit 0 first. The pitch of a group is
its stretch divided by its pin count, rounded down to whole tracks of 48
nm. For the through-bus that is 106.16 um / 128 = 0.829 um, or 17 tracks.
Because the bus enters and leaves at the same heights, correctors can abut,
or the chip's wires can cross a corrector straight, without crossing each
other.

The hand-off pin table, ``handoff/pins.csv``, gives every signal pin's
edge, layer and centre. ``make pin-table`` generates it from the routed DEF
(``flow/pin_table.py``), and the floorplan check holds every build to the
rule above.

Clocks
------

clk_core and pclk (10 ns) enter on their pins and are asynchronous to each
other. clk_core runs at 709.2 ps in the 1.41 GHz grade and 625.0 ps in the
1.6 GHz grade. The block divides clk_core into clk_half and clk_quarter
itself, so no divided clock crosses the boundary. In scan shift both clocks
run at 5 ns in either grade.

========== =============== =============== =============== =============== =============== ===============
clock      at SS,          at FF,          at SS,          at FF,          at SS,          at FF,
           release 1.1     release 1.1     release 1.2     release 1.2     release 1.3     release 1.3
========== =============== =============== =============== =============== =============== ===============
clk_core   279 ps          162 ps          279 ps          162 ps          279 ps          162 ps
pclk       109 ps          67 ps           109 ps          67 ps           109 ps          67 ps
========== =============== =============== =============== =============== =============== ===============

These are the sign-off's mean arrivals at the registers in the functional
mode in run r24, the same in both grades. The port registers sit within
7.9 ps of that mean, against 35.5 ps allowed at 1.41 GHz and 31.25 ps at
1.6 GHz, and the skew at crossing registers is 18.9 ps, on all three
layouts. The hand-off SDCs' headers give the
late and early arrival of the register that each corner's budgets count
from.

Resets
------

Both resets are active low and asynchronous at the pins, and each enters
through a two-flop synchronizer on its own clock.

=========== ======================= ============================================================
reset       least length            what it does alone
=========== ======================= ============================================================
rst_core_n  64 clk_core cycles      resets the clk_core, clk_half and clk_quarter logic; the
            (45 ns)                 corrector leaves reset stopped with bank A active, and APB
                                    accesses to core registers fail with apb_slverr meanwhile
presetn     4 pclk cycles           returns the APB slave to idle; an access in progress is
                                    dropped without a response, and the core keeps its state
=========== ======================= ============================================================

Port budgets
------------

Each budget is the time that the chip may use outside the block, counted
from the mean clock arrival at the block's registers. It is the same number
of picoseconds in both grades, so the block's own share shrinks at 1.6 GHz.

================================ ============ ================== ============ ============
ports                            clock        outside the block  inside,      inside,
                                                                 1.41 GHz     1.6 GHz
================================ ============ ================== ============ ============
adc_data, adc_valid              clk_core     280 ps in          429 ps       345 ps
corr_data, corr_valid            clk_core     320 ps out         389 ps       305 ps
trc_in_data                      clk_core     390 ps in          319 ps       235 ps
trc_out_data                     clk_core     355 ps out         354 ps       270 ps
apb_* inputs and outputs         pclk         4 ns               6 ns         6 ns
scan_in[6:0], scan_out[6:0]      clk_core     283.68 ps          425.5 ps     341.3 ps
test_mode, scan_en               clk_core     141.84 ps          567.4 ps     483.2 ps
scan_in[7], scan_out[7], presetn pclk         4 ns               6 ns         6 ns
rst_core_n                       clk_core     283.68 ps          709.2 ps max 709.2 ps max
================================ ============ ================== ============ ============

In scan shift both clocks run at 5 ns, and the APB, reset and scan ports
have 2 ns outside the block, test_mode and scan_en 1 ns.

Through-bus
-----------

trc_out_data is trc_in_data two clk_core cycles later, whenever clk_core
runs. Its two register stages have no reset, so the bus keeps that
crossing while the corrector is in reset, and a corrector reset drops none
of the trace controller's words. The first two cycles after power-up are
unknown.

Exceptions
----------

Every exception of the constraints, with its reason:

====================================================== ===============================================
exception                                              reason
====================================================== ===============================================
set_case_analysis 0 on test_mode and scan_en (func),   the modes' test settings; the flow leaves both
1 on scan_en (shift)                                   free so that shift paths get hold repair
set_max_delay 709.2 ps from rst_core_n, with           the asynchronous reset enters a two-flop
set_false_path -hold (both grades)                     synchronizer; only the wire to its first stage
                                                       is bounded, and metastability there is expected
set_max_delay 10 ns from presetn, with                 the same for the APB reset on pclk
set_false_path -hold
set_max_delay 709.2 ps between pclk and the clk_core   requests and acknowledges pass synchronizers,
family each way, with set_false_path -hold (both       and the four-phase handshake holds address,
grades, well inside the 1250 ps that a synchronizer
takes at 1.6 GHz)                                      data and read data stable until the far side
                                                       has taken them
====================================================== ===============================================

There is no multicycle path and no clock group. All paths between clk_core
and the divided clocks are timed at one core period. The exceptions are the
same in both grades; only the clock periods differ.

Not checked, and estimates
--------------------------

- The SRAM macros have typical timing views only. Their paths are timed
  with a 10% derate, and figures that rest on them are estimates.
- The DRC deck samples 87 of the die's 435 windows.
- The IR drop above is the block's own, fed at its M9 pins.
- Equivalence of the routed netlist with the RTL is proved in the
  functional mode only (scan_en and test_mode at 0). For release 1.2 the
  sign-off compares the netlist with the patched RTL, synthesized again.
- The spare cells are not tested by scan, because their inputs are tied and
  their flops are off the chains. A defect in one shows only when a change
  uses it.
- In scan shift, the sign-off's timer passed no clock through clk_core's
  root gate while test_mode was held at 1, so the shift constraints leave
  test_mode free and time both of its values.
