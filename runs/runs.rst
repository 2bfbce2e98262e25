Runs
====

One row per run that decided something. Figures are at SS with ideal clocks
until the clock tree is built. WNS and TNS are setup; hold is the worst hold
slack. Area is the standard-cell area without macros.

===== ================= ============== ======== ======= ======= ========== ===== ============ ==========================
run   commit            stage reached  WNS ps   TNS ps  hold ps overflow   DRC   area um2     record
===== ================= ============== ======== ======= ======= ========== ===== ============ ==========================
r01   RTL of 18:55      synthesis      -264     -58197                           6,780        r01-first-synthesis.rst
r02   before 5cce578    placement      +16.4    0       +25     120 edges        (63.6% util) r02-first-placement.rst
                                                                (trial GR)
r03   5cce578           placement      +20.6    0                                (65.9% util) r03-placement-with-scan.rst
===== ================= ============== ======== ======= ======= ========== ===== ============ ==========================
