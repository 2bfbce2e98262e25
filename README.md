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
takes the workload's power from 139.0 to 104.6 mW with the compact's pins
and port timing.

![Routed layout](doc/layout.png)

The routed block of run r24 (release 1.1's layout, which ECO 1 and ECO 2
keep cell for cell, built at commit 5cf04f7), signal layers M2 to M7: four
lane columns, each with its bank A macros on the west and bank B on the east
of a channel that holds the lane's multipliers, and the centre column with
the four capture macros above the calibration engine. The placement by unit
is in `doc/placement.png`, ECO 1's cells and spare cells over the placement
in `runs/r24-eco1.png`, and the eleven spare cells that ECO 2 uses in
`runs/r24-eco2.png`. The compact derivative's routed layout is
`runs/r24-compact.png`, with the macros in a band along the north edge and
the logic in a south band, and its placement by unit
`runs/r24-compact-units.png`. The low-power revision's, which differs only
in the gates beside the macros' clock pins, is `runs/r24-lowpower.png`.

## Targets

Figures of run r24, the sign-off of all eight configurations from two clean
clones of commit 5cf04f7, each from its configuration's report: release
1.3 (ECO 2's layout) in both grades, the compact (release 1.4) and its
low-power revision (release 1.5). Release 1.1's and ECO 1's configurations
gave the same timing, clock, IR and power figures as release 1.3's within
0.7 ps and 0.1 mW, except hold at FF: +12.8 ps on release 1.1's layout,
+4.7 ps on ECO 1's (`runs/r24-mended-rtl.rst`). The compact's latency goal,
IR share and outline are its own locked limits, and the revision's power
goal is its own locked limit.

| target | limit | 1.41 GHz | 1.6 GHz | compact, 1.41 GHz | low-power revision, 1.41 GHz |
|---|---|---|---|---|---|
| throughput | 4 samples per cycle | 4.0 | 4.0 | 4.0 | 4.0 |
| latency | at most 12 cycles (exactly 10 frozen) | 10 | 10 | 10 (locked: exactly 10) | 10 (locked: exactly 10) |
| setup slack, func | 0 at SS and FF | +55.9 ps SS, +202.4 ps FF | +38.3 ps SS, +118.2 ps FF | +34.3 ps SS, +148.1 ps FF | +37.3 ps SS, +147.9 ps FF |
| hold slack | 0 in both modes | +4.7 ps (func and shift, FF) | +4.7 ps (func and shift, FF) | +12.7 ps (func and shift, FF) | +11.2 ps (func and shift, FF) |
| clock skew | 60 ps in and between domains | 18.9 ps | 18.9 ps | 22.3 ps | 22.3 ps |
| port registers about their mean | 5% of the period | 7.9 ps (limit 35.5) | 7.9 ps (limit 31.25) | 10.3 ps (limit 35.5) | 10.4 ps (limit 35.5) |
| static IR drop | 3% per rail; 1.93% at 1.6 GHz | 1.34% | 1.52% | 0.98% (limit 1.93%) | 0.83% (limit 1.93%) |
| power on the workload |  | 140.7 mW | 159.4 mW | 139.0 mW | **104.6 mW** (goal at most 124.6) |
| SLVT share | at most 25% of cells | 0% | 0% | 0% | 0% |
| outline | die 40,200 to 40,210 um2, frozen | 283.122 x 142.020 um = 40,209 um2 | same | at most 36,188 um2 at 2:1 (locked): 268.920 x 134.460 um = 36,159 um2, ratio 2.000 | the compact's, unchanged |
| cells added, moved, resized or removed | 0 (ECO 2 goals: metal only) | 0, 0, 0, 0 | 0, 0, 0, 0 | not applicable (own layout) | 52 added, 20 leaf buffers removed, on the compact's routed layout |
| nets routed again | at most 27 (ECO 2 goal: the plan's count) | 26 | 26 | not applicable | 67 |
| masks held | V5 and up (ECO 2 plan) | 0 changes on V5 to V9, M6 to M9 and Pad | same | not applicable | not applicable |
| DRC, LVS, routing | no marker beyond a stock block's | 0 | 0 | 0 | 0 |
| coverage | 90% lines and branches | 99.4%, 98.1% | 99.4%, 98.1% | 99.4%, 98.1% | 99.5%, 98.1% |
| mutants | 85% and 70% in control | 97%, 95% | 97%, 95% | 97%, 95% | 93%, 95% |
| synthesized cells | at most 96,000 | 49,491 (patched RTL) | 49,491 | 49,105 (synthesized at 709.2 ps) | 48,726 |
| planned size | about 80,000 placed instances, an estimate | corrected to the measured 63,414 placed without taps (release 1.1's 62,644, ECO 1's 38, 732 spares, 11 of them used by ECO 2) | same | 61,601 placed without taps (612 spares among them) | 61,633 placed without taps |

The SLVT share is the project's own check, in the own checks of each
layout. Figures that rest on the SRAM macros' typical-only views are
estimates.

## State

Closed:

- Two faults of release 1.1's RTL, and so of every configuration, are
  mended in `rtl/` (commit e383cc0): the estimator's slope is the step
  divided by 32 rounded toward zero, so a small negative step no longer
  walks the phase away from the estimate, and apb_ready, apb_slverr and
  apb_rdata are held at 0 while the slave's synchronized presetn is low,
  so no response shows after the second pclk edge once presetn falls. The
  specification, the Python model and the testbench's reference model take
  the slope rule. The testbench's `phase` run ends with `slope_rounding`
  and `apb_reset` with `apb_reset_response`; each fails on the unmended RTL
  of commit 88ab864 and passes now, on release 1.1's bench and on the ECO
  copies, and the model's new test fails on the old slope rule.
- Every layout is built again from the mended RTL: release 1.1's, ECO 1 and
  ECO 2 on it, the compact from synthesis and its low-power revision on the
  compact's routed layout. From two clean clones of commit 5cf04f7 beside
  the locked limits (run r24, `runs/r24-mended-rtl.rst`), all eight
  configurations (`jcr`, `jcr_1600`, `jcr_eco1`, `jcr_1600_eco1`,
  `jcr_eco2`, `jcr_1600_eco2`, `jcr_compact`, `jcr_compact_lp`) gave
  **SIGNOFF PASS** in whole runs with `--record`, and `signoff run
  --release` gave **SIGNOFF PASS** for the configurations handed over last,
  `jcr_eco2` and `jcr_1600_eco2` (31 checks each), `jcr_compact` and
  `jcr_compact_lp` (30 each), each in its own output folder after its
  record run. The project's own checks passed on all five layouts. The
  verdict lines are in `runs/excerpts/r24-*.txt`.
- Release 1.5, the low-power revision: **104.6 mW** on the workload against
  the goal of 124.6 mW (the compact 139.0 mW), setup +37.3 ps at SS, hold
  +11.2 ps at FF. Its views drop into a chip built on the compact's: the
  drop-in check finds the pin table and abstract equal, every port arc
  within 2.8 ps at SS and 1.5 ps at FF, and the minimum period equal.
- Release 1.3, ECO 2 in metal alone on ECO 1's layout: eleven spare cells,
  no cell added, moved, resized or removed, 26 nets routed again (goal at
  most 27), every mask from V5 up unchanged (the frozen check). ECO 1 adds
  38 cells and 61 clusters of 12 spare cells, 770 in all, which is its goal:
  the goal counts the change's cells and the spare rule's clusters on this
  layout (57 clusters before the mends). It moves or resizes no cell of
  release 1.1.
- Release 1.4, the compact: 268.920 x 134.460 um (36,159 um2, ratio 2.000),
  its 20 macros in a band along the north edge over a south band of logic.
- The pin order is designed for chip integration and checked in every
  build; the pin rows of `handoff/pins.csv` are unchanged since release 1.0.
- The committed hand-off views are ECO 2's layout's in `handoff/`, the
  compact's in `handoff/compact/` and the revision's in
  `handoff/compact_lp/`, and their configurations prove them current.
- `signoff/pending` is empty, and the project has no `tb/pending`: the
  locked list's row for the compact is dropped, since nothing of it is
  open.
- CI (`.ci/run`) on a fresh clone of commit 52dd53d with an empty HOME,
  alone on the machine: 42 steps passed, 0 failed, in 960 s (16 minutes).
  The compact's flow, the low-power revision on its routed layout with its
  route check, equivalence and early sign-off, and the compact's own checks
  run on cores 8 to 14 beside release 1.1's flow and the ECOs; the
  simulations, the revision's bench, the gate assertions' bad case and
  surviving gate mutant, and the early sign-off runs go in the background
  (design review K5). The compact's own checks are the part that gives way
  if CI runs over 30 minutes.

Open, or resting on estimates:

- The sign-off's mutant check on the revision simulates the synthesized
  copy, in which the gate checkers bound into the SRAM wrappers are gone,
  so a gate held open (mutant 11) survives there again in run r24 (93% of
  all, 95% in control, both above their bars). The RTL bench with the
  checkers fails on it (`tests/run_gate_open_mutant.sh`, in CI). A macro's
  chip-enable pin stuck at 1 behind its wrapper (mutant 14) is seen by
  nothing.
- Hold at FF is +4.7 ps in the sign-off on ECO 1's layout and on ECO 2's,
  which keeps it, the least margin of the eight configurations (+12.8 ps on
  release 1.1's layout).
- In run r24 release 1.1's and ECO 1's configurations had whole runs
  only, not the release bars.
- The bench never raises scan_en, so the macro gates' test enable is not
  exercised by it; the scan shift simulation covers the chains.
- The revision's macros are clocked 9 to 10 ps later than the compact's at
  FF, and its timing models' deepest clock tree path is
  18 ps later at SS; no port arc moves by more than 2.8 ps.
- ECO 2's script keeps the read-back for the AO32 form that release 1.1's
  netlist had before the mends (`flow/jcr/eco2.tcl`); it runs on the
  layouts of commit 88ab864, and this commit's build does not take it.
- The APB reset case cannot see at the ports that a response was loaded on
  the second edge after presetn falls, since the mended slave shows
  nothing; the bench places each fall from the wait states of a normal
  access started the same way. The slope case sees a wrong position
  through the row alone, not through the window's shift (`tb/README.rst`).
- The BUSY times in the specification's Commands table were derived from
  the engine's states and measured in a throwaway simulation, 52 cases
  alike; a round over four lanes was derived, not simulated, and the rounds
  with records on 64 to 256 rows forced the lane phase from the bench,
  because no stimulus at the ports walks the phase one row a record.
- The compact's placement trial reports worst slack by path class and the
  router's layer usage and overflow; no congestion map of the channels was
  drawn, because global routing left no overflow to report.
- The compact's M7 straps were set at 10.8 um from the plan, without a
  trial at 21.6 um; its drop of 0.98% shows room that was not recovered.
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
  it taken by other wires, and takes copies of existing nets only where
  their wires stay on M5 and below. The test is the script's own estimate of pin
  access; the router remains the judge, and it stopped once (DRT-0073) on
  such a spare before the test was added.
- ECO 2's equivalence job names the used spare flop after the RTL register
  that it holds, in its copy of the netlist (`tools/equiv.sh`), because
  the equivalence checker found no partner for it by behaviour in 1,200 s. The sign-off's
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

## Releases

Each release was handed over at its own commit, signed off there, and is
described in the specification and the integration notes. The records of
those runs are in `runs/`. Every configuration is now built from the RTL
with the estimator's slope and APB reset mends, and all eight were signed
off again at one commit (run r24, State above).

| release | configurations | what it is | first handed over | records |
|---|---|---|---|---|
| 1.0 | `jcr` | the corrector at 1.41 GHz | commit 9d9bd41, run r10 | `runs/r10-release-1.0.rst` |
| 1.1 | `jcr`, `jcr_1600` | the same function in a layout closed at 1.6 GHz too, one GDS for both grades | commit 1bf1910, run r14 | `runs/r11` to `r14` |
| 1.2 | `jcr_eco1`, `jcr_1600_eco1` | ECO 1 on release 1.1's routed database: a group whose row fails parity in any lane leaves invalid, a lane parity error sets CAL_BLOCKED, and spare cells are seeded (design review E1 to E4) | commit b6c4b70, runs r15 and r16 | `runs/r15-release-1.2.rst`, `runs/r16-release-1.2-bars.rst` |
| 1.3 | `jcr_eco2`, `jcr_1600_eco2` | ECO 2 in metal alone on ECO 1's layout: CTRL.KEEP_BAD_ROWS lets software keep such groups as release 1.1 did (design review K1 to K5) | commit 3d25bcf, run r17 | `runs/r17-release-1.3.rst` |
| 1.4 | `jcr_compact` | release 1.3's function in a second layout, 10% smaller at 2:1, 1.41 GHz only (design review C1 to C6) | commit fb357a2, runs r18 and r19 | `runs/r18-compact-closure.rst`, `runs/r19-release-1.4.rst` |
| 1.5 | `jcr_compact_lp` | the compact with each SRAM macro's clock gated by its chip enable, pin for pin and port timing within 5 ps of the compact (design review L1 to L5) | commit 837418c, runs r20 to r23 | `runs/r20-power-estimate.rst` to `runs/r23-release-1.5-one-commit.rst` |

A chip uses release 1.3's layout (either grade) or one of the compact's,
never both: the through-bus heights differ.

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
