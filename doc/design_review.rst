Design review record
====================

The plan was reviewed against the requirements before any design work, and
again by a second reading of the plan. Each row is a failing case that the
reading showed, its severity, what the design does about it, and the test
or run that covers it. High means the block would fail a requirement or
sign-off, medium that it would cost a late redesign. Testbench runs are
named by their plusargs (``test=NAME``).

First review
------------

==== ======================================================= ======== ============================================================= ===========================
id   failing case                                            severity fix                                                           covered by
==== ======================================================= ======== ============================================================= ===========================
R1   Window and kernel row of one group met one cycle apart, high     The coefficient path runs one cycle ahead, both operands      test=phase, test=workload
     so at a phase wrap the output interpolated almost a              register on edge 4, the tap select runs with group g+2 in     (latency figure)
     whole sample late                                                the input register, latency 10 of 12 cycles
R2   A capture record mixed three groups, rotating the LMS   high     Every field of a record comes from one group, the corrected   test=capture
     gradient by up to 144 degrees                                    sample six cycles after the window, the NCO phase of that
                                                                      sample
R3   A load to both banks took the active bank's only port   high     Under traffic a load writes only the shadow banks, software   test=swap
     and corrupted outputs                                            follows with a swap and the same load; both banks only while
                                                                      stopped
R4   The kit's SRAM models OR each write into the word, so   high     Own overwrite models of the three macros, named to sign-off   test=swap (READROW after a
     no bit can be cleared                                            as the macros' models                                         clearing overwrite)
R5   Core logic left reset before the divided domains were   high     The divider starts first, all three domain resets are held    test=reset_both,
     clocked                                                          8 more core cycles and released together, chip enables low    test=cal_reset,
                                                                      and unit gates open in reset                                  divider-phase simulation,
                                                                                                                                    four-state reset simulation
R6   Gaps in adc_valid fed invalid samples into the kernels  high     Each record keeps its window's valid bit, both passes skip    test=capture, test=cal      
     and the estimator                                                invalid records, the estimator holds on invalid groups
R7   The lane position could run past the delay line         high     The position is saturated to shift 0 to 7, derived from the   test=phase
                                                                      latency budget
R8   Port registers could pass the 60 ps skew target and     medium   One skew group for all port registers, within 25 ps of a      sign-off clocks check and
     fail sign-off's port-register check                              common arrival                                                the clock script, run r07 
                                                                                                                                                            
R9   The shift-mode bypass skipped the divider's delay       medium   The divided clocks come from clock gates on clk_core held     divider-phase simulation,
                                                                      open by test_mode, so both modes pass the same cells          shift-mode timing at FF,  
                                                                                                                                    run r07
R10  A core reset between the passes of a round left a       medium   The corrector leaves reset stopped and software reloads both  test=cut
     lane's banks different                                           banks before it runs again
==== ======================================================= ======== ============================================================= ===========================

Second review
-------------

==== ======================================================= ======== ============================================================= ===========================
id   failing case                                            severity fix                                                           covered by
==== ======================================================= ======== ============================================================= ===========================
S1   With all 256 records on one row and updates rounded to  high     For each row the updates of all its records are summed at     test=cal      
     12 bits per record, an error below about 9% of the               full precision and the row is written once; pass B does the
     tone changes no tap and calibration stalls                       same
S2   A core reset turned the trace controller's words into   high     The two through-bus stages have no reset, so the bus keeps    test=core_reset
     zeros, with no flow control to notice                            its two-cycle crossing whenever clk_core runs
S3   The LMS write-back regenerated parity from a corrupted  high     The engine checks parity on every row it reads; on an error   test=parity
     coefficient, hiding it for good                                  it writes nothing, reports lane and row, ends the round
                                                                      without a swap and refuses calibration until both banks are
                                                                      reloaded
S4   The plan did not say what the phase accumulator adds,   medium   The estimator sends an absolute timing and a per-cycle        test=phase
     so the estimator, the phase generator and the model              slope; the select loads the timing at each update (at group
     could each read the signal differently                           g_last + 12) and the add applies the slope between updates
