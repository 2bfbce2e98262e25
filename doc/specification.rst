Mbira-JCR specification
=======================

Mbira-JCR corrects sampling-clock jitter in one channel of a coherent
receiver. Four 10-bit ADC samples arrive on every clk_core cycle
(1.41 GHz, 709.2 ps). Each of the four lanes interpolates its sample with a
windowed-sinc kernel whose phase comes from the nominal lane delay plus a
live jitter estimate, and four corrected 16-bit samples leave on every
cycle, ten cycles after they arrived. A jitter estimator on clk_half tracks
an injected reference tone, and a calibration engine on clk_quarter refines
the kernels by LMS and swaps them in without a gap.

The block is one flat level, ``jcr``, in ASAP7, signed off at SS 0.63 V
100 C and at FF, in two modes (func and shift). Ports and registers are
specified in the interface specification. This document gives the
function, the clocking, the resets, the floorplan and the budgets that the
implementation is held to. The review of the plan and the cases that cover
it are in the design review record.

Release 1.2 is ECO 1, a functional change made on release 1.1's routed
layout, not a new layout. A group whose kernel
row fails its parity check in any lane now leaves invalid, and a lane's
parity error blocks calibration until the kernel is reloaded. Release 1.1's
RTL, constraints and flow stay as they are. The change is a patch that make
applies to a copy of the RTL (``make JCR_ECO=eco1`` builds in a folder of its
own) and a script on the routed database. Where ECO 1 changes the function,
this document gives release 1.1's behaviour first and then the change.

Release 1.3 is ECO 2, made in metal alone on release 1.2's layout. A control
bit, CTRL.KEEP_BAD_ROWS, lets software choose release 1.1's behaviour for
groups that read a bad row (section ECO 2). Its patches follow ECO 1's in
the copy (``make JCR_ECO=eco2``).

Release 1.4 adds the compact derivative, a second layout of release 1.3's
function in an outline 10% smaller at the same 2:1 shape, for a receiver
floorplan with less room (section Compact derivative). It is built from
synthesis in a copy of its own (``make JCR_LAYOUT=compact``) and signed off
at 1.41 GHz. Release 1.3's layouts stay as they are.

Numbers and names
-----------------

In this document a *group* is the four samples on ``adc_data`` in one
clk_core cycle. Lane k carries bits 10k+9 to 10k. Sample index n = 4g + k
numbers the samples of group g in time order, so lane 0 is the earliest.
All samples, coefficients and intermediate values are two's complement
unless called unsigned. ``sat_N(x)`` clamps x to the N-bit signed range,
``x >>> s`` is an arithmetic shift right (rounding toward minus infinity),
and sums wrap only where this document says so.

TAPS, the number of taps per output, is a parameter of the RTL and is 12.
Above 12 a kernel row no longer fits the two macros of a bank. Release 1.0
allowed any even TAPS from 6 to 12; since release 1.1 the multiplier lanes'
bias constant is worked out for 12 taps alone (see Pipeline), and the
outline, the pins and the latency are frozen at TAPS = 12.

Datapath
--------

Pipeline
~~~~~~~~

Edges are numbered from the clk_core edge at which group g enters the input
register (edge 1). The coefficient path runs one cycle ahead of the sample
path, so that the window and the kernel row of one group reach the
multipliers on the same edge.

==== ==================================== =====================================
edge sample path                          coefficient path
==== ==================================== =====================================
1    input register takes group g         lane position for group g registered
2    delay line                           row address register (beside the macros)
3    delay line, group g+2 in input reg   macro reads the row
4    tap select into the window register  coefficient register at the macro pins
5    Booth rows to one carry-save pair    parity check result registered
     per tap
6    four taps' pairs to one pair per
     group (two 4:2 levels)
7    three groups' pairs to one pair
8    prefix add with the rounding folded
     in, shifted by 6
9    saturate to 16 bits
10   output register (corr_data)
==== ==================================== =====================================

The multiplier lanes propagate a carry only once, at edge 8, in a
parallel-prefix adder. Every Booth row is kept unsigned by inverting its
sign bit, so the carry-save pairs of taps and groups add up without sign
extension, and one constant in tap 0's spare bits removes the twelve rows'
biases and adds the rounding term 32. That constant is worked out for
TAPS = 12, so the lanes compute only that size. A lane registers 721 bits
(874 in release 1.0):

==== ================ ================================
edge register         bits per lane
==== ================ ================================
5    carry_save       480 (12 taps x 40)
6    group_save       138 (3 groups x 46)
7    total_save       46
8    total            19
9    saturated        16
10   out_data, valid  17, with 5 of valid pipeline
==== ================ ================================

The latency from a group on ``adc_data`` to its corrected samples on
``corr_data`` is therefore 10 clk_core cycles, constant, against the limit of
12. The two spare cycles are kept for register stages that placement may
call for on the sample or coefficient distribution. Any such stage is added
to both paths of the pipeline, and the latency is measured again. ECO 1
keeps the latency at 10 cycles (see Group validity).

Group validity
~~~~~~~~~~~~~~

A group is *valid* when ``adc_valid`` was high with it and the corrector was
running (CTRL.RUN, see below) when it entered the input register. Group g's
window reaches groups g-4 to g+2 (see Sample window), so corrected group g
is valid only when all seven groups g-4 to g+2 were valid. ``corr_valid`` is
high with the corrected group exactly then, and ``corr_data`` is 0 whenever
``corr_valid`` is 0. After a gap in ``adc_valid``, the first valid corrected group is the fifth
valid group (g_first + 4), once its seven-group window has refilled. The
delay line shifts on every cycle whatever the validity.

In release 1.1 the kernel rows have no part in a group's validity. ECO 1
adds one condition: a group for which any lane's coefficient register held a
row that failed parity leaves with ``corr_valid`` low and ``corr_data`` 0 in
all four lanes, at edge 10 like any other group. Every other group leaves
bit for bit as in release 1.1, and the latency stays 10 cycles at four
samples a cycle. A dropped group is not a gap in the input, so the window
does not refill after it, and the next group is valid if its own rows pass.
In release 1.3 a group is dropped so only while CTRL.KEEP_BAD_ROWS is clear
(section ECO 2).

A flag ``rows_good``, high when no lane's parity flag is set, follows the
group from the check to the output registers:

==== ============================ =============================================
edge register                     place and use
==== ============================ =============================================
5    parity flag of each lane     coefficient register (release 1.1)
6    rows_good_6                  beside the calibration engine
7    rows_good_7                  on the way north
8    rows_good_8                  at the centre of the four output registers
9    rows_good_9 in each lane     beside the lane's output register
10   out_valid, out_data          cleared unless stage_valid[4] and rows_good_9
==== ============================ =============================================

The rows_good flags have no reset. The parity flags are reset, and they
flush the four stages well within the core reset's eight cycles.

Sample window
~~~~~~~~~~~~~

The input register and six delay-line stages hold groups g+2 down to g-4 at
edge 4. Each lane selects its 12-sample window from them with its integer
shift s (0 to 7):

    w_t = x[n - s - 6 + t],   t = 0 .. 11,   n = 4g + k

so the window of lane k of group g, shift s, runs from sample n-s-6 to
n-s+5. The newest sample any window needs is x[4g+8] (lane 3, shift 0),
which is lane 0 of group g+2; the oldest is x[4g-13] (lane 0, shift 7),
lane 3 of group g-4.

The kernel row for phase p interpolates x at the fractional index
n - s - p/256, so that with the position pos = 256 s + p the corrected
sample is x(n - pos/256). At phase 0 the ideal kernel is the unit sample at
tap 6, which reproduces x[n - s].

Phase generator
~~~~~~~~~~~~~~~

The phase generator holds one 16-bit signed accumulator ``acc`` in 8.8
sample units (LSB 1/256 sample). It is a one-cycle loop of a 16-bit add and
a select, updated on every clk_core cycle:

