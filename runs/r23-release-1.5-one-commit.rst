r23: release 1.5, the eight configurations judged from one commit
=================================================================

Two clean clones of commit e355dc2 stood beside the locked limits
(``signoff lock`` passed in each: 16 locked files, none missing or
changed). Run r22 had signed off the low-power revision at commit 837418c;
the gate assertions were made stricter after it (commit 78f81af), so the
revision had to be judged again, and release 1.1's, ECO 1's and the 1.6 GHz
ECO 2 configurations had last been judged in run r19 (fb357a2). This run
judges all eight from one commit.

What ran
--------

The commands are those of ``make signoff`` and ``make signoff-previous``,
given one by one by two driver scripts so that the sign-off runs could
start as soon as their layouts stood:

- Clone A, layout steps on cores 0 to 7: ``make JCR_LAYOUT=compact_lp flow
  views`` (the compact from synthesis, then the revision on its routed
  layout, 15 minutes), then ``make signoff-pair`` for ``jcr_compact_lp``
  with ``--record`` and after it ``signoff run --release`` in its own output
  folder, ``make signoff-pair`` for ``jcr_compact``, and the own checks of
  ``make signoff`` on the compact's and the revision's layouts (56 minutes).
- Clone B, layout steps on cores 8 to 14: ``make flow views`` (release 1.1's
  layout, 27 minutes), ``make JCR_ECO=eco1 flow views`` (22 minutes),
  ``make JCR_ECO=eco2 flow views`` (18 minutes), ``make signoff-pair`` for
  the base, ECO 1 and ECO 2 pairs, and the own checks of both targets on
  the three layouts (78 minutes).
- Sign-off runs stood two at a time, each with ``-j 7``, in two slots taken
  by a lock; runs r15 and r16 had shown that two runs using every core can
  fill the machine's memory. The most memory in use, sampled every 30 s, was 37.0 GB of 47.

Only the revision's configuration ran with ``--record``: its figures are
the only ones that the stricter assertions could move. The other seven
compared their figures with their rows in ``runs/signoff.csv`` (the
record check passed in each, 22 items, 23 for the compact), so releases 1.1 to 1.4 keep the figures of runs r17 and
r19. The revision's ``--record`` run wrote the same 21 values as run r22.

The compact's first sign-off run stopped in its first check
(``excerpts/r23-signoff-compact-first.txt``): clone A's driver had built the
revision's views but not the compact's, which ``make signoff`` builds with
``make JCR_LAYOUT=compact flow views``. That command then wrote the
compact's pin table (its other views had been built meanwhile by the own
checks), and the compact's run was repeated in the same clone.

Verdicts
--------

========================= ======================== ========== ==========================================
configuration             verdict                  run time   excerpt
========================= ======================== ========== ==========================================
jcr_compact_lp, --record  SIGNOFF PASS, 29 passed  45 min     ``excerpts/r23-signoff-compact_lp.txt``
jcr_compact_lp, --release SIGNOFF PASS, 30 passed  45 min     ``excerpts/r23-release-compact_lp.txt``
jcr_compact               SIGNOFF PASS, 30 passed  38 min     ``excerpts/r23-signoff-compact.txt``
jcr_eco2                  SIGNOFF PASS, 31 passed  39 min     ``excerpts/r23-signoff-eco2.txt``
jcr_1600_eco2             SIGNOFF PASS, 31 passed  36 min     ``excerpts/r23-signoff-1600_eco2.txt``
jcr                       SIGNOFF PASS, 29 passed  40 min     ``excerpts/r23-signoff-base.txt``
jcr_1600                  SIGNOFF PASS, 29 passed  38 min     ``excerpts/r23-signoff-1600.txt``
jcr_eco1                  SIGNOFF PASS, 30 passed  34 min     ``excerpts/r23-signoff-eco1.txt``
jcr_1600_eco1             SIGNOFF PASS, 30 passed  39 min     ``excerpts/r23-signoff-1600_eco1.txt``
========================= ======================== ========== ==========================================

Run time is the last check's end in the run's report, with another run
beside it and the own checks or layout steps on the other cores. The
release run's record passed 23 of 23 against the ``--record`` run.

Figures
-------

=================== ============ ============ ============ =======================
configuration       setup, SS    hold, FF     power        mutants, all / control
=================== ============ ============ ============ =======================
jcr_compact_lp      +34.7 ps     +12.3 ps     104.14 mW    90% / 95%
jcr_compact         +34.7 ps     +12.3 ps     138.51 mW    93% / 95%
jcr_eco2            +43.5 ps     +12.9 ps     140.66 mW    93% / 95%
jcr_1600_eco2       +22.7 ps     +12.9 ps     159.31 mW    93% / 95%
jcr                 +46.2 ps     +13.2 ps     140.62 mW    97% / 95%
jcr_1600            +23.5 ps     +13.2 ps     159.26 mW    97% / 95%
jcr_eco1            +45.8 ps     +12.9 ps     140.66 mW    93% / 95%
jcr_1600_eco1       +23.5 ps     +12.9 ps     159.30 mW    93% / 95%
=================== ============ ============ ============ =======================

The revision's figures are run r22's to the last digit: its final DEF and
the compact's are byte for byte those of run r22's clone, and the
revision's and the compact's four views each equal ``handoff/compact_lp/``
and ``handoff/compact/``. ECO 2's six views equal ``handoff/``. The power
goal of the revision is at most 124.6 mW.

The revision's mutant draw
--------------------------

The draw was run r22's (30 mutants over all modules, 20 in control logic)
and left the same four survivors. Mutant 11 is the 256x32 wrapper's gate
enable held at 1 in lane 2's bank A, a gate held open. The stricter gate
checker of commit 78f81af fails such a gate, but the sign-off's mutant check
simulates the synthesized copy, a flat netlist in which the checkers bound
into the wrappers are gone (its build lists ``tb/jcr_gate_checks.sv`` but no
checker instance is left in the mutated netlist), so only the ports judge
there, and a gate held open changes nothing at the ports. In the RTL bench
with the checkers the same change fails: with every 256x32 wrapper's gate
enable held at 1, test=parity stopped with 5,500 errors of lane 2's bank A
narrow checker (a gate open on an edge with no load, reset or shift), and
with the enable left as it is the same run reported none. That is now
``tests/run_gate_open_mutant.sh`` (commit d906ff0, in CI since 3cad0c0),
after the configurations' commit; it reads no input of the sign-off. The
other survivors stay listed: a macro's chip-enable pin stuck at 1 behind its
wrapper (mutant 14, unseen at the ports and by the gates), clkgen's half
reset (15) and the engine's second pass (105).

Own checks
----------

All passed, with each bad case failing as it must:

- Clone A, compact and revision: clock figures (func and shift, SS and FF),
  SLVT 0%, floorplan, pins, scan and scan shift (14 columns, 14 faces and 7
  gaps with each channel's width enforced), route check, views check and
  ``views-check-bad``; on the revision also ``dropin-check`` against
  ``handoff/compact/`` (pin table and abstract equal, port arcs within
  2.36 ps at SS and 1.05 ps at FF, the clock tree path 17 ps later at SS as
  in run r22; ``dropin-check-bad`` 3 passed), the gate assertions' bad case (test=core_reset fails on both
  faults), the four-state reset check on the revision's copy, and ``make
  JCR_LAYOUT=compact_lp equiv`` (EQUIVALENT).
- Clone B, release 1.1's, ECO 1's and ECO 2's layouts: ``own-checks`` on
  each, the divider phase check, the copy assertions' bad case, the
  four-state reset check, and ``views-check-bad`` on release 1.1's and
  ECO 2's views.
