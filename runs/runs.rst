Runs
====

From run r11 on, WNS is at 625 ps (the 1.6 GHz grade), and r11 and r14 give
the sign-off's own figures. r15 and r16 give ECO 1's stage's figures on
release 1.1's routed layout, and r17 ECO 2's on ECO 1's; those stages route
only the changed nets, so they have no overflow figure. r18 and r19 are the
compact derivative's, at 709.2 ps (the 1.41 GHz grade), and r21 to r23 its
low-power revision's, whose final stage routes only the changed nets. r24
builds every layout again from the mended RTL.

One row per run that decided something. Figures are the flow's own, at SS
with ideal clocks until the clock tree is built and at the worse of SS and
FF after it. WNS and TNS are setup; hold is the worst hold slack, overflow is
global routing's, DRC the router's violations after detailed routing.
Utilization (cells, taps and macros over the core) stands in for the area.

===== ================= ============== ======== ======= ======= ========== ===== ============ ==========================
run   commit            stage reached  WNS ps   TNS ps  hold ps overflow   DRC   area um2     record
===== ================= ============== ======== ======= ======= ========== ===== ============ ==========================
r01   RTL of 18:55      synthesis      -264     -58197                           6,780        r01-first-synthesis.rst
r02   before 5cce578    placement      +16.4    0       +25     120 edges        (63.6% util) r02-first-placement.rst
                                                                (trial GR)
r03   5cce578           placement      +20.6    0                                (65.9% util) r03-placement-with-scan.rst
r04   before 7da88c6    GDS            -66.2    -4794   +5.8    5 edges    0     (65.5% util) r04-first-route.rst
r05   7da88c6           GDS            +16.0    0       +9.4    6 edges    0     (65.3% util) r05-route-test-inputs.rst
r06   7da88c6 layout    sign-off       +20.5    0       +9.7               0     (65.3% util) r06-first-signoff.rst
r07   dae5981 layout    SIGNOFF PASS   +15.8    0       +8.7    4 edges    0     (65.5% util) r07-signoff-pass.rst
r08   9dea748           SIGNOFF PASS   +20.7    0       +5.2    3 edges    0     (65.5% util) r08-signoff-pass-clean.rst
r09   dec9e37           SIGNOFF PASS   +28.8    0       +12.4   4 edges    0     (65.5% util) r09-pin-order-closure.rst
r10   9d9bd41           SIGNOFF PASS   +28.8    0       +12.4   4 edges    0     (65.5% util) r10-release-1.0.rst
r11   r10 layout at     sign-off slack -88.8    -16850  +12.4                                 r11-release-1.0-at-625ps.rst
      625 ps (ab99675)
r12   ab99675           GDS, 625 ps    +8.8     0       +13.4   1 edge     0     (66.3% util) r12-flow-at-625ps.rst
r13   r12 + guide       GDS, 625 ps    +5.1     0       +12.6   1 edge     0     (66.1% util) r13-placement-trial.rst
r14   1bf1910           SIGNOFF PASS   +23.5    0       +13.2   1 edge     0     (65.9% util) r14-release-1.1.rst
                        both grades
r15   e6dd807, ECO 1    SIGNOFF PASS   +12.8    0       +13.6   (ECO)      0                  r15-release-1.2.rst
      on r14's layout   both grades
r16   b6c4b70, ECO 1    SIGNOFF PASS,  +12.8    0       +13.6   (ECO)      0                  r16-release-1.2-bars.rst
                        release bars
r17   3d25bcf, ECO 2    SIGNOFF PASS   +7.6     0       +13.6   (ECO)      0                  r17-release-1.3.rst
      on r16's layout   both grades
r18   compact, first    GDS, 709.2 ps  +26.7    0       +12.2   0 edges    0     (72.3% util) r18-compact-closure.rst
      trial
r18   a9dde8b, compact  GDS, 709.2 ps  +28.7    0       +12.3   0 edges    0     (72.3% util) r18-compact-closure.rst
r19   fb357a2, compact  SIGNOFF PASS,  +28.7    0       +12.3   0 edges    0     (72.3% util) r19-release-1.4.rst
      and release 1.3   release bars
r20   r19's layout      power estimate                                                        r20-power-estimate.rst
r21   compact_lp, try 1 tree, dropped                                                         r21-lowpower-closure.rst
r21   try 2, on the     GDS            +28.1    0       +12.7   0 edges    0     (72.4% util) r21-lowpower-closure.rst
      compact's tree
r21   6c3faa4, on the   GDS (ECO)      +28.7    0       +12.3   (ECO)      0     (72.4% util) r21-lowpower-closure.rst
      compact's routes
r22   837418c, compact  SIGNOFF PASS,  +28.7    0       +12.3   (ECO)      0     (72.4% util) r22-release-1.5.rst
      low-power         release bars
r23   e355dc2, all      SIGNOFF PASS   +28.7    0       +12.3   (ECO)      0     (72.4% util) r23-release-1.5-one-commit.rst
      eight configs     x8, release
                        bars
r24   5cf04f7, release  GDS            +34.1    0       +13.0   3 edges    0     (66.0% util) r24-mended-rtl.rst
      1.1, mended RTL
r24   ECO 1 on it       GDS (ECO)      +34.1    0       +5.6    (ECO)      0     (66.3% util) r24-mended-rtl.rst
r24   ECO 2 on ECO 1,   GDS (ECO)      +24.3    0       +5.6    (ECO)      0     (66.3% util) r24-mended-rtl.rst
      try 8
r24   compact           GDS, 709.2 ps  +29.5    0       +12.9   1 edge     0     (73.0% util) r24-mended-rtl.rst
r24   compact_lp        GDS (ECO)      +29.6    0       +12.9   (ECO)      0     (73.0% util) r24-mended-rtl.rst
r24   5cf04f7, all      SIGNOFF PASS                                                          r24-mended-rtl.rst
      eight configs     x8, release
                        bars
===== ================= ============== ======== ======= ======= ========== ===== ============ ==========================