- while the corrector is stopped, acc = 0 and the slope is 0;
- when an estimator update is due for group g (see Jitter estimator),
  acc(g) = T, the new timing;
- otherwise acc(g) = sat_16(acc(g-1) + S), with S the slope that came with
  the last update (0 before the first).

Here acc(g) is the value used for group g, registered on group g's edge 1.
The first group after the corrector starts, g0, has acc(g0) = 0.

Each lane adds its nominal delay NOM_DELAYk (unsigned, 3.8 sample units,
11 bits) and saturates the sum to the range that the delay line holds:

    pos_k(g) = min(max(acc(g) + NOM_DELAYk, 0), 2047)

The upper three bits of pos_k are the lane's integer shift s and the lower
eight its kernel phase p. The shift range follows from the latency budget:
an output that lags its input group by 10 cycles and looks back by up to 8
samples (two groups) shows the signal as it was at most 12 cycles earlier,
the limit that the trigger path beside the block is matched to. A larger
shift would need a deeper delay line and break that limit. Because the sum
saturates, an accumulator at 0x7FFF with a nominal delay of 0x0C0 gives
shift 7, phase 255, not a wrapped shift.

The accumulator does not depend on the samples, so the position of group g
is ready at its edge 1, one cycle ahead of what the sample path needs.

Coefficient tables
~~~~~~~~~~~~~~~~~~