S5   A setting changed between the passes of a round left    medium   MU_SHIFT, TONE_AMP, TONE_FREQ and the lane's nominal delay    test=cal      
     the two banks permanently different                              are latched at the start of a round; STOP and loads act only
                                                                      after pass B
==== ======================================================= ======== ============================================================= ===========================


Speed grade review
------------------

The plan for the 1.6 GHz grade of release 1.1 was reviewed before any
change. Its classes of failing paths were checked against release 1.0's
layout timed at 625 ps (run r11).

==== ======================================================= ======== ============================================================= ===========================
id   failing case                                            severity fix                                                           covered by
==== ======================================================= ======== ============================================================= ===========================
SG1  The grade's IR drop outgrows the share that the chip    high     The 1.6 GHz limits hold the block's own drop to 1.93% per     sign-off ir check of
     was given (about 2.2% at 1.6 GHz against 1.93%)                  rail with the macro powers scaled by 1.6 / 1.41. The M8        jcr_1600, run r14
                                                                      straps now repeat every 5.4 um instead of 21.6 um, inside
                                                                      the fixed outline and M9 pins
SG2  The coefficient-word fix rests on a placement that      high     A placement trial read the fence trial's GPL-0301 (regions    run r13, placement
     release 1.0 could not get                                        close to all other cells) and guides the placer instead:      picture, tests/
                                                                      each lane's cells and the calibration engine are scaled into  operand_slack.tcl
                                                                      their areas between two global placements, with no region
SG3  The accumulator loop's reload is a clk_half to          high     Timed at 625 ps after layout, every phase generator endpoint  sign-off timing of
     clk_core crossing                                                keeps at least 36 ps at SS, so no multicycle and no early     jcr_1600, runs r11, r14
                                                                      clock were needed. The phase generator's add and select use
                                                                      prefix adders, the reload mux selects last, and the slope and
                                                                      the lanes have registers of their own
SG4  Configuration copies in the divided domains need a      high     TONE_FREQ, TONE_PHASE and EST_SHIFT are copied on every       test=phase, test=cal,
     load that those clocks see                                       edge of the free-running clk_half (and the tone settings on   test=registers, the copy
                                                                      clk_core in the capture stage), with no enable; the register  assertions (tb/
                                                                      file refuses these writes while RUN is set                    jcr_checks.sv)
SG5  Per-grade constraints on one layout diverge at the      medium   One constraint body per mode; only the clock periods differ.  sign-off sdc check of
     reset and scan ports                                             Every port, reset and scan budget is written in ps as         both configurations
                                                                      release 1.0 resolved it (283.68 ps for the core reset and
                                                                      scan ports), and the crossing and reset bounds are 709.2 ps
                                                                      in both grades
==== ======================================================= ======== ============================================================= ===========================

ECO 1 review
------------

The plan for ECO 1, the functional change of release 1.1's routed layout
that makes release 1.2, was reviewed before any change.

==== ======================================================= ======== ============================================================= ===========================
id   failing case                                            severity fix                                                           covered by
==== ======================================================= ======== ============================================================= ===========================
E1   A metal-only ECO needs a new base, so the change is not high     ECO 1 is made on release 1.1's routed database and keeps      frozen check of jcr_eco1
     metal-only against the released layout. Release 1.1              every placed cell, with its own cells in filler gaps. The     and jcr_1600_eco1
     has no spare cells, and adding about 600 after global            same ECO seeds spare cells by rule for the next change,
     placement reruns placement, clock tree and routing, so           which can then be metal-only. The frozen check keeps
     every cell moves and make no longer rebuilds the                 placement, ports, pins, pin order and outline
     frozen database
E2   A dropped group still left a valid capture record with  high     The record's valid bit is cleared with the group's            test=parity (run parity_round: a round on one
     y = 0. A round on lane 0 would take it with the whole            corr_valid when y is taken at edge 11, so both passes skip    lane while another lane
     tone amplitude as error and write a wrong row with               the record                                                    reads its bad row, no row
     fresh parity into both banks                                                                                                   written from the dropped
                                                                                                                                    group)
