# Mbira-JCR

Mbira-JCR is a windowed-sinc jitter corrector for one channel of a coherent
receiver. It takes four 10-bit ADC samples on every cycle of the core
clock, interpolates each lane with a 12-tap kernel whose phase comes from
the nominal lane delay plus a live jitter estimate, and returns four
corrected 16-bit samples ten cycles later. A jitter estimator on the half-rate
clock tracks an injected reference tone, and a calibration engine on the
quarter-rate clock refines the kernels by LMS and swaps them in without a
gap. The block is one flat level, `jcr`, in ASAP7 (SS 0.63 V 100 C and FF),
with 20 SRAM macros, two modes (func and shift) and four clocks, and is
handed to chip integration as a hard macro. It comes in two speed grades of
one layout: clk_core at 1.41 GHz (709.2 ps, release 1.0) and at 1.6 GHz
(625 ps, release 1.1). Release 1.2 is ECO 1 on that layout: a group whose
coefficient row fails parity in any lane now leaves invalid, and spare
cells are seeded for later metal-only changes. Release 1.3 is ECO 2, made in
metal alone on those spare cells: a control bit, CTRL.KEEP_BAD_ROWS, lets
software keep such groups as release 1.1 did. Release 1.4 adds a compact
derivative: release 1.3's function in a second layout, 10% smaller at the
same 2:1 shape, signed off at 1.41 GHz. Release 1.5 is a low-power revision
of the compact: each SRAM macro's clock is gated by its chip enable, which
takes the workload's power from 138.5 to 104.1 mW with the compact's pins
and port timing.

![Routed layout](doc/layout.png)

The routed block of run r14 (commit 1bf1910, release 1.1's layout, which
ECO 1 and ECO 2 keep cell for cell), signal layers M2 to M7: four
lane columns, each with its bank A macros on the west and bank B on the east
of a channel that holds the lane's multipliers, and the centre column with
the four capture macros above the calibration engine. The placement by unit
is in `doc/placement.png`, ECO 1's cells and spare cells over the
placement in `runs/r15-eco1.png`, and the ten spare cells that ECO 2 uses
in `runs/r17-eco2.png`. The compact derivative's routed layout (run r19,
commit fb357a2) is `runs/r18-compact.png`, with the macros in a band along
the north edge and the logic in a south band, and its placement by unit
`runs/r18-units.png`. The low-power revision's (run r22, commit 837418c),
which differs only in the gates beside the macros' clock pins, is
`runs/r22-lowpower.png`.

## Targets

Figures of run r17, the release 1.3 sign-off of ECO 2's layout (a clean
clone of commit 3d25bcf) in both grades, and of run r19, the release 1.4
sign-off of the compact derivative (a clean clone of commit fb357a2), each
from its configuration's report. Run r19 also gave ECO 2's configurations
the same figures as run r17. Release 1.2's figures (runs r15 and r16,
ECO 1's layout) are in `runs/r16-release-1.2-bars.rst`, release 1.1's (run
r14) in `runs/r14-release-1.1.rst`. The compact's latency goal, IR share and
outline are its own locked limits. The low-power revision's figures are run
r22's, the whole sign-off of `signoff/jcr_compact_lp.toml` from a clean
clone of commit 837418c; its power goal is its own locked limit. Run r23
judged all eight configurations from clean clones of commit e355dc2 and
gave each of them the same figures (the revision's written again with
`--record`, the other seven compared with their rows in `runs/signoff.csv`).