Each coefficient c is 12 bits, two's complement, LSB 2^-11, with an even
parity bit q (the 13 bits XOR to 0, so q is the XOR of c's bits). A kernel
row holds the 12 taps of one phase, 156 bits in all, spread over the two
macros of a bank:

=========================== ===========================================
bits                        contents
=========================== ===========================================
wide[12t+11 : 12t]          c_t, t = 0 .. 9
wide[120+t]                 q_t, t = 0 .. 7
narrow[11:0], narrow[23:12] c_10, c_11
narrow[24+j]                q_(8+j), j = 0 .. 3
narrow[31:28]               0
=========================== ===========================================

The same layout, as a 156-bit word, is ``row[155:0] = {narrow[27:0],
wide[127:0]}``, which is what the engine reads back into the holding
register. The row address is the kernel phase p.

Each lane has two banks, A and B. Each bank is one 256x128 and one 256x32
macro. At any time one bank is *active* and the other is the *shadow*. The
active bank is read on every cycle at the lane's phase with its chip enable
high. The shadow bank belongs to the calibration engine. The bank select is
common to all four lanes and flips only by a swap. After reset bank A is
active.

The coefficient register at edge 4 takes the row of the active bank. Its
parity is checked, the result is registered at edge 5 for groups whose
seven-group window is valid only (see Group validity), and a mismatch sets
the lane's sticky parity-error flag (STATUS.LANE_PARITY_ERROR). In release 1.1 the row is used as read, and the
check only reports. ECO 1 drops the group instead (see Group validity), and
the error also sets STATUS.CAL_BLOCKED (see Update pass). The lane's flag
is set as before. With KEEP_BAD_ROWS set (ECO 2) the row is used as read
again, as in release 1.1.

Multiplier lanes
~~~~~~~~~~~~~~~~

Each lane forms

    sum = SUM_t c_t * w_t          (t = 0 .. 11, products exact, 22 bits)
    y   = sat_16((sum + 32) >>> 6)

so y carries 5 fractional bits more than the input: a unit-gain kernel maps
an input sample v to y = 32 v, and an ideal unit sample (c_6 = 2047) gives
y = (2047 v + 32) >>> 6. The sum needs 26 bits, and the pipeline splits the
products over edges 5 and 6 and the adder tree over edges 7 and 8, with
rounding and saturation at edge 9. ``corr_data[16k+15:16k]`` is lane k's y.

Jitter estimator
----------------

The estimator runs on clk_half. It takes the lane-0 sample of every second
group, mixes it with an NCO at the reference-tone frequency, accumulates
the quadrature product over a block of 16 valid samples, and turns the
result into a timing estimate by a first-order loop.

Settings (registers): TONE_FREQ f (unsigned 16 bits, cycles per sample
times 2^16), TONE_PHASE (the tone's phase at sample n = 0 of a run, 2^16 =
one cycle), EST_SHIFT (loop gain as a right shift) and CTRL.EST_EN.
TONE_FREQ, TONE_PHASE and EST_SHIFT can only be written while the corrector
is stopped. CTRL.EST_EN is sampled when the corrector starts.

The estimator reads these three settings from copies of its own, which
load on every clk_half edge with no enable (the capture stage keeps copies
of TONE_FREQ and TONE_PHASE on clk_core the same way). Because the register
file refuses the writes while RUN is set, each copy equals its register
whenever RUN is high, and the estimator's arithmetic starts at a register
of its own clock instead of a one-period crossing from clk_core. A copy on
the estimator's gated clock would load nothing while the corrector is
stopped, the only time these settings change, and the NCO would then start
from the previous run's phase. Assertions beside the testbench hold every
copy equal to its source while RUN is high.

Processed groups. The corrector starts at group g0 (see Run control), which
enters the input register on a clk_quarter rising edge. The estimator looks
at groups g0 + 2j, j = 0, 1, 2, ..., one every clk_half cycle, and takes
x = x[4(g0 + 2j)], the lane-0 sample, with its group's validity.

NCO. The NCO phase for processed group j is

    phi(j) = TONE_PHASE + 8 j f        (16 bits, wrapping)

It advances whether or not the group is valid.

Mixing. With the current estimate E (16 bits signed, 8.8 samples):

    idx  = (phi(j) + ((E * f) >>> 8))[15:8]
    prod = x * SIN[idx]                (19 bits)

where SIN[i] = floor(511 sin(2 pi i / 256) + 0.5) and COS[i] is defined the
same way with cos. Only valid samples are accumulated. Invalid processed
groups are skipped (the accumulator and the sample count hold).

Blocks and the loop. A block accumulates Q = SUM prod over 16 valid
samples (23 bits signed). At the end of a block

    E_new = sat_16(E - (Q >>> EST_SHIFT))
    S_new = sat_16(E_new - E) / 32       (rounded toward zero)

Then the next three processed groups are not accumulated, whatever their
validity, while the estimate settles, and the next block starts with the
fourth processed group after the block's last one. All samples of a block
are mixed with the same E, the one in force when the block started.

Output to the phase generator. Let g_last be the group of the 16th valid
sample of a block. The phase generator takes the update at group
g_last + 12: acc(g_last + 12) = E_new, and S_new is the slope from then on.
A block lasts at least 32 groups, so updates never overlap. The slope
spreads the step over the 32 cycles of a block (S = step / 32). Rounding
toward zero treats both signs alike: a step of -1 to -31 gives S = 0, as one
of +1 to +31 does, and a step of -40 gives S = -1. In logic, 31 is added to
a negative step before the arithmetic shift by 5.

With CTRL.EST_EN low at the start, the estimator makes no update, E stays 0
and the positions are the nominal delays alone.

The sign convention: a sample taken late by d samples sees the tone ahead
by 2 pi f d / 2^16, which makes Q negative and raises E, so that the
position looks further back by d. The loop locks where the in-phase product
is positive, and its gain per block is about 511 A 16 / 2 / 2^EST_SHIFT
times the phase error, for a tone of amplitude A LSB.

Calibration engine
------------------

The calibration engine runs on clk_quarter, with a core-domain capture
stage. It executes one command at a time from the register file: kernel
loads, swaps, calibration rounds, and read-backs into the holding register.
STATUS.BUSY is high from the command's acceptance until it completes.

Commands
~~~~~~~~

Commands are written to CMD with their parameters in CMD_ROWS, CMD_LANES
and LOAD_COEF0 to LOAD_COEF5 (interface specification). A command written
while STATUS.BUSY is high completes with ``apb_slverr`` and has no effect,
except STOP.

======= ==== ========= =======================================================
command code BUSY      effect
======= ==== ========= =======================================================
LOAD    1    N + 2.25  writes one row, built from LOAD_COEF with parity, to
                       rows FIRST to LAST of every lane in LANES. While running
                       it writes the shadow banks only, while stopped both
                       banks. CMD_LANES.INJECT inverts the parity bit of tap 0
                       in the written rows (a test of the checks).
SWAP    2    2.25      one bank swap (below)
CAL     3    per lane  one calibration round over the lanes in LANES, in order
             (below)   0 to 3
READROW 4    4.25      reads row FIRST of lane LANE into HOLD: the shadow bank,
                       or the active bank if CMD_LANES.ACTIVE is set (only
                       while stopped)
READREC 5    3.25      reads capture record FIRST into HOLD
STOP    6              ends a running round after the current lane's update
                       pass B; without a round it has no effect
======= ==== ========= =======================================================

The BUSY column gives the longest time in clk_quarter cycles from the
command's acceptance, the clk_core edge at which the register file takes
it, to the clk_core edge after which STATUS.BUSY reads 0, with N = LAST -
FIRST + 1 rows. SWAP takes the same time running or stopped. With pclk at
100 MHz and clk_core at 1.41 GHz, a STATUS read right after the CMD write
samples BUSY about 83 clk_core cycles after acceptance, so it already finds
BUSY low after a SWAP, READROW, READREC or a LOAD of up to about 18 rows.

A command completes with ``apb_slverr`` and no effect when:
LOAD has FIRST greater than LAST or an empty LANES; CAL is given while
stopped, with STATUS.CAL_BLOCKED set, or with an empty LANES; READROW asks
for the active bank while running; the code is 0 or 7.

Kernel loading and the engine share the write path, so they never run
together. The active bank's port is never taken from the datapath while the
corrector runs. A load under traffic therefore writes the shadow banks, and
software completes it with SWAP and the same LOAD again, after which both
banks hold the new kernel. A load while stopped writes both banks at once
and clears STATUS.CAL_BLOCKED.

Bank swap
~~~~~~~~~

The engine raises a swap request and touches neither bank until it is
acknowledged. The core domain takes the swap on one clk_core cycle for all
four lanes: it flips the bank select at the address stage (edge 2) and one
cycle later at the read-data mux (edge 4), so each corrected group uses
one bank for all its taps. Groups before the swap use the old active bank,
groups after it the new one, in every lane from the same group on. The core
then acknowledges, and SWAP_COUNT increments.

Calibration round
~~~~~~~~~~~~~~~~~

Between rounds every lane's shadow bank holds the same kernel as its active
bank. A round serves the lanes in LANES one at a time, in order 0 to 3. For
lane L:

1. *Capture.* 256 records are taken, eight groups apart, each from one
   group g of lane L (format below), and written to capture addresses 0 to
   255 in order. A record is taken from groups the corrector processed
   after the command was accepted.
2. *Update pass A* on the shadow bank (below).
3. *Swap*, as for SWAP.
4. *Update pass B* on the new shadow bank, from the same, unchanged
   capture buffer, which makes it equal to the new active bank again.

MU_SHIFT, TONE_AMP, TONE_FREQ and the lane's NOM_DELAY are latched when the
round starts and hold through the last pass B, so both passes use the same
settings. STOP, and a LOAD (refused while busy), act only between lanes, after
pass B.

A round takes at most 69,908 clk_quarter cycles a lane (about 198 us at
1.41 GHz), when the 256 valid records fall on 256 different rows. The
capture takes 513 cycles whatever the traffic, and each pass then scans the
buffer once for each row that has a valid record, from the row's first
record to the end, so the time grows with the number of such rows R. With
the rows' first records at the start of the buffer, a lane takes 1,555 +
523 R - R^2 cycles for R of 3 or more, and 2,071 cycles with every record on
one row. A round over several lanes takes the sum of its lanes, and BUSY
ends 1.25 cycles after the last lane.

Capture record
~~~~~~~~~~~~~~

A record is 256 bits, stored across the four 256x64 capture macros at one
address (macro m holds bits 64m+63 to 64m). All fields belong to the same
group g of lane L:

============= ========= =====================================================
bits          field     contents
============= ========= =====================================================
119:0         window    w_t in bits 10t+9 to 10t, as registered at edge 4
135:120       y         lane L's corrected sample of group g (edge 10)
143:136       phase     p of lane L for group g
146:144       shift     s of lane L for group g
147           valid     corr_valid of group g
163:148       estimate  acc(g)
179:164       nco       TONE_PHASE + (4 (g - g0) + L) f, 16 bits wrapping
181:180       lane      L
255:182       zero
============= ========= =====================================================

A core-domain staging register holds each record until the engine writes
it, one record every second clk_quarter cycle. The window is taken into it
at edge 5 and y at edge 11.

The valid bit is taken at edge 5 from the window's valid, and in release
1.1 it stays so. ECO 1 clears it at edge 11, when y is taken, if the group
was dropped: the staging register's valid is ANDed with lane 2's
``corr_valid`` register. The four lanes' valid registers are equal, and lane
2's is the nearest to the capture stage. Both update passes therefore skip a
dropped group's record, whose y of 0 would otherwise count the whole tone
amplitude as error.

Update pass
~~~~~~~~~~~

The reference for a record is the tone as the corrected sample should show
it, delayed by the lane's nominal delay:

    rphase = nco - ((NOM_DELAY_L * f) >>> 8)          (16 bits, wrapping)
    ref    = (TONE_AMP * COS[rphase[15:8]]) >>> 9     (TONE_AMP unsigned)
    e      = y - ref                                  (18 bits)

For every row r that at least one valid record of the capture buffer has
as its phase, the engine sums at full precision over those records

    G_t = SUM e * w_t          (t = 0 .. 11, 36 bits)

reads row r of the lane's shadow bank, checks its parity, and writes it
back once with

    c_t' = sat_12(c_t - ((G_t + h) >>> MU_SHIFT)),   h = 2^(MU_SHIFT-1), or 0 if MU_SHIFT = 0

and fresh parity. Rows without a valid record are not touched. Records
whose valid bit is 0 are skipped in both passes. Because each row is
written once from the sum of all its records, an error that is small for
each record still moves the coefficients once enough records agree, and
the result does not depend on the order in which rows are visited. Rows
are visited in the order of their first valid record in the capture
buffer.

Parity error in a pass. If a row that the engine reads fails parity, the
engine writes nothing back for it, ends the round at once without a
further swap, sets STATUS.ENGINE_PARITY_ERROR with the lane and row, and
sets STATUS.CAL_BLOCKED. Rows already written in that pass keep their new
value, so the banks of that lane may differ. CAL is refused until a LOAD
while stopped has rewritten both banks, which clears CAL_BLOCKED. Software
reloads the whole kernel that way.

Parity error in a lane. In release 1.1 only the engine's parity errors set
CAL_BLOCKED. ECO 1 sets it on a lane parity error as well, from rows_good_6,
at edge 7 of the group and one cycle after the lane's LANE_PARITY_ERROR bit.
A LOAD while stopped clears it, and CAL is refused while it is set, as after
an engine error. A round that is already running goes on, and its passes
skip the dropped groups' records. The block is needed because a row that is
bad in one bank only never reaches the engine. Its groups are dropped, so
both passes skip their records and the round ends clean. The banks then stay
different, and every second swap brings the bad row back and drops its
groups again. With KEEP_BAD_ROWS set (ECO 2) no group is dropped, so a lane
parity error does not set CAL_BLOCKED and a round uses the records.

Run control
~~~~~~~~~~~

CTRL.RUN starts and stops the corrector. The core takes a change of RUN only
on a clk_core edge that is also a clk_quarter rising edge, so the first
running group g0 always enters the input register on such an edge. While
stopped, groups are invalid, ``corr_valid`` is 0, acc is 0 and the
estimator is held in its starting state. RUN cannot change while
STATUS.BUSY is high (the write completes with ``apb_slverr``).

Clocks
------

=========== ========================================== =========== =========== ==================
clock       source                                     func 1.41   func 1.6    shift period
=========== ========================================== =========== =========== ==================
clk_core    port clk_core, south edge                  709.2 ps    625.0 ps    5.0 ns
clk_half    clock gate in clkgen, open every 2nd cycle 1418.4 ps   1250.0 ps   equals clk_core
clk_quarter clock gate in clkgen, open every 4th cycle 2836.8 ps   2500.0 ps   equals clk_core
pclk        port pclk, west edge, asynchronous         10 ns       10 ns       5.0 ns
=========== ========================================== =========== =========== ==================

The block is sold in two speed grades of one layout, 1.41 GHz (release 1.0)
and 1.6 GHz (release 1.1). The layout is closed at 1.6 GHz and signed off
at both. Release 1.2 sells both grades of that layout as changed by ECO 1.
Only the clock periods differ between the grades: every port, reset and
scan budget is the same number of picoseconds in both, and so is every
exception.

The dividers are a two-bit counter on clk_core and two integrated clock
gates. The counter is cleared by the synchronized core reset and counts on
every clk_core edge after it. The clk_half gate passes the next clk_core
edge when the counter is odd, and the clk_quarter gate when it is 3. Each
divided clock is therefore a pulse half a core period wide, its edges come
through the same kind of cell as clk_core's, and every clk_quarter edge is
also a clk_half edge. The generated clocks are defined on the gate outputs
with ``-edges {1 2 5}`` and ``-edges {1 2 9}`` of clk_core.

clk_core's own tree starts with an always-open gate of the same cell, so
the three trees match from the root. Its enable is the inverse of
test_mode and its test enable is test_mode, which keeps it open in both
modes. We do not tie the enable high, because the timer passes no edge
through this cell when its enable is a constant.

In test mode the divider gates' test enable (test_mode) holds them open, so
the divided trees carry clk_core through the same cells, and the shift SDC
defines only clk_core and pclk. No port is on a divided clock.

All paths between clk_core and the divided clocks are timed at their
default edge relation, one core period. No multicycle path is set. The
estimate's reload into the phase generator (u_est/timing, u_est/slope and
u_est/toggle to u_phase) fits one 625 ps core period: every endpoint of the
phase generator keeps at least 36 ps at SS (run r14), so neither the
multicycle on est_timing nor the early clock for toggle and slope that the
plan allowed for was needed. A multicycle path is added only
where a placed report needs it and the RTL holds the data with an enable,
with its reason written beside it and an assertion in the testbench.
Paths between pclk and the rest go through synchronizers and a four-phase
handshake, bounded by set_max_delay with the hold side false.

