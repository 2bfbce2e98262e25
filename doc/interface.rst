Mbira-JCR interface
===================

This is what the block shows at its ports and registers. The function
behind them is in the specification.

Ports
-----

================== ===== ====== ============ =============================================
port               dir   width  clock        meaning
================== ===== ====== ============ =============================================
clk_core           in    1                   core clock, 1.41 GHz, south edge
rst_core_n         in    1      async        core reset, active low
adc_data           in    40     clk_core     group of four samples, lane k in bits 10k+9:10k
adc_valid          in    1      clk_core     the group on adc_data is valid
corr_data          out   64     clk_core     corrected group, lane k in bits 16k+15:16k
corr_valid         out   1      clk_core     corr_data holds a corrected group
trc_in_data        in    128    clk_core     trace-memory through-bus, west edge
trc_out_data       out   128    clk_core     trc_in_data two clk_core cycles later, east edge
pclk               in    1                   APB clock, 100 MHz, asynchronous to clk_core
presetn            in    1      async        APB reset, active low
apb_addr           in    12     pclk         byte address of a 32-bit register
apb_sel            in    1      pclk         APB select
apb_enable         in    1      pclk         APB access phase
apb_write          in    1      pclk         1 for a write
apb_wdata          in    32     pclk         write data
apb_rdata          out   32     pclk         read data, valid with apb_ready on a read
apb_ready          out   1      pclk         the access phase ends in this cycle
apb_slverr         out   1      pclk         the access failed and had no effect
test_mode          in    1      static       1 in scan test
scan_en            in    1      clk_core     1 while shifting
scan_in            in    8      clk_core     scan chain inputs
scan_out           out   8      clk_core     scan chain outputs
================== ===== ====== ============ =============================================

Samples and corrected samples
-----------------------------

A group on ``adc_data`` with ``adc_valid`` high is taken on every clk_core
rising edge. There is no back-pressure. Its corrected group leaves on
``corr_data`` exactly 10 cycles later: a group driven in the cycle before
edge N appears after edge N+9, in the cycle before edge N+10. ``corr_valid``
is high when the seven groups g-4 to g+2 were all valid and the corrector
was running (specification, Group validity). ``corr_data`` is 0 when ``corr_valid`` is
0. The throughput is four samples on every cycle without stalls.

Release 1.2 (ECO 1) drops a group whose kernel row failed its parity check
in any lane. The group leaves in its own cycle with ``corr_valid`` low and
``corr_data`` 0 in all four lanes, and the groups around it keep their
timing, so the latency stays 10 cycles. A receiver sees an invalid group in
its place in the stream, like those of a gap in ``adc_valid``, but with no
refill after it: the next group is valid again if its own rows pass. While a lane's position stays on
a bad row, every group is dropped until the row is reloaded. In release 1.1
the group leaves valid, computed from the row as read, and the error shows
only in STATUS.LANE_PARITY_ERROR, which release 1.2 still sets.

Release 1.3 (ECO 2) lets software choose. With CTRL.KEEP_BAD_ROWS set, a
group that read a bad row leaves valid, computed from the row as read, as in
release 1.1, and a lane parity error does not block calibration. A receiver
that fills invalid samples by interpolation may prefer this while it reloads
a row whose parity bit itself has flipped. STATUS.LANE_PARITY_ERROR is set
either way. With the bit clear, which is its reset value, the block behaves
as release 1.2.

Through-bus
-----------

``trc_out_data`` is ``trc_in_data`` delayed by exactly two clk_core cycles,
at all times while clk_core runs, including while the core is in reset.
Its two register stages have no reset. After power-up the first two cycles
of output are unknown.

APB
---

The slave follows the APB protocol with wait states and error response.
``apb_ready`` is high only in the last cycle of an access phase.
``apb_slverr`` and ``apb_rdata`` are meaningful only while ``apb_ready`` is
high and are 0 otherwise. A failed write has no effect. A failed read
returns 0.

Registers on the pclk side (ID and LOCAL_STATUS) answer without wait
states. All other registers live in the clk_core domain. An access to them
passes a four-phase request and acknowledge handshake through two-flop
synchronizers each way, and completes in about 4 pclk cycles plus 4
clk_core cycles. The address, data and direction are held stable on the
pclk side while the request is high, and the read data on the core side
while the acknowledge is high.