| target | limit | 1.41 GHz | 1.6 GHz | compact, 1.41 GHz | low-power revision, 1.41 GHz | run |
|---|---|---|---|---|---|---|
| throughput | 4 samples per cycle | 4.0 | 4.0 | 4.0 | 4.0 | r17 (testbench workload), r19, r22 |
| latency | at most 12 cycles (exactly 10 frozen) | 10 | 10 | 10 (locked: exactly 10) | 10 (locked: exactly 10) | r17, r19, r22 |
| setup slack, func | 0 at SS and FF | +43.5 ps SS, +188.3 ps FF | +22.7 ps SS, +104.1 ps FF | +34.7 ps SS, +176.7 ps FF | +34.7 ps SS, +176.7 ps FF | r17, r19, r22 |
| hold slack | 0 in both modes | +12.9 ps (func and shift, FF) | +12.9 ps (func and shift, FF) | +12.3 ps (func and shift, FF) | +12.3 ps (func and shift, FF) | r17, r19, r22 |
| clock skew | 60 ps in and between domains | 22.5 ps (sign-off) | 22.5 ps (sign-off) | 18.4 ps (sign-off) | 18.4 ps (sign-off) | r17, r19, r22 |
| port registers about their mean | 5% of the period | 11.0 ps (limit 35.5) | 11.0 ps (limit 31.25) | 9.5 ps (limit 35.5) | 9.5 ps (limit 35.5) | r17, r19, r22 |
| static IR drop | 3% per rail; 1.93% at 1.6 GHz | 1.33% | 1.51% | 0.90% (limit 1.93%) | 0.83% (limit 1.93%) | r17, r19, r22 |
| power on the workload |  | 140.7 mW | 159.3 mW | 138.5 mW | **104.1 mW** (goal at most 124.6) | r17, r19, r22 |
| SLVT share | at most 25% of cells | 0% | 0% | 0% | 0% | r17 (own check), r19, r22 |
| outline | die 40,200 to 40,210 um2, frozen | 283.122 x 142.020 um = 40,209 um2 | same | at most 36,188 um2 at 2:1 (locked): 268.920 x 134.460 um = 36,159 um2, ratio 2.000 | the compact's, unchanged | r17, r19, r22 |
| cells added, moved, resized or removed | 0 (ECO 2 goals: metal only) | 0, 0, 0, 0 | 0, 0, 0, 0 | not applicable (own layout) | 52 added, 20 leaf buffers removed, on the compact's routed layout | r17 (frozen check), r22 |
| nets routed again | at most 27 (ECO 2 goal: the plan's count) | 27 | 27 | not applicable | 72 | r17, r22 |
| masks held | V5 and up (ECO 2 plan) | 0 changes on V5 to V9, M6 to M9 and Pad | same | not applicable | not applicable | r17 (frozen check), r22 |
| DRC, LVS, routing | no marker beyond a stock block's | 0 | 0 | 0 | 0 | r17, r19, r22 |
| coverage | 90% lines and branches | 99.4%, 98.1% | 99.4%, 98.1% | 99.4%, 98.1% | 99.5%, 98.1% | r17 (patched bench), r19, r22 |
| mutants | 85% and 70% in control | 93%, 95% | 93%, 95% | 93%, 95% | 90%, 95% | r17 (patched bench), r19, r22 |
| synthesized cells | at most 96,000 | 49,445 (patched RTL) | 49,445 | 48,646 (synthesized at 709.2 ps) | 48,608 | r17, r19, r22 |
| planned size | about 80,000 placed instances, an estimate | corrected to the measured 62,847 placed without taps (release 1.1's 62,124, ECO 1's 39, 684 spares, 10 of them used by ECO 2) | same | 59,196 placed without taps (684 spares among them) | 59,228 placed without taps | r17, r19, r22 |

Figures that rest on the SRAM macros' typical-only views are estimates.

## State

Closed:

- Release 1.5 is the compact's low-power revision (`make
  JCR_LAYOUT=compact_lp`). The compact's power was broken down first (run
  r20): 102.6 of its 138.5 mW is in the macro class, and 34.1 mW of that is
  clock-pin energy of the shadow banks' and the capture buffer's macros,
  whose chip enables stay low through the workload. Each SRAM wrapper now
  clocks its macro through a clock gate opened by the chip enable or the
  reset, with scan_en as its test enable (`eco/lowpower/`), put into the
  compact's routed layout in place of each macro's own leaf buffer, with
  only the changed nets routed again (run r21). A clean clone of commit
  837418c gave **SIGNOFF PASS** in the whole sign-off of
  `signoff/jcr_compact_lp.toml` (29 checks) at **104.1 mW** against the
  goal of 124.6 mW, with setup +34.7 ps at SS and hold +12.3 ps at FF (run
  r22), and `signoff run --release` gave **SIGNOFF PASS** (30 checks, the
  record among them). Its views drop into a chip built on the compact's:
  the drop-in check finds the pin table and abstract equal and every port
  arc within 2.4 ps.
- Release 1.5's eight configurations are judged from one commit (run r23,
  two clean clones of commit e355dc2 beside the locked limits, the commands
  of `make signoff` and `make signoff-previous`): **SIGNOFF PASS** for
  `jcr`, `jcr_1600`, `jcr_eco1`, `jcr_1600_eco1`, `jcr_eco2`,
  `jcr_1600_eco2`, `jcr_compact` and `jcr_compact_lp`, and `signoff run
  --release` for `signoff/jcr_compact_lp.toml` gave **SIGNOFF PASS** (30
  checks, the record 23 of 23) in its own output folder. The project's own
  checks passed on all five layouts, with the drop-in check, the gate
  assertions' bad case and the four-state reset check on the revision.
  The compact's first run in that clone stopped in its rebuilt check,
  because the run's driver had not yet built the compact's views; it
  passed when run again after `make JCR_LAYOUT=compact flow views`.
- Release 1.4 adds the compact derivative, release 1.3's function (the RTL
  with ECO 1's and ECO 2's patches, in a copy of its own) in a die of
  268.920 x 134.460 um (36,159 um2, 10% under release 1.3's, ratio 2.000),
  built from synthesis with `make JCR_LAYOUT=compact` and signed off at
  1.41 GHz. Its 20 macros stand in a band along the north edge, fourteen
  columns whose pin edges face seven gaps, over a south band of logic
  sliced by unit (design review C1 to C6). A clean clone of commit fb357a2
  gave **SIGNOFF PASS** in the whole sign-off of `signoff/jcr_compact.toml`
  (29 checks) beside those of ECO 2's two configurations (30 checks each),
  and the project's own checks passed on both layouts (run r19, `make
  signoff`). The second target, in a second clean clone of the same
  commit, gave **SIGNOFF PASS** for release 1.1's and ECO 1's four
  configurations. `signoff run --release` then gave **SIGNOFF PASS** for
  `signoff/jcr_compact.toml` in its own output folder (30 checks, the record
  among them).
- Release 1.3 is ECO 2, made in metal alone on release 1.2's routed
  database: CTRL bit 2, KEEP_BAD_ROWS, lets software keep groups that read
  a bad row, as release 1.1 did. It uses ten spare cells of release 1.2, adds,
  moves, resizes and removes no cell, routes only the 27 nets whose pins
  changed, on M1 to M5, and leaves every mask from V5 up unchanged. Its
  patches stand in `eco/eco2/` after ECO 1's in `eco/eco1/`, and its stage is
  `flow/stages/eco_metal.tcl` and `flow/stages/eco_metal_route.tcl` with
  `flow/jcr/eco2.tcl`. A clean clone gave **SIGNOFF PASS** in the whole
  sign-off of `signoff/jcr_eco2.toml` (1.41 GHz) and
  `signoff/jcr_1600_eco2.toml` (1.6 GHz), 30 checks each, frozen and goals
  among them, and the project's own checks passed on ECO 2's layout (run
  r17, `make signoff`). `signoff run --release` then gave **SIGNOFF PASS**
  for both ECO 2 configurations, one after the other, each in its own output
  folder (31 checks each, the record among them). The second target
  (`make signoff-previous`, its own checks run beside the ECO 2 sign-off
  runs) gave **SIGNOFF PASS** for `signoff/jcr.toml`, `signoff/jcr_1600.toml`,
  `signoff/jcr_eco1.toml` and `signoff/jcr_1600_eco1.toml`, ECO 1's copy now
  built from its own patch folder, and its own checks passed on release
  1.1's and ECO 1's layouts, which are byte for byte run r16's.
- Release 1.2 is commit b6c4b70 with its views (run r16), ECO 1 on release
  1.1's layout. Release 1.1 is commit 1bf1910 with its views (run r14),
  both grades on one layout; release 1.0 is commit 9d9bd41 (run r10),
  signed off at 1.41 GHz.
- The pin order is designed for chip integration and checked in every
  build; the pin rows of `handoff/pins.csv` are unchanged since release 1.0.
- The committed hand-off views are ECO 2's layout's in `handoff/`, the
  compact's in `handoff/compact/` and the revision's in
  `handoff/compact_lp/`, and their configurations prove them current.
- `signoff/pending` is empty, and the project has no `tb/pending`: the
  locked list's row for the compact is dropped, since nothing of it is
  open.
- CI (`.ci/run`) on a fresh clone of commit f872d7c with an empty HOME: 41
  steps passed, 0 failed, in 29 minutes (1,746 s) on this machine, with
  sign-off runs beside it. The compact's flow, the low-power revision on
  its routed layout with its route check, equivalence and early sign-off,
  and the compact's own checks run on cores 8 to 14 beside release 1.1's
  flow and the ECOs; the simulations, the revision's bench and gate
  assertions' bad case, and the early sign-off runs go in the background
  (design review K5). The compact's own checks are the part that gives way
  if CI runs over 30 minutes. CI of the landing of commit e355dc2 passed
  in 1,411 s. Since then one background step runs the revision's surviving
  gate mutant in the RTL bench, after the gate assertions' bad case: on a
  fresh clone of commit 3cad0c0 with an empty HOME, `.ci/run` passed 42
  steps, 0 failed, in 1,247 s (21 minutes), the new step 510 s.

Open, or resting on estimates:

- The sign-off's mutant check on the revision simulates the synthesized
  copy, in which the gate checkers bound into the SRAM wrappers are gone,
  so a gate held open (mutant 11) survives there again in run r23 (90% of
  all, 95% in control, both above their bars). The RTL bench with the
  checkers fails on it (`tests/run_gate_open_mutant.sh`, in CI). A macro's
  chip-enable pin stuck at 1 behind its wrapper (mutant 14) is seen by
  nothing.
- The bench never raises scan_en, so the macro gates' test enable is not
  exercised by it; the scan shift simulation covers the chains.
- The revision's macros are clocked 5 to 9 ps later than the compact's at
  FF, and its timing models' deepest clock tree path is 17 ps later at SS (a
  capture macro); no port arc moves by more than 2.4 ps.
- The compact's placement trial reports worst slack by path class and the
  router's layer usage and overflow; no congestion map of the channels was
  drawn, because global routing left no overflow to report.
- The compact's M7 straps were set at 10.8 um from the plan, without a
  trial at 21.6 um; its drop of 0.90% shows room that was not recovered.
- The DRC deck samples 87 of the die's 435 windows.
- The SRAM macros have typical timing views only (timed with a 10%
  derate).
- The IR drop is the block's own, fed at its M9 pins; the chip's drop adds.
- Equivalence of the routed netlist with the RTL is proved in the
  functional mode only; for ECO 1 against the patched RTL, synthesized
  again. The estimator's index register, moved one edge earlier for
  1.6 GHz, rests on simulation against release 1.0's unit and on the
  testbench, because the equivalence checker's proof of that unit alone ran
  out of time; the routed netlist's equivalence with the whole RTL passed.
- On ECO 1's patched copy one mutant survives that release 1.1's bench
  caught through random start values only (clkgen's clk_half reset never
  asserted); `tb/README.rst` gives why no check at the ports catches it from
  a known start.
- The spare cells are untested by scan (inputs tied, flops off the chains
  and clocks), so a defect in one shows only when a change uses it. ECO 2's
  used spare flop is on chain 1 and its shift passes; its gates are tested
  only by the functional bench on the netlist.
- ECO 2's script passes over a spare whose output has every M2 track above
  it taken by other wires. The test is the script's own estimate of pin
  access; the router remains the judge, and it stopped once (DRT-0073) on
  such a spare before the test was added.
- ECO 2's equivalence job names the used spare flop after the RTL register
  that it holds, in its copy of the netlist (`tools/equiv.sh`), because
  eqcheck found no partner for it by behaviour in 1,200 s. The sign-off's
  own equivalence check proved the netlist without that help.
- The multiplier lanes' bias constant is worked out for TAPS = 12, which
  the frozen outline and pins fix; another TAPS would need it worked out
  again.
- The configuration copies rely on the register file refusing writes to
  TONE_FREQ, TONE_PHASE and EST_SHIFT while RUN is set; assertions beside
  the testbench (`tb/jcr_checks.sv`) hold each copy to its source while
  RUN is high. They are listed with the design files, since the sign-off
  counts a bind in a bench file as the bench reaching inside.
- Limits of the project's own checks: the pin-order check holds the rule as
  written in the check itself (a change of rule means editing both it and
  the floorplan script), checks order, edge, layer and level but not pin
  spacing or size; the timing-model check compares each port group's worst
  figure and each port's set of arcs, not every arc's value; the placement
  picture draws cells that timing repair rebuilt as top level, because
  their names no longer carry a unit; the clock script compares the latest
  arrivals at the registers, so the early/late difference on crossing
  paths shows only in the sign-off's paths.
- The placement is guided into the lane channels without regions
  (`flow/jcr/place_guide.tcl`, run r13); nothing holds a cell there after
  the second global placement.

## Release 1.5

Release 1.5 is the compact's low-power revision (specification, Low-power
revision of the compact; integration notes, Release 1.5). It has release
1.3's function at the ports cycle for cycle, the compact's die, pins and
port timing, and 104.1 mW on the workload against the compact's 138.5 mW.
Each SRAM wrapper gates its macro's clock by its chip enable, which takes
34.1 mW of clock-pin energy from the twelve macros that the workload leaves
idle. The other levers of the breakdown (held registers, the clock tree,
sizing) were estimated at 3.3 mW or less and not tried. Its hand-off views
are in `handoff/compact_lp/`, and `make JCR_LAYOUT=compact_lp dropin-check`
compares them with the compact's.

From a clean clone of commit 837418c beside the locked limits, the
revision's flow reproduced the committed views byte for byte, and the whole
sign-off of `signoff/jcr_compact_lp.toml` gave **SIGNOFF PASS** (run r22).
`signoff run --release` then gave **SIGNOFF PASS** for it in its own output
folder (30 checks, the record 23 of 23), and the project's own checks
passed on its layout: clock figures, SLVT share (0%), floorplan, pins,
scan and scan shift, route check, views check and its bad cases, the
drop-in check and its bad cases, the four-state reset check, equivalence.
The records are `runs/r20-power-estimate.rst` (the compact's power by class,
unit and kind, the flow's estimate, the hold difference),
`runs/r21-lowpower-closure.rst` (the six layouts tried) and
`runs/r22-release-1.5.rst`, with the verdict lines in
`runs/excerpts/r22-*.txt`.

Run r23 then judged the release's eight configurations from two clean
clones of commit e355dc2, the sign-off runs two at a time with seven cores
each (`runs/r23-release-1.5-one-commit.rst`, verdict lines in
`runs/excerpts/r23-*.txt`). All eight gave **SIGNOFF PASS**, the revision's
release bars passed again, and the own checks passed on the five layouts.
Later commits add a test of the revision's surviving gate mutant
(`tests/run_gate_open_mutant.sh`, which the sign-off does not read), CI's
step for it, and documents.

| configuration | target | sign-off run time in r23 |
|---|---|---|
| jcr_compact_lp | `signoff/jcr_compact_lp.toml`, in `make signoff` | 45 min; the release bars 45 min |
| jcr_compact | `signoff/jcr_compact.toml`, in `make signoff` | 38 min |
| jcr_eco2 | `signoff/jcr_eco2.toml`, in `make signoff` | 39 min |
| jcr_1600_eco2 | `signoff/jcr_1600_eco2.toml`, in `make signoff` | 36 min |
| jcr | `signoff/jcr.toml`, in `make signoff-previous` | 40 min |
| jcr_1600 | `signoff/jcr_1600.toml`, in `make signoff-previous` | 38 min |
| jcr_eco1 | `signoff/jcr_eco1.toml`, in `make signoff-previous` | 34 min |
| jcr_1600_eco1 | `signoff/jcr_1600_eco1.toml`, in `make signoff-previous` | 39 min |

Each time is from the run's report, with a second sign-off run beside it
and layout steps or own checks on the other cores. Run r16, one run at a
time, took about 25 minutes a run.

## Release 1.4

Release 1.4 is the compact derivative (specification, Compact derivative;
integration notes, Release 1.4). It is a second layout of release 1.3's
function for a receiver floorplan with less room, and a chip uses either it
or release 1.3's layout, never both. Its hand-off views are in
`handoff/compact/`; release 1.3's in `handoff/` are unchanged.

From clean clones of commit fb357a2 beside the locked limits, `make signoff`
built release 1.1's layout, ECO 1 and ECO 2 on it and the compact, and ran
the whole sign-off of ECO 2's two configurations and of the compact's with
the own checks on both layouts, and `make signoff-previous` judged release
1.1's and ECO 1's configurations. The records are
`runs/r18-compact-closure.rst` (the floorplan, the placement trial and the
closure runs) and `runs/r19-release-1.4.rst` (the clean-clone runs), with
the verdict lines in `runs/excerpts/r19-*.txt`.

## Release 1.3

Release 1.3 is ECO 2 (design review K1 to K5 in `doc/design_review.rst`).
With CTRL.KEEP_BAD_ROWS at 0, its reset value, the block behaves as release
1.2; at 1 a group that read a bad row leaves valid as in release 1.1, its
record is used and CAL_BLOCKED is not set by it. The bit acts once per
group, at rows_good_6, so a group's lanes, record and CAL_BLOCKED always
agree; the specification (ECO 2) gives the window of a write in clk_core
cycles.

Release 1.3 is commit 3d25bcf with its views. From a clean clone of it
beside the locked limits, `make signoff` built release 1.1's layout,
applied ECO 1 and ECO 2, and ran the whole sign-off of both ECO 2
configurations with the project's own checks on ECO 2's layout; `signoff
run --release` gave SIGNOFF PASS for both, one at a time; and the second
target judged release 1.1's and ECO 1's configurations (all SIGNOFF PASS).
The record is `runs/r17-release-1.3.rst`, with the placement
picture of the used spares in `runs/r17-eco2.png` and the verdict lines in
`runs/excerpts/r17-*.txt`.

## Release 1.2

Release 1.2 is ECO 1 (design review E1 to E4 in `doc/design_review.rst`).
A group whose row failed parity in any lane leaves with corr_valid low and
corr_data 0 in all four lanes, its capture record is invalid, and a lane
parity error sets CAL_BLOCKED; latency and throughput are unchanged. The
ECO adds 39 cells in filler gaps (seven registers under the patched RTL's
names, each on a clk_core chain of its own) and 57 clusters of spare cells,
moves no cell of release 1.1, and routes only the 127 nets whose pins
changed. The record is `runs/r15-release-1.2.rst`, with the verdict lines in
`runs/excerpts/r15-*.txt`.

Release 1.2 is commit b6c4b70 with its views. From a clean clone of it
beside the locked limits, `make signoff` built release 1.1's layout once,
applied ECO 1, and ran the whole sign-off of all four configurations and
the project's own checks on both layouts: SIGNOFF PASS in each (run r16).
`signoff run --release` then gave SIGNOFF PASS for `signoff/jcr_eco1.toml`
and `signoff/jcr_1600_eco1.toml`, one after the other, each in its own
output folder. The clone's views equal the committed ones byte for byte, and
every figure equals run r15's on record. The record is
`runs/r16-release-1.2-bars.rst`, with the verdict lines in
`runs/excerpts/r16-*.txt`.

## Release 1.1

Release 1.1 is the layout of commit 1bf1910 with its hand-off views
(6a5bb55) and figures (31494b8). From a clean clone beside the locked
limits, the flow built the layout once; the whole sign-off of both
configurations gave SIGNOFF PASS, the project's own checks passed, and
`signoff run --release` gave SIGNOFF PASS for each configuration, each in
its own output folder. The record is `runs/r14-release-1.1.rst`, with the verdict lines in
`runs/excerpts/r14-*.txt`. Run r11 classed the failing paths of release
1.0's layout at 625 ps, r12 and r13 tried the flow and the placement guide
at 625 ps, and the design review's speed-grade findings SG1 to SG5 are in
`doc/design_review.rst`.

## Release 1.0

Release 1.0 is commit 9d9bd41. From a clean clone of it beside the locked
limits, `make signoff` rebuilt the block from RTL to GDS, wrote the views,
ran the whole sign-off (SIGNOFF PASS, 30 checks passed, four with nothing
to judge) and the project's own checks (all passed, each bad input
failing as it must), and `signoff run signoff/jcr.toml --release` gave
SIGNOFF PASS under the release bars. The record is
`runs/r10-release-1.0.rst`, with the verdict lines in
`runs/excerpts/r10-signoff.txt` and `runs/excerpts/r10-release.txt`.

## How to build and test

The project needs the machine's EDA tools, listed with their versions and
the steps they run in `tools/README.rst`, and the `signoff` command, which
is the project's sign-off and is not part of this repository. `build/` is
made by the flow.

    make ci           # the test command that CI runs
    make flow         # RTL to GDS, with pictures
    make views        # hand-off views from the routed database
    make views-check  # the hand-off SDCs and timing models against the routed netlist, both grades
    make JCR_ECO=eco1 flow views  # ECO 1 on release 1.1's routed database, and its views
    make JCR_ECO=eco2 flow views  # ECO 2 on ECO 1's routed database, in metal alone, and its views
    make JCR_LAYOUT=compact flow views  # the compact derivative from synthesis, and its views
    make JCR_LAYOUT=compact_lp flow views  # the compact's low-power revision on the compact's routed layout, and its views
    make JCR_LAYOUT=compact_lp dropin-check  # the revision's views against the compact's committed ones
    make signoff      # rebuild the layouts, the whole sign-off of ECO 2's two configurations, the compact's and the revision's, and the own checks on those layouts
    make signoff-previous  # the whole sign-off of release 1.1's and ECO 1's configurations and the own checks on their layouts
    make JCR_LAYOUT=compact power-estimate STAGE=cts  # the compact's power after the clock tree, on the workload

`make ci` runs the model's tests, the sign-off function checks (lock,
design, bench, coverage, mutants), the divider-phase and four-state reset
simulations, the copy assertions' bad case, the flow at full size through
detailed routing, the ECO stage and the GDS merge, the route check, the
clock figures, the SLVT share, the equivalence of the routed netlist with
the RTL, the early sign-off on the placed design in both grades, and the
floorplan, pin-order, scan and scan-shift checks. Then ECO 1: its patched
model's tests, its stage on the layout just routed, as far as its routed
database, and its equivalence with its patched RTL. Then ECO 2: its patched
model's tests, its patched bench (which holds ECO 1's tests), its
metal-only stage on ECO 1's database, its route check, its equivalence and
its frozen check. The compact derivative's flow through detailed routing
and the GDS, then the low-power revision's stage on it with its route
check, equivalence and early sign-off, then the compact's own early
sign-off, route check and equivalence run in the background on cores 8 to
14. The revision's bench with its gate assertions, the assertions' bad case
and its four-state reset check run in another background chain. If CI runs
over its 30 minutes, the compact's own checks are the part that gives way:
its routed layout is still built for the revision, and the sign-off targets
judge it. The simulations and the early sign-off runs go
in the background beside the flow (logs in `build/ci/`). ECO 1's route and frozen
checks run in `make signoff-previous`.

## Views

`make views` writes into `build/jcr/views` (`build/jcr_eco1/views` with
`JCR_ECO=eco1`, `build/jcr_eco2/views` with `JCR_ECO=eco2`) the abstract LEF, the SPEF at SS
and FF, the routed netlist, the pin table, and for each grade (1410, 1600)
a timing model at SS and FF (`jcr_1600_SS.lib`) and a stand-alone SDC for
each mode and corner (`jcr_1600_func_SS.sdc`). The GDS of each release
handed over, the file that its sign-off configurations judge, is
`build/jcr_eco2/final.gds` for release 1.3 (both grades),
`build/jcr_compact/final.gds` for release 1.4 and
`build/jcr_compact_lp/final.gds` for release 1.5. The LEF, the four timing models
and the pin table are committed in `handoff/`, from ECO 2's layout. With
`JCR_LAYOUT=compact` the views go to `build/jcr_compact/views`, at 1.41 GHz
only, and the LEF, two timing models and pin table are committed in
`handoff/compact/`.
`doc/integration.rst` gives what each view serves, the pin order, clocks,
resets, port budgets and the exception list.

## Power estimate

`make power-estimate STAGE=place` (or `cts`, `global_route`, `route`,
`final`, with `JCR_LAYOUT` or `JCR_ECO` as for the flow) gives the power of
a stage's database at the typical corner in about a minute, simulation
included. The testbench's workload runs on the layout's own copy of the
RTL, and the simulated activity over the workload's window goes onto every
register, port, clock gate and macro pin and along the clock trees. Gate
outputs between them follow a clock-cycle model of their own. Parasitics
are estimated before routing and extracted after it, and each macro
carries the figure of the layout's locked limits. The estimate refuses a
figure when the simulation gives under 90% of the register clock pins,
register outputs or macro pins, which `make power-estimate-bad` shows.
The report is `build/jcr_compact/power/STAGE.txt` (for the compact), with
a table of every instance beside it, and the simulation's files are in
`power/workload/`. On the compact's routed layout the estimate is
139.3 mW against the sign-off's 138.5 mW (run r20). The simulator's and
the router's part are described under Power estimate in the notes in `tools/`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file; `jcr.sv` is the top |
| `sim/` | simulation models of the three SRAM macros (overwrite on write) |
| `tb/` | the self-checking top-level testbench, its reference model and the assertions bound into the RTL |
| `model/` | the bit-exact Python reference model and the vector generator |
| `tests/` | the model's tests, the project's own checks and their cases |
| `constraints/` | the SDC of each mode (func, shift), one body for both grades, and the flow's SDC |
| `flow/` | the layout flow: block settings, floorplan, stages, scan scripts |
| `tools/` | everything that names the team's tools (see `tools/README.rst`) |
| `eco/` | each ECO's patches of the RTL, testbench, reference model and Python model, with its test list (`eco1/`, `eco2/`), and the copy's design description |
| `signoff/` | the sign-off configurations of each grade for release 1.1's layout, ECO 1's and ECO 2's, and the compact's, their common parts, the locked limits and the pending list |
| `handoff/` | the committed hand-off views: abstract LEF, timing models, pin table (release 1.3's; the compact's in `handoff/compact/`) |
| `doc/` | the specification, the interface, the integration notes and the design review record |
| `runs/` | the run table, the run records and excerpts of sign-off reports |