Tree targets: insertion delay at most 380 ps for clk_core and 450 ps for
the divided clocks, from the clk_core port; skew at most 60 ps inside each
domain and between clk_core and each divided clock at crossing registers.
The port registers (ADC input, corrected output, through-bus) form one skew
group within 25 ps of a common arrival at every corner, because sign-off
holds them to 5% of the period about their mean (35.5 ps at 1.41 GHz,
31.25 ps at 1.6 GHz). The coefficient
macros hang on the core register tree.

Unit clock gates serve the jitter estimator (open while the corrector runs
with the estimator enabled), the calibration engine's clk_quarter logic
(open while a command is busy) and the capture stage (open while a capture
runs). Their test enable is scan_en. While the core reset is asserted they
are held open.

Resets
------

rst_core_n resets clk_core, clk_half and clk_quarter logic. presetn resets
the pclk logic. Both are active low and asynchronous at the pins, and each
goes through a two-flop synchronizer on its own clock and is then used as a
synchronous reset. The through-bus stages have no reset (below).

Core reset sequence. Let edge P be the first clk_core edge at which the
synchronizer's first stage samples rst_core_n high. Then:

=========== ====================================================================
edge        event
=========== ====================================================================
P+1         second stage high
P+2         divider counter leaves 0 (first count)
P+3         first clk_half edge (then every 2nd edge)
P+5         first clk_quarter edge (then every 4th edge)
P+2 .. P+9  core, half and quarter domain resets still asserted (8 core cycles)
P+10        first clk_core edge out of reset for all three domains
P+11        first clk_half edge out of reset
P+13        first clk_quarter edge out of reset
=========== ====================================================================

Every divided register therefore sees at least two edges of its own clock
in reset (clk_quarter at P+5 and P+9), and no domain leaves reset while
another that it samples is still in reset. While the synchronized reset is
asserted the divider counter is 0 and the divided clocks are stopped.

From the fourth clk_core edge after rst_core_n falls until the core leaves
reset:

- ADC groups are dropped, ``corr_valid`` and ``corr_data`` are 0;
- the engine's chip enables on the shadow banks and capture macros are low;
- the unit clock gates are open;
- the register file's core registers return to their reset values, the
  corrector is stopped (RUN = 0), bank A is active, and any command is
  abandoned;
- an APB access to a core register that starts after CORE_IN_RESET is
  set completes with ``apb_slverr`` and no effect (one in progress when
  rst_core_n falls: interface specification, Requests that meet).

A core reset can cut a calibration round between its passes, leaving a
lane's banks different. The corrector therefore leaves reset stopped, and
software reloads both banks (LOAD while stopped) before it runs again.

The through-bus. The two trace_pipe stages have no reset, so the bus keeps
its fixed two-cycle crossing whenever clk_core runs, also while this
channel's core is in reset. The bus has no valid or ready, and a reset of
the corrector must not drop the trace controller's words.

presetn alone resets the APB side: two pclk edges after it falls (its
synchronizer) the slave returns to idle, and an access still in progress
then is dropped without a response. The core keeps its registers
and its state. A core-side handshake in progress returns to idle when it
sees the request fall.

Minimum lengths, derived from what each reset must clear:

- rst_core_n: 64 clk_core cycles (45 ns). It must reach the core through
  two synchronizer stages and be seen by the pclk side, whose in-reset
  flag passes two pclk synchronizer stages (up to 30 ns with a 10 ns pclk),
  so that a pending access is aborted before the core leaves reset.
- presetn: 4 pclk cycles (two synchronizer stages, one cycle of reset, and
  one of margin).

Both may be asserted together, in any order and overlap.

Modes and test
--------------

There are two modes. In func, test_mode and scan_en are 0. In shift both
are 1, the divider gates and the unit gates are open, and every flop shifts
at 5 ns. Every flop is a scan flop. Eight chains run from scan_in[i] to
scan_out[i]: chains 0 to 6 carry the clk_core family and chain 7 the pclk
flops. The chains are stitched by location after the first global
placement. No chain ends on a synchronizer's first stage. The RTL drives
scan_out with 0, and the layout flow rewires it. ECO 1 puts one of its
seven flops on each clk_core chain, beside the nearest flop of that chain,
and the spare flops stay off the chains (see Spare cells).

Memories
--------

================ ===== ========================================== ===========
macro            count use                                        clock
================ ===== ========================================== ===========
fakeram_256x128  8     taps 0-9 and parity 0-7, banks A and B     clk_core
fakeram7_256x32  8     taps 10-11 and parity 8-11, banks A and B  clk_core
fakeram_256x64   4     capture buffer, one record at one address  clk_quarter
================ ===== ========================================== ===========