An access to a core register while LOCAL_STATUS.CORE_IN_RESET is set
completes at once with ``apb_slverr``.

Register map
------------

Addresses are byte offsets of 32-bit registers. Unmapped and unaligned
addresses (bits 1:0 not 0) complete with ``apb_slverr``. The slave does not
read ``apb_enable``: it starts a transfer on the first cycle that
``apb_sel`` is high and answers in the following cycles, which by the
protocol are the access phase. Reserved bits read 0 and ignore writes. A
write to a read-only register (ID, LOCAL_STATUS, SWAP_COUNT, EST_TIMING,
HOLD) completes with OKAY and has no effect. All core registers reset to 0
with the core reset.

======= ============== ==== ====================================================
offset  name           type contents
======= ============== ==== ====================================================
0x000   ID             RO   0x4A435231, pclk side
0x004   LOCAL_STATUS   RO   [0] CORE_IN_RESET, pclk side
0x008   STATUS         RW1C [0] BUSY (RO), [1] CAL_BLOCKED (RO),
                            [2] ENGINE_PARITY_ERROR, [7:4] LANE_PARITY_ERROR,
                            [9:8] ERROR_LANE (RO), [23:16] ERROR_ROW (RO)
0x010   CTRL           RW   [0] RUN, [1] EST_EN, [2] KEEP_BAD_ROWS (release 1.3)
0x014   SWAP_COUNT     RO   [15:0] swaps since reset, wrapping
0x018   EST_TIMING     RO   [15:0] the estimator's current estimate E
0x020   NOM_DELAY0     RW   [10:0] lane 0 nominal delay, 3.8 samples
0x024   NOM_DELAY1     RW   [10:0]
0x028   NOM_DELAY2     RW   [10:0]
0x02C   NOM_DELAY3     RW   [10:0]
0x030   TONE_FREQ      RW   [15:0] f, cycles per sample times 2^16
0x034   TONE_PHASE     RW   [15:0] tone phase at the first sample of a run
0x038   TONE_AMP       RW   [15:0] reference amplitude in corr_data LSB
0x03C   EST_SHIFT      RW   [4:0] estimator loop gain shift
0x040   MU_SHIFT       RW   [4:0] LMS step as a right shift
0x050   CMD            WO   [2:0] command code, reads 0
0x054   CMD_ROWS       RW   [7:0] FIRST, [15:8] LAST
0x058   CMD_LANES      RW   [3:0] LANES, [8] INJECT, [17:16] LANE, [20] ACTIVE
0x060   LOAD_COEF0     RW   [11:0] tap 0, [27:16] tap 1
0x064   LOAD_COEF1     RW   [11:0] tap 2, [27:16] tap 3
0x068   LOAD_COEF2     RW   [11:0] tap 4, [27:16] tap 5
0x06C   LOAD_COEF3     RW   [11:0] tap 6, [27:16] tap 7
0x070   LOAD_COEF4     RW   [11:0] tap 8, [27:16] tap 9
0x074   LOAD_COEF5     RW   [11:0] tap 10, [27:16] tap 11
0x080   HOLD0          RO   HOLD[31:0]
...     HOLD1..HOLD6   RO   HOLD[32i+31:32i]
0x09C   HOLD7          RO   HOLD[255:224]
======= ============== ==== ====================================================

STATUS. Writing 1 to ENGINE_PARITY_ERROR or to a LANE_PARITY_ERROR bit
clears it; a flag that is set in the same cycle as it is cleared stays set.
ERROR_LANE and ERROR_ROW give the lane and row of the last engine parity
error. BUSY is high while a command runs. CAL_BLOCKED is set by an engine
parity error and cleared by a LOAD while stopped. In release 1.2 (ECO 1) a
lane parity error sets it too, one clk_core cycle after the lane's
LANE_PARITY_ERROR bit, so a row that fails its check in traffic blocks
calibration until software has reloaded the kernel while stopped.

