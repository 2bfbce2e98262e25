# Mbira-JCR

Mbira-JCR is a windowed-sinc jitter corrector for one channel of a coherent
receiver. It takes four 10-bit ADC samples on every cycle of a 1.41 GHz core
clock, interpolates each lane with a 12-tap kernel whose phase comes from
the nominal lane delay plus a live jitter estimate, and returns four
corrected 16-bit samples ten cycles later. A jitter estimator on the half-rate
clock tracks an injected reference tone, and a calibration engine on the
quarter-rate clock refines the kernels by LMS and swaps them in without a
gap. The block is one flat level, `jcr`, in ASAP7 (SS 0.63 V 100 C and FF),
with 20 SRAM macros, two modes (func and shift) and four clocks.

![Placed layout](doc/layout.png)

The picture is the placed design of run r03 (commit 5cce578): the four lane
columns with their coefficient macros, the centre column with the capture
macros, the standard cells in the lane channels and along the south edge.

## State

The design is **not signed off**. It has been synthesized and placed at full
size; the clock tree, routing, GDS and a whole sign-off run are the next
work. What is closed and what is open:

| item | target | measured | run, commit | state |
|---|---|---|---|---|
| throughput | 4 samples per cycle | 4.0 (12,264 samples in 3,066 cycles) | testbench workload run | met |
| latency | at most 12 cycles | 10 | testbench workload run | met |
| setup at SS, placed, ideal clocks | WNS no worse than -35 ps | +20.6 ps, TNS 0 | r03, 5cce578 | met at placement |
| synthesized cells | planned 80,000 placed instances | 47,549 synthesized, 62,498 placed with taps | r01, r03 | below plan at the largest TAPS (12); see runs/r01 |
| utilization at the start of placement | 62% | 62.0% | floorplan check | met |
| outline | twice as wide as tall | core 280.85 x 139.86 um | floorplan, 24ba092 | met (not frozen) |
| SLVT share | at most 25% of cells | 0% | r03 | met |
| skew, insertion delay | 60 ps, 380/450 ps | not measured (no tree yet) | | open |
| hold, FF corner, IR drop, DRC, LVS | sign-off | not run | | open |

Open items with their figures stand in `signoff/pending`. The run table and
the record of each run are in `runs/`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file; `jcr.sv` is the top |
| `sim/` | simulation models of the three SRAM macros (overwrite on write) |
| `tb/` | the self-checking top-level testbench and its reference model |
| `model/` | the bit-exact Python reference model and the vector generator |
| `tests/` | the model's tests, the project's own checks and their cases |
| `constraints/` | the SDC of each mode (func, shift) and the flow's SDC |
| `flow/` | the layout flow: block settings, floorplan, stages, scan scripts |
| `tools/` | everything that names the team's tools: make include, synthesis script, versions |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | the specification, the interface and the design review record |
| `runs/` | the run table and the run records |

## How to build and test

The project needs the machine's EDA tools (listed with their versions in
`tools/README.rst`) and the `signoff` command, which is the project's
sign-off and is not part of this repository. `build/` is made by the flow.

    make ci          # the test command that CI runs
    make flow        # synthesis to detailed placement, with pictures
    make early       # sign-off's early checks on the placed design

`make ci` runs the model's tests, the sign-off function checks (lock,
design, bench, mutants), the divider-phase and four-state reset
simulations, the flow at full size through placement, the early sign-off
on the placed design, and the floorplan, scan and scan-shift checks.