Every macro sits behind a wrapper (sram_256x128, sram_256x32, sram_256x64).
They are single-port, with a full-word write and no mask. Their read data
is unknown while the chip enable is low, and their timing views are
typical-only, so sign-off derates them by 10%. The kit's simulation models
OR each write into the stored word, so no bit could be cleared. We
simulate with our own models of the three macros, which overwrite the word,
give unknown read data while the chip enable is low and spoil the whole
array on an unknown address or write enable. They are named to sign-off as
the macros' models. Timing figures that rest on the macros' views are
estimates.

In the low-power revision (release 1.5) each wrapper clocks its macro
through a clock gate enabled by the chip enable (section Low-power revision
of the compact). The coefficient macros stay on clk_core in both roles. The engine drives
the shadow bank's address, data, write enable and chip enable from
clk_quarter registers placed in the lane, and reads it back into
clk_quarter registers there. These registers hold their values for a whole
clk_quarter cycle, so the macro repeats the same read or write on each of
the four clk_core edges, which changes nothing.

Floorplan
---------

The macros take 16,854 um2 (eight 16.72 x 84.0, eight 8.36 x 42.0, four
16.72 x 42.0). The outline is a rectangle twice as wide as it is tall, at
62% starting utilization (cells and macros over the core, at the start of
placement, with the scan flops in). It was sized once, at RTL freeze: the
frozen RTL synthesizes to 7,514 um2 of standard cells with its flops
counted as scan flops, so the core needs (7,514 + 16,854) / 0.62 = 39,302
um2. On the row and site grid that is a core of 280.962 x 139.860 um, and
with a 1.08 um margin a die of 283.122 x 142.020 um (40,209 um2). This is
smaller than the plan's 300 x 150 um, because the cells came out at about
two thirds of the estimated area, and the lane channels take the
difference (23.4 um instead of 28 um).

The outline is frozen. The block settings hold the core and die as fixed
numbers rather than deriving them from the netlist on every run, and the
floorplan check reports the starting utilization against 62%. A later
netlist change therefore shows as a utilization figure, and the outline
stays what chip integration plans with.

::

            north edge: corr_data (lane k above channel k), corr_valid
 +---+------+---+------+------+---+------+---------+------+---+------+------+---+------+---+
 |   | A128 |   | B128 | A128 |   | B128 | CAP CAP | A128 |   | B128 | A128 |   | B128 |   |
 | W |------|ch0|------|------|ch1|------| CAP CAP |------|ch2|------|------|ch3|------| E |
 |   | A32  |   | B32  | A32  |   | B32  | cal_eng | A32  |   | B32  | A32  |   | B32  |   |
 |   |      |   |      |      |   |      | jit_est |      |   |      |      |   |      |   |
 |   +------+---+------+------+---+------+ phase   +------+---+------+------+---+------+   |
 |   |  lane 0 window  |  lane 1 window  | window  |  lane 2 window  |  lane 3 window  |   |
 +---+-----------------+-----------------+ clkgen  +-----------------+-----------------+---+
            south edge: clk_core, rst_core_n, adc_data, adc_valid (centre)
 W: trc_in_data, APB, through-bus stage 1        E: trc_out_data, through-bus stage 2

Each lane is a column about 57 um wide. Its bank A macros stand on the
column's west side, mirrored so that their pins face east, and its bank B
macros on the east side, unmirrored, so that their pins face west, so both
face the lane's channel of 23.4 um. The centre column, 45 um wide, holds
the four capture macros at its top with a channel of 11.6 um between them.

Each lane's bank select, coefficient register, window register,
multipliers, adder tree and output register sit in its channel, and the
calibration engine in the centre column under the capture macros. No
region or fence holds them there, because a region keeps every other cell
out, the clock-tree and repair buffers included, and the channels then
lose the buffers that their own registers need. Instead the flow guides the
placer: after a first global placement, each lane's cells and the engine's
cells are scaled into their areas, and an incremental timing-driven
placement spreads them from there (run r13). Left alone, the placer put the
calibration engine into lane 1's channel and the multipliers of lanes 0 and
1 under the centre column (release 1.0). The placement picture
(``doc/placement.png``) shows where each unit came to lie. The shared delay
line of the sample window sits between the centre column and lane 2, the
estimator, the phase generator and the APB slave at the foot of lanes 0 and
1 near the APB pins, and the through-bus flops near the west and east
edges, with the bus crossing on M6 over the columns.

Every signal pin is placed by rule, and the integration notes give the
rule, the pitch of each group and the pin table. In short, the
through-bus enters on the west edge and leaves on the east edge at the same
heights, each lane's corr_data lies above its channel, the ADC samples and
clk_core enter under the centre column, and the APB pins lie on the west
edge below the bus.

Release 1.2 keeps this floorplan and every placed cell of release 1.1.
ECO 1 adds 38 cells in filler gaps near the logic they join: the seven
flops of the table in Group validity, 14 gates (an AND4 and an AO21 beside
the calibration engine, six inverters, an OR2 on each lane's output clear
gate, and a NAND3 and an OA21 at the capture stage's valid bit), 10 BUFx4
and 7 BUFx2. The OR2 feeds the clear gate's stage_valid[4] input, which has
a cycle of its own, because the core reset reaches the gate's other input
late. A load more than 50 um from its driver is reached through a BUFx4
beside the driver, and each new flop reaches its scan successor through a
BUFx2 beside the successor, which holds the shift path. Each new flop joins
the clock leaf of the register it pairs with, and goes on a clk_core chain
of its own, so the seven chains differ by one flop at most. No cell of
release 1.1 is moved, resized or removed, except the 3,322 fillers that
ECO 1's cells and the spare cells replace. The sites of a replaced filler
that a new cell leaves free get half-width fillers again. Only the 133 nets
whose pins changed are routed again: 41 of release 1.1's nets and 92 new
ones.

Signal routing uses M1 to M7. The power grid has rails on M1 and M2, straps
on M5 and M6 that also reach the macros' M4 pins, straps on M7, and a mesh
on M8 and M9 that carries the block's supply pins (M9 at a 21.6 um pitch,
M8 at 5.4 um). Static IR drop must stay within 3% per rail at 1.41 GHz with
2.5 mW per 256x128, 1.2 mW per 256x32 and 1.5 mW per 256x64 macro. At
1.6 GHz the block's own drop must stay within 1.93% per rail, the share
that release 1.0 left it, with the macro powers scaled by 1.6 / 1.41 (2.84,
1.37 and 1.71 mW). The M8 straps stood at 21.6 um in release 1.0, where the
drop reached 2.25% at 1.6 GHz.

Spare cells
-----------

Release 1.1 has no spare cells, so ECO 1 had to place new cells and change
the base layers. ECO 1 therefore also seeds spare cells, so that the next
functional change can be made in the metal and via layers alone. They
stand in 61 clusters of 12 cells, 732 cells in all, about 1.2% of release
1.1's 62,644 placed cells. With ECO 1's own 38 cells, release 1.2 places
63,414 standard cells.

Every cluster holds the same cells, all RVT:

================================ ==============================================
cells                            use
================================ ==============================================
TIELOx1                          ties every input of the cluster low
INVx2, BUFx4                     inverting and buffering new wires
NAND2x1, NOR2x1, AND2x2, OR2x2   two-input gating
XOR2xp5, XNOR2xp5                compares and parity
AOI22xp5, OAI22xp5               two-way selects
SDFHx1                           one register
================================ ==============================================

Every spare cell is dont_touch, and its output is left open.

The clusters stand on a grid of 40 um over the core. Every point of the core
is within half a pitch of a grid point in x and in y, so a spare joins logic
up to one pitch away and drives back as far, and a fix adds at most two
pitches of wire. Buffered wire costs about 0.4 ps/um, so two pitches stay
near 60 ps, a tenth of the 625 ps period, at a pitch of 70 um. That is the
upper bound that reach allows. At 40 um the two pitches cost about 32 ps,
and with the second grid below the count comes to about 1% of the placed
cells. The 40 um grid itself is 7 by 3 clusters.