CTRL. RUN starts (1) and stops (0) the corrector. The change takes effect on
the next clk_core edge that is a clk_quarter rising edge, at most 4 clk_core
cycles after the write completes. A write that would change RUN while BUSY is
high completes with ``apb_slverr`` and no effect. EST_EN is sampled when the
corrector starts.

KEEP_BAD_ROWS (release 1.3) is written with RUN and EST_EN by every CTRL write
that is not refused, so software that starts or stops the corrector keeps it
by a read-modify-write of CTRL. A refused write leaves it as it was, and a
core reset clears it. It acts on each group once, when the group's row check
is registered at edge 6, so the group's four lanes, its capture record and
CAL_BLOCKED always follow the same value. Groups near the write may follow
either value; the specification (ECO 2) gives that window in clk_core cycles
before the write completes.

TONE_FREQ, TONE_PHASE and EST_SHIFT. A write while RUN is 1 completes with
``apb_slverr`` and no effect.

NOM_DELAYk, TONE_AMP, MU_SHIFT. Writable at any time. The datapath takes a
new NOM_DELAY from a group between the write's setup phase and 4 clk_core
cycles after the write completes, each group whole. A calibration round
latches TONE_AMP, MU_SHIFT, TONE_FREQ and its lane's NOM_DELAY when it starts.

CMD. Writing a code starts a command (specification, Commands). The write
completes after the command has been accepted, with ``apb_slverr`` if it was
refused. The command's parameters are taken from CMD_ROWS, CMD_LANES and
LOAD_COEF when it is accepted, so they may be rewritten while it runs.

HOLD. The holding register, filled by READROW (bits 155:0, the row as
stored with its parity bits, the rest 0) or READREC (the whole record). It
keeps its value until the next read-back command.

Requests that meet
------------------

======================================== ========================================================
case                                     outcome
======================================== ========================================================
LOAD, SWAP, CAL, READROW or READREC      apb_slverr, no effect; the running command goes on
while BUSY
STOP while a round runs                  OKAY; the round ends after the current lane's pass B
STOP while idle or during another        OKAY, no effect
command
CTRL.RUN change while BUSY               apb_slverr, no effect, KEEP_BAD_ROWS kept (EST_EN and
                                         KEEP_BAD_ROWS alone may be written)
KEEP_BAD_ROWS changed in traffic         each group follows the old or the new value whole, as
                                         the CTRL paragraph gives the window
CAL while stopped or CAL_BLOCKED         apb_slverr, no effect
TONE_FREQ, TONE_PHASE, EST_SHIFT write   apb_slverr, no effect
while running
any core register access while the core  apb_slverr at once, no effect, rdata 0
is in reset (CORE_IN_RESET set)
core register access in progress when    completes by the fifth pclk edge after rst_core_n falls:
rst_core_n is asserted                   with OKAY and the core's response if the core had
                                         answered it before the reset, otherwise with apb_slverr;
                                         the core state is reset anyway
access that starts in the first cycles   apb_slverr while CORE_IN_RESET is still set (it clears 2
after the core leaves reset              to 3 pclk cycles after the core leaves reset), otherwise
                                         a normal access; each outcome is whole
presetn asserted during an access        presetn acts after its two-stage synchronizer: an access
                                         that completes on the first two pclk edges after presetn
                                         falls completes normally, a later one is dropped without a
                                         response; a write may or may not have taken effect in the
                                         core, nothing else changes there, and the core side returns
                                         to idle
access in the first cycle after presetn  a normal access, answered after up to two wait states while
is released                              the slave's reset synchronizer clears
swap during a LOAD                       cannot happen: SWAP is refused while BUSY
ADC traffic during LOAD, SWAP, CAL       no gap, no stall; each corrected group uses one bank
core reset during a round                the round is abandoned, bank A is active, the
                                         corrector is stopped; software reloads both banks
lane parity error during a round         the round goes on. In release 1.2 its passes skip the
                                         dropped groups' records, and CAL_BLOCKED is set, so
                                         the next CAL fails until a LOAD while stopped. In
                                         release 1.1, and in release 1.3 with KEEP_BAD_ROWS
                                         set, the records are used and CAL_BLOCKED is not set
======================================== ========================================================