E3   A row bad in one bank only is no longer caught by a     medium   A lane parity error sets CAL_BLOCKED, which a LOAD while      test=parity (run parity_bank: row loaded with
     round. Its groups are dropped, both passes skip their            stopped clears                                                INJECT while running,
     records, and the banks stay different                                                                                          shadow bank only, swapped
                                                                                                                                    in, read in traffic, then
                                                                                                                                    CAL refused)
E4   The base and the ECO configurations cannot both prove   medium   The [[rebuilt]] entries move into the ECO configurations,     whole sign-off of jcr,
     the committed hand-off views current                             whose views are committed. The base configurations judge      jcr_1600, jcr_eco1 and
                                                                      release 1.1's rebuilt layout without them                     jcr_1600_eco1 at release
                                                                                                                                    1.2
==== ======================================================= ======== ============================================================= ===========================

ECO 2 review
------------

The plan for ECO 2, the metal-only change of release 1.2's layout that makes
release 1.3, was reviewed before any change.

==== ======================================================= ======== ============================================================= ===========================
id   failing case                                            severity fix                                                           covered by
==== ======================================================= ======== ============================================================= ===========================
K1   A bench case expects a used record and a clean round    medium   The case is split. In traffic the group is valid, the lane's  test=parity (ECO 2's
     on the lane whose row is bad. Pass B reads the bad               bit set and CAL_BLOCKED clear. A round on another lane uses   cases after ECO 1's)
     row, so the engine's own check ends the round with               the records of the groups that the bad row made (bit 1) or
     ENGINE_PARITY_ERROR and CAL_BLOCKED, as in release 1.1           skips them (bit 0). A round on the bad lane ends at the row
                                                                      with the engine's error at either value
K2   Every ECO's patches go into every patched copy, so      medium   Each ECO has its own patch folder and test list. ECO 1's      CI's ECO 1 equivalence
     ECO 1's copy gains the bit, and its equivalence and              copy takes eco/eco1, and ECO 2's takes eco/eco1 and then      step; the second target's
     bench fail                                                       eco/eco2. ECO 1's equivalence stays in CI                     sign-off of jcr_eco1 and
                                                                                                                                    jcr_1600_eco1
K3   The register run writes 1 to CTRL's reserved bits and   medium   ECO 2's bench patch grows the register model's CTRL mask      test=registers on the
     expects 0, which bit 2 now breaks                                from 0x3 to 0x7 and expects 0x4. The specification and the    patched copy
                                                                      interface say that software keeps the bit by a
                                                                      read-modify-write
K4   The spare flop on the nearest chain can leave the       low      The spare flop joins EST_EN's chain, which the ECO script     floorplan and scan check
     clk_core chains two flops apart                                  checks is one of the shortest, right after EST_EN             and scan shift simulation
                                                                                                                                    on ECO 2's layout
K5   CI took 32 minutes at release 1.2, and the plan only    low      CI builds ECO 1 only to its routed database and keeps its     CI's own timing of each
     adds to it                                                       equivalence. ECO 2's bench stands for ECO 1's, and ECO 1's    step, recorded in the
                                                                      route and frozen checks move to the second target. The        README
                                                                      simulations and the early sign-off runs go in the
                                                                      background beside the flow
==== ======================================================= ======== ============================================================= ===========================

Compact derivative
------------------

The plan for the compact derivative of release 1.4, release 1.3's function
in a 10% smaller outline, was reviewed before its floorplan was written.

==== ======================================================= ======== ============================================================= ===========================
id   failing case                                            severity fix                                                           covered by
==== ======================================================= ======== ============================================================= ===========================
C1   The macro band has 14 pin edges and only 12 gap sides   high     Seven gaps: each lane's 256x128 pair faces its lane channel,  floorplan check (14
     for them to face, so two columns press their pins                the 256x32 stacks of lanes 0 and 1, and of 2 and 3, face a    columns, 14 faces, 7 gaps,
     against another macro's back                                     shared channel, the capture columns face the centre channel,  each channel's width
                                                                      and the outer backs face the die edges. The specification     within 0.1 um; bad cases:
                                                                      counts 14 faces and gives each channel's width                a turned macro, swapped
                                                                                                                                    stacks, a channel 1 um
                                                                                                                                    narrower); routing and
                                                                                                                                    sign-off of the compact