A second grid, at 20 um, covers the units where a late fix is most likely:
the lanes' valid chains (stage_valid) and output registers (out_data,
out_valid), the capture stage, the register file (APB unit) and the
estimator. A point of it inside a unit's bounding box gets a cluster unless
another cluster is closer than 20 um (x and y distances added), which gives
the other 40 clusters.
A cluster's cells go into the filler gaps nearest its point, after ECO 1's
cells are in, so the spares sit where the rule puts them and not at ECO 1's
gates.

The spare flop's clock is tied low with its D, SI and SE, so it is on no
clock tree and no scan chain. On the nearest leaves of the tree the spare
flops cost a critical path 10 ps of setup and raised the clock skew to
44 ps in a first trial, so they are left off. A metal-only change that uses
one connects its clock to the nearest leaf of the right domain (clk_core,
the estimator's clk_half or the APB unit's pclk) and puts it on a chain, as
ECO 1 did for its own flops.

ECO 2: keeping rows that fail parity
------------------------------------

ECO 1 drops every group whose row fails parity. A row whose parity bit
itself has flipped then drops good groups until software reloads it, and a
receiver that fills invalid samples by interpolation may prefer release
1.1's behaviour while it reloads. Release 1.3 (ECO 2) gives software that
choice as CTRL bit 2, KEEP_BAD_ROWS, and is made in metal alone on the spare
cells of release 1.2.

With the bit clear, its reset value, the block behaves as release 1.2. With
the bit set, a group that read a bad row behaves as in release 1.1. It
leaves valid, computed from the row as read, its capture record stays valid
and is used by a round, and a lane parity error does not set CAL_BLOCKED.
STATUS.LANE_PARITY_ERROR is set in both cases, and an engine parity error
sets CAL_BLOCKED in both, because the engine's own check is unchanged. A
round on the lane whose row is bad therefore still ends at that row.

The bit acts in one place. The row check registered at edge 6 becomes

::

    rows_good_6 <= (no lane's parity flag set) or KEEP_BAD_ROWS

and everything after it follows from rows_good_6 as in ECO 1: rows_good_7
to rows_good_9 clear the lanes' outputs, the record takes lane 2's
corr_valid at edge 11, and CAL_BLOCKED is set from rows_good_6. Each group
is decided once, so its four lanes, its record and CAL_BLOCKED always agree,
across a swap, a round, a refused write and a core reset.

The bit sits in the register file on clk_core and is written with RUN and
EST_EN by every CTRL write that is not refused, with the same enable and
synchronous reset as EST_EN. The core-side register is written when the
request reaches the core, 3 to 4 pclk cycles before the APB write completes,
because the acknowledge passes a two-stage synchronizer and a response
register on pclk. A group takes the value that the bit holds at its edge 6,
and leaves on ``corr_data`` 4 cycles later. So, counted back from the
write's completion:

============================================= ==========================
edge 6 of the group                           follows
============================================= ==========================
5 pclk cycles or more before the completion   the old value
between 5 and 2 pclk cycles before            either value, whole
less than 2 pclk cycles before, or later      the new value
============================================= ==========================

With pclk at 100 MHz the window of either value runs from 70.5 to 28.2
clk_core cycles before the completion at 1.41 GHz (50 to 20 ns), and from 80
to 32 at 1.6 GHz. The extra pclk cycle at each end covers the synchronizers.
In the testbench the new value took effect 51 or 52 cycles before the
completion at 1.41 GHz.

A core reset clears the bit with every other core register. The reset also
flushes the pipeline, so the first group that reads a bad row after it is
dropped again, until software sets the bit anew. The latency stays exactly
10 cycles at four samples a cycle, and no port, address or other field
changes.

ECO 2 in metal
~~~~~~~~~~~~~~

Every cell of release 1.2 keeps its master, name and place, the fillers and
unused spares included. The change rewires spare cells of release 1.2,
found by kind and distance, and takes their inputs off their cluster's tie
net. Existing cells are found by query on the netlist: EST_EN's register and
its next-state gate (an AO32 whose inputs are the CTRL write enable or the
core reset, its complement, the reset's complement, write data bit 1 and
EST_EN), read_data[2]'s next-state gates, and ECO 1's rows_good_6. The
script checks each of these structures and stops if one differs.

Synthesis gives read_data[2]'s next state as the complement of an OA33,
(access_pending or not read_data[2]) and (the read mux bit's complement or
a write or not access_pending). Release 1.1's netlist before the slope and
APB mends had an AO32 there, and the script still takes that form, with the
term in the hold path, for the layouts of commit 88ab864.

Eleven spares of three clusters are used, each within 50 um of what it
joins (the distance to the drivers of its inputs and the loads of its
output):

============================ ====================== =========================================
function                     spare                  joins
============================ ====================== =========================================
KEEP_BAD_ROWS register       SDFHx1, cluster 60     EST_EN's clock leaf
next state                   NAND2x1 and AOI22xp5,  EST_EN's AO32 inputs and write data bit 2,
                             cluster 60             up to 14 um
the bit for the row check    INVx2, cluster 60      up to 35 um
read-back                    NOR2x1, AND2x2,        read_data[2]'s OA33, the register's
                             NAND2x1, OAI22xp5 and  output, access_pending and access_write
                             INVx2, cluster 4       copies, the CTRL decode and
                                                    KEEP_BAD_ROWS, up to 50 um
row check                    NOR2x1 and INVx2,      rows_good_6 and its AND4, up to 35 um
                             cluster 47
============================ ====================== =========================================

The read mux is the slowest path into read_data[2], so the read-back does
not join it. With T = access_pending and a read and KEEP_BAD_ROWS and CTRL
addressed, all three inputs of the OA33's first term take (access_pending
or not read_data[2]) and not T, which turns that term off and sets the
register when T holds. The gates are a NOR2 (KEEP_BAD_ROWS and CTRL
addressed), an AND2 (and access_pending), a NAND2 with the copy of
access_write's complement, which arrives last, and an OAI22 and an
inverter. The copies of access_pending and access_write are ones whose
wires stay on M5 and below. The row check is rows_good_6's old D or
KEEP_BAD_ROWS, as a NOR2 and an inverter. The spare flop goes on EST_EN's
scan chain, one of the six shortest clk_core chains, right after EST_EN, so
the chains hold 1,231 or 1,232 flops as before (design review K4). No hop
buffer is added between the spare flop and the chain's next flop (a
register of the LOAD row, on a neighbouring clock leaf), and the shift
mode's hold check covers that hop.

Only the nets whose pins change are routed again, 26 in all: 15 of release
1.2 and 11 new ones. Those of release 1.2 are the three clusters' tie nets,
the clock leaf and scan enable at EST_EN, the scan hop, EST_EN's select,
reset and write data inputs, read_data[2]'s output, the copies of
access_pending and access_write, the CTRL decode and rows_good_6's D. They
are routed in a session of their own in which
every other wire is fixed, so no other net moves. The change uses M1 to M5
and the vias V1 to V4, and every mask from V5 up is unchanged. On M2 to M4
alone rows_good_6's D pin could not be reached, and M1 is needed where the
new nets enter pins beside the tie nets in the crowded clusters. The
spares' own outputs were left open in release 1.2, so other wires may cover
them; the script passes over a spare whose output has no free M2 track
above it.

Compact derivative
------------------

The compact derivative has exactly release 1.3's function, ports, registers
and pin order: the RTL with ECO 1's and then ECO 2's patches, TAPS = 12,
latency 10 cycles, four samples a cycle and the same constraint bodies.
Only the layout differs. It is closed at 1.41 GHz, and the 1.6 GHz grade
stays with release 1.3's layout. No RTL is changed for it.

Outline
~~~~~~~

