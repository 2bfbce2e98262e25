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

