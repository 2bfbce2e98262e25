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

![Routed layout](doc/layout.png)

The picture is the routed block of run r08: four lane columns, each with its
bank A macros on the west and bank B on the east of a channel, and the
centre column with the four capture macros.

## State

The whole sign-off run r08 gave **SIGNOFF PASS** in both modes at SS, TT
and FF, on a layout rebuilt from a clean clone of commit 9dea748 with that
commit's constraints and configuration, and the project's own checks passed
on it. The flow's inputs have not changed since that commit. The RTL is
frozen. Two items stay open in `signoff/pending` as the project's own rows:
the locked cell ceiling, which states twice the specification's planned
size, and the planned size of about 80,000 placed instances, which the
design does not reach at the largest TAPS.

| item | target | measured | run | state |
|---|---|---|---|---|
| throughput | 4 samples per cycle | 4.0 | r08 (testbench workload) | met |
| latency | at most 12 cycles | 10 | r08 | met |
| setup slack, func | 0 at SS and FF | +20.7 ps SS, +151.4 ps FF | r08 | met |
| hold slack | 0 in both modes | +5.2 ps (func FF) | r08 | met |
| clock insertion | 380 ps clk_core, 450 ps divided | 304.2, 295.4, 298.2 ps (SS) | r08 (clock script) | met |
| clock skew | 60 ps in and between domains | at most 26.7 ps | r08 (clock script) | met |
| port registers about their mean | 25 ps (35.5 ps at sign-off) | 15.6 ps (script), 20.6 ps (sign-off) | r08 | met |
| static IR drop | 3% per rail | 1.92% | r08 | met |
| SLVT share | at most 25% of cells | 0% | r08 | met |
| utilization at the start of placement | 62% | 62.0% | r08 (floorplan check) | met |
| outline | twice as wide as tall | core 280.962 x 139.860 um, die 283.122 x 142.020 um | r08 | met, frozen |
| DRC, LVS, routing | no marker beyond a stock block's | 0 | r08 | met |
| coverage | 90% lines and branches | 99.4%, 98.0% | r08 | met |
| mutants | 85% and 70% in control | 93%, 95% | r08 | met |
| planned size | about 80,000 placed instances | 47,639 synthesized, 59,882 placed | r08 | open: TAPS is at its upper bound of 12 (runs/r01) |

Figures that rest on the SRAM macros' typical-only views are estimates. The
DRC deck samples 87 of the die's 435 windows. The IR drop is the block's
own, fed at its supply pins on M9; the chip's drop comes on top of it.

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
| `tools/` | everything that names the team's tools (see `tools/README.rst`) |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | the specification, the interface and the design review record |
| `runs/` | the run table, the run records and excerpts of sign-off reports |

## How to build and test

The project needs the machine's EDA tools, listed with their versions and
the steps they run in `tools/README.rst`, and the `signoff` command, which
is the project's sign-off and is not part of this repository. `build/` is
made by the flow.

    make ci          # the test command that CI runs
    make flow        # RTL to GDS, with pictures
    make views       # hand-off views: LEF, Liberty and SPEF per corner, netlist, SDC
    make signoff     # rebuild everything, run the whole sign-off and the project's own checks

`make ci` runs the model's tests, the sign-off function checks (lock,
design, bench, coverage, mutants), the divider-phase and four-state reset
simulations, the flow at full size through detailed routing and the GDS
merge, the route check, the clock figures, the SLVT share, the equivalence
of the routed netlist with the RTL, the early sign-off on the placed
design, and the floorplan, scan and scan-shift checks.