The locked limits allow at most 36,188 um2 (90% of release 1.3's 40,209
um2), with the die's width over its height between 1.99 and 2.01. On the
site and row grid the nearest core is 4,940 sites by 490 rows:

==================================== ========================== ==========================
figure                               release 1.3                compact
==================================== ========================== ==========================
die                                  283.122 x 142.020 um       268.920 x 134.460 um
die area                             40,209 um2                 36,159 um2 (ratio 2.000)
core (1.08 um margin)                280.962 x 139.860 um       266.760 x 132.300 um
core area                            39,295 um2                 35,292 um2
standard cells at scan size          7,514 um2                  7,542 um2
macros                               16,854 um2                 16,854 um2
starting utilization                 62%                        69.1%
utilization after placement          65.9% (after repair)       70.9% (72.3% after repair)
==================================== ========================== ==========================

The requirements' 62% starting utilization belongs to the released
outline, which release 1.3 keeps. The compact's outline follows from its
area limit, so its 69.1% is a recorded figure and not a target (design
review C6). The compact is synthesized at 709.2 ps, so its cells come out
at about the size of release 1.0's rather than release 1.1's.

Macro band
~~~~~~~~~~

Release 1.3's lane columns do not fit. A bank's 256x128 over its 256x32 is
128.16 um tall, which leaves 4 um at the foot of a 132.3 um core, and four
columns of two macros side by side plus the centre are wider than 266.8 um.
Every macro has all its signal pins on one long edge (M4, with M1 to M4
obstructed) and stands in R0 or MY only, so every macro column must face a
gap. We put the macros in a band along the north edge, fourteen columns
with seven gaps between them::

    A0 | ch0 | B0 S0 | s01 | S1 A1 | ch1 | B1 C0 | cc | C1 A2 | ch2 | B2 S2 | s23 | S3 A3 | ch3 | B3

A and B are lane k's 256x128 macros of banks A (MY, pins east) and B (R0,
pins west), facing the lane channel chk. S is a lane's two 256x32 macros
stacked, bank A above bank B. The stacks of lanes 0 and 1 face each other
across s01 and those of lanes 2 and 3 across s23. C are the capture
buffer's two columns (capture0 over capture2 in MY, capture1 over capture3
in R0), facing the centre channel cc. The other sides stand back to back
0.54 um apart, and the outermost backs face the west and east die edges.
That gives 14 pin edges into 7 gaps (design review C1), which the floorplan
check enforces along with each channel's width below.

The macros take 200.64 um of the width. The rest is shared out as five
channels of 9.326 um (the four lane channels and the centre, each facing
about 530 macro pins) and two stack channels of 8.126 um (about 300 pins),
with six back gaps of 0.54 um. With halos of 2 um each side, a lane channel
keeps 5.3 um of rows. The floorplan script steps each west-side macro one
site into its column and puts both macros on the 0.054 um site grid, which
takes one to three sites from each planned width. The channels as built,
which the floorplan check holds to within 0.1 um:

======= ======= ======= ======= ======= ======= ======= =======
channel ch0     s01     ch1     cc      ch2     s23     ch3
======= ======= ======= ======= ======= ======= ======= =======
um      9.254   8.056   9.200   9.200   9.254   8.056   9.200
======= ======= ======= ======= ======= ======= ======= =======

Every macro's foot stands at y = 47.22 um, so the
band is 86.16 um tall (two 42 um macros and their 2.16 um gap) and leaves a
south band of rows 44.14 um tall over the full width.

The channels hold what must sit at the macro pins: a lane's bank select,
coefficient register and parity check at the foot of its lane channel and
the stack channel beside it, the calibration engine's capture logic in the
centre channel, and each lane's output register at the north edge under
its corr_data pins.

South band
~~~~~~~~~~

The south band holds the rest at 67 to 71% cell density, against release
1.3's 40 to 49%. It is sliced from the units' cell areas as measured on
release 1.3's routed layout (ECO 2's, ``flow/stages/unit_areas.tcl``, run
r18) before the floorplan was written:

=================== ================================================ ========== ==============
slice               units                                            area um2   x in um
=================== ================================================ ========== ==============
west end            APB slave, through-bus stage 1                   320        1.1 to 14.4
lane 0              multipliers and adder tree, window bits          962        15.4 to 53.5
lane 1              the same                                         962        55.5 to 93.5
centre              calibration engine 1,757, estimator 212, phase   2,191      95.5 to 184.7
                    generator 85, clkgen 5, delay line 132
lane 2              multipliers and adder tree, window bits          962        186.7 to 224.8
lane 3              the same                                         962        226.8 to 264.8
east end            through-bus stage 2                              49         265.8 to 267.8
=================== ================================================ ========== ==============

The calibration engine alone is about a quarter of the cells, so the
centre slice needs about 90 um and does not fit under the capture block
(42.8 um with its channel). Lanes 1 and 2 give way sideways, which moves
their multipliers up to 40 um from their banks (design review C3). As in
release 1.3 no fence or region is used. After the first global placement
the flow scales each lane's multipliers, adder tree and window bits into
its slice, the engine into the centre slice and each lane's coefficient
unit into the top 12 um of the band under its lane and stack channels, and
an incremental timing-driven placement spreads them from there
(``flow/jcr/place_guide_compact.tcl``).

Pins
~~~~

Pins follow release 1.3's rules and order on the shorter edges: each lane's
corr_data above its lane channel between its two 256x128 macros,
corr_valid and the scan outputs above the centre channel, the ADC samples,
clk_core and the core reset under the capture block, and the test ports
under lane 1's 256x128 macros. The west edge keeps APB below the
through-bus, but both groups stand beside the south band, from 2.3 to 45.0
um, because lane 0's bank A macro backs onto the edge above it. The two
groups share that height in proportion to their counts, 2 um apart, at a
pitch of 0.192 um. trc_out_data stands level with trc_in_data on the east
edge. The compact's pin table is ``handoff/compact/pins.csv``.

Power grid and clocks
~~~~~~~~~~~~~~~~~~~~~

The grid is release 1.3's with the M7 straps twice as dense (10.8 um
instead of 21.6 um), because the same current now flows through a smaller
and denser band, and the block's share of the drop is 1.93% per rail
(design review C2). The M8 and M9 mesh covers the smaller core at the same
pitches. The clock trees are built as in release 1.3, with the same limits.

Spare cells
~~~~~~~~~~~

Spare cells follow section Spare cells. In the compact they are placed by
the flow, after legal placement and before the clock tree, in the free
sites nearest their grid points, and are fixed there. The rule gives 51
clusters, 612 cells, in this layout.

Low-power revision of the compact
---------------------------------

Release 1.5 is a revision of the compact that draws less power on the
testbench's sustained workload, with the same function, outline, pins and
port timing, so that a chip built around the compact's abstract and timing
models takes it without change. The goal is at most 124.6 mW on the
workload, 10% under the compact's 138.5 mW (run r19), measured as for the
compact: func mode, the typical corner, the workload window, zero-delay
toggles and the macro figures of the locked limits added to each macro.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

We summed the sign-off's per-instance power of the compact (run r19's
layout, ``flow/power_breakdown.py``) by class, by unit and by kind of cell.

================ ========== ==================================================
class            mW         notes
================ ========== ==================================================
macro            102.6      35.6 added by the limits, 67.0 in the macro views
sequential       14.3       8,753 registers
combinational    16.4
clock            5.3        355 tree buffers and 6 clock gates
total            138.5      internal 85.0, switching 15.3, leakage 2.6
================ ========== ==================================================

The macro class is not the fixed 35.6 mW that the requirements' per-macro
figures add. The macro views charge 1.345 pJ to every edge of the clock pin,
whatever the chip enable does. That is 3.79 mW for each coefficient macro
at 1.41 GHz and 0.95 mW for each capture macro at clk_quarter, 67.0 mW for
the twenty, against 2.6 mW of their leakage. On the workload the active
banks are read on every edge, while the shadow banks (8 macros) and the
capture buffer (4 macros) have their chip enables low through the whole
window, so 34.1 mW of clock-pin energy buys nothing.