C2   The compact's IR limit was 3%, above the block's        high     The locked limit is 1.93%, and the M7 straps stand at 10.8    the compact's sign-off IR
     published 1.93% share                                            um instead of 21.6 um over the denser band                    check
C3   The south band's centre cannot hold the calibration     high     The band is sliced from the units' measured areas on release  placement trial of run r18
     engine, so lanes 1 and 2 lose their place under their            1.3's layout. The centre slice is about 90 um wide, held by   (coefficient word per
     banks                                                            the place guide without fences                                lane); the sign-off's
                                                                                                                                    setup check
C4   The area goal alone lets a 2.5:1 outline pass           low      A locked goal on die width over height, 1.99 to 2.01          the compact's sign-off
                                                                                                                                    goals; floorplan check's
                                                                                                                                    300 x 120 um bad case
C5   The latency goal allows 12 cycles, where the receiver   low      The compact's locked goal is exactly 10                       the compact's sign-off
     is matched to exactly 10                                                                                                       bench goal
C6   The compact's 69% starting utilization is not the       low      The specification and the README say that 62% belongs to the  floorplan check's report
     requirements' 62%                                                released outline and the compact's figure is recorded         of the figure
==== ======================================================= ======== ============================================================= ===========================

Low-power revision
------------------

The plan for the compact's low-power revision of release 1.5 was reviewed
before any change was made to it.

==== ======================================================= ======== ============================================================= ===========================
id   failing case                                            severity fix                                                           covered by
==== ======================================================= ======== ============================================================= ===========================
L1   Clock power recovered on the tree's trunk moves the     high     The revision keeps the compact's clock trees. Each macro's    the gate stage's own check
     port registers' clock arrival by tens of ps, so a chip           gate takes the place of that macro's own leaf buffer, below   (port registers' clocks
     closed on the compact's models fails with the                    the port groups' branch points. A drop-in check compares the  and every data port's slack
     revision while pins and outline still match                      revision's views with the compact's                           within 5 ps); drop-in
                                                                                                                                    check with bad cases of a
                                                                                                                                    moved pin and an arc moved
                                                                                                                                    by 10 ps
L2   At four samples a cycle nearly every datapath register  high     Every lever got an estimate in mW from the compact's          run r20 (breakdown and
     loads on every edge, so register-bank gating reaches             per-instance power first. The macros' clock pins (34.1 mW     estimates); the revision's
     a few hundred registers and cannot give 13.9 mW                  on the idle shadow banks and capture buffer) were the only    sign-off power check
                                                                      lever that reached the goal
L3   A gate opened by the write enable alone misses the      high     Each gate is open while the core reset is asserted. An        gate assertions in the
     synchronous reset, so a register keeps its value                 assertion compares the gate's opening with the macro's whole  locked bench's twelve runs;
     through a reset                                                  load condition of the released RTL, reset included            bad case of a gate without
                                                                                                                                    its reset term; four-state
                                                                                                                                    reset check on the
                                                                                                                                    revision
L4   Hold has no margin in the flow, while every lever       high     The flow-to-sign-off hold difference at FF was measured on    run r20 (hold difference);
     spends hold                                                      the compact's layout (at most 1.24 ps), and the revision      the revision's flow and
                                                                      keeps at least 4.2 ps at FF in both modes                     sign-off hold at FF
L5   The release counts seven configurations where there     high     The sign-off targets judge eight, jcr_compact_lp among them,  make signoff and make
     are eight                                                        and the README gives each configuration's target and time     signoff-previous; run r23
                                                                                                                                    (all eight from e355dc2)
==== ======================================================= ======== ============================================================= ===========================