=================== ====== ======= =======================================
kind                cells  mW      share
=================== ====== ======= =======================================
macros              20     102.6   74.1%
registers           8,753  14.3    10.3%
logic               39,585 13.9    10.0%
clock buffers       355    5.2     3.8%
repair buffers      4,924  2.4     1.7%
hold buffers        4,946  0.2     0.1%
=================== ====== ======= =======================================

By unit, each coefficient bank unit carries 23.5 mW (15.6 of it its four
macros' views and 7.4 the added figures), the calibration engine 10.9 mW,
each multiplier lane 4.8 to 4.9 mW, the sample window 3.7 mW and the clock
trees and port buffers at the top 8.5 mW.

Levers
~~~~~~

Each lever got an estimate from the same table before the first attempt:

========================================== ========= ===========================================
lever                                      mW        from
========================================== ========= ===========================================
gate the clocks of macros whose chip       34.1      8 shadow-bank macros at 3.79 mW, 4 capture
enable is low                                        macros at 0.95 mW
gate registers that hold in the window     at most   5,010 registers whose outputs never toggle
                                           3.3       (register file 0.64, each lane's engine
                                                     port 0.43, calibration engine 0.44)
clock tree: fewer levels, RVT buffers      about 1   of 5.2 mW in 355 buffers
power recovery in sizing                   under 0.5 of 2.4 mW in repair buffers
datapath activity                          none      no unit and cause found in the 13.9 mW of
                                                     logic
========================================== ========= ===========================================

Only the first lever reaches the 13.9 mW that the goal asks, so it was the
one tried.

Macro clock gates
~~~~~~~~~~~~~~~~~

Each SRAM wrapper (sram_256x128, sram_256x32, sram_256x64) now clocks its
macro through a clock gate, the same wrapper the unit gates use. The gate
is enabled by the macro's chip enable or the reset of its domain (core_rst
in both units), and its test enable is scan_en. A macro does nothing on an
edge with its chip enable low, so every read and write happens as before.
The gate is open in reset, as the unit gates are, so that no reset
sequence loses an edge (design review L3). The only visible difference is
inside: a disabled macro's read data now holds its last value instead of
turning unknown, and no register takes it then. The change is a patch of
its own, ``eco/lowpower/rtl.patch``, applied after ECO 2's to the
revision's copy, so that release 1.3's and 1.4's copies stay as they are.

Layout
~~~~~~

The revision is the compact's routed layout with the gates put in and only
the changed nets routed again (``flow/stages/macro_gates.tcl``,
``flow/jcr/macro_gates.tcl``). In the compact each macro has a leaf buffer
of its own. Its gate takes that buffer's input and output nets, in a
filler gap beside it, so the rest of the clock trees, the port registers'
branches included, stays as the compact built them (design review L1). The
gate cell is ICGx5 in LVT. Its clock pin loads the tree net above as
lightly as the leaf buffer did, and it needs 46 ps of enable setup at SS.
The macros' clocks come 9 to 10 ps later than the compact's at FF.

The OR of each wrapper takes the macro's chip enable at the macro. The
gates take the core reset and scan_en through small trees of their own: an
INVx3 beside the reset register, small so as to load the register's output
little, and a buffer on the first strong buffer after the scan_en port,
with one buffer for each unit's gates. The 52 new cells replace 20 leaf
buffers and 498 fillers, and 67 nets are routed again, the new ones at
three times the usual spacing. The tree nets above the gates keep their
wires, and the router joins each gate's clock pin to them. The stage checks
that every port register's clock, late at SS and early at FF, and every
data port's setup and hold slack stay within 5 ps of the compact's (1.21 ps
and 3.52 ps).

We got there in steps, each dropped for a reason that the next one
fixed:

========================================= ==================================================
layout                                    why it was dropped
========================================= ==================================================
from synthesis, tree built again          the tree builder balanced the gated macros by adding
                                          a level to the whole tree: clk_core's insertion rose
                                          from 285-295 to 325-338 ps at SS
on the compact's clock tree, later        104.2 mW at the sign-off, but the stages run again
stages run again                          rerouted the port nets, which moved port arcs of
                                          the timing models by up to 9 ps and an output's
                                          transition by 260 ps
on the compact's routed layout, ICGx8DC   the reset and scan_en branches tapped from existing
(RVT), existing reset and scan_en copies  copies slowed thousands of paths, the gates' 114 to
                                          135 ps of enable setup was missed, and new nets
                                          beside corr_data[43]'s output took 5.3 ps off its arc
ICGx8DC (LVT)                             loaded the tree nets above with 4 fF more, which
                                          moved port registers' clocks by 3.9 ps, and raised
                                          the clock pin's low pulse width by 31 to 37 ps
ICGx5 (LVT), scan_en root on the port's   every scan_en path lost 7 ps, and the scan_en port's
hold buffer                               setup arc grew by 12 ps
========================================= ==================================================

Budgets
-------

Read path. A macro's clock-to-output is 218 ps in its typical view, 240 ps
with the 10% derate. The coefficient register sits at the macro pins, so
the read path has 625 - 240 - 20 (uncertainty) - setup of about 25 ps,
some 340 ps at 1.6 GHz (420 ps at 1.41 GHz), for the bank mux and the wire
from the read-data pins, which lie in the lower 37 um of the 84 um macro
edge.

Sample fan-out. Each sample of the input register and delay line feeds up
to 48 multiplier inputs across the four lanes (12 taps times four lanes,
through the tap select). The tap select and window register sit at the
foot of each column, so the fan-out is spread over one cycle (edge 3 to
edge 4) and the multipliers take a registered window.

Ports. ADC inputs have 280 ps of the period outside the block, corrected
outputs 320 ps, the through-bus 390 ps in and 355 ps out around its two
stages, and APB 4 ns each way on pclk. Inside the block that leaves:

========================== =========== ===========
port group                 1.41 GHz    1.6 GHz
========================== =========== ===========
adc_data, adc_valid        429 ps      345 ps
corr_data, corr_valid      389 ps      305 ps
trc_in_data                319 ps      235 ps
trc_out_data               354 ps      270 ps
========================== =========== ===========

Sizes. The requirements estimate about 80,000 placed instances. TAPS is at
its upper bound of 12, which the bank width sets: 14 taps of 13 bits would
need 182 bits, and a bank holds 128 + 32. The planned size is therefore the
measured one, with nothing added or cut: 49,745 synthesized cells, and
after layout 62,664 placed instances without the taps (62,644 standard
cells and the 20 macros) and 70,539 with the 7,875 taps (run r24, release
1.1; release 1.0 had 47,639 and 60,036). The locked cell ceiling of 96,000
is about twice the synthesized count, because synthesis settings alone move
the count by up to half.

RTL freeze
----------

The RTL is frozen at the commit that resets the holding register with the
quarter-domain reset, the last change that the testbench and the first
whole sign-off run called for. Coverage then stood at 90% of lines and
branches or more. From then on every RTL change needs a reason from a
report, a review or a failing test, named in its commit.

Verification
------------

The Python reference model (model/) is bit-exact for the datapath, the
phase generator, the estimator and the update pass, and writes the vectors
in tests/cases/. The self-checking testbench is written from this
specification and the interface specification. Its runs and what each
covers are listed in the testbench's plan and in the design review record.
Release 1.2 is verified with the patched copy of the RTL, the testbench and
the model, with ECO 1's own runs named in the design review record, and
release 1.3 with ECO 2's copy, whose testbench holds ECO 1's runs with the
bit at 0 and ECO 2's cases after them.
