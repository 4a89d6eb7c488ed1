r17: release run of release 1.2
===============================

``signoff run signoff/blm.toml --release -j 8 --out build/signoff/release`` ran whole from a
checkout of commit 3941165 with the locked limits beside it, on the build folder that run
r16 made from commit 81bf74e. Commit 3941165 adds r16's figures in ``runs/signoff.csv`` to
81bf74e and changes nothing else that the build reads. Verdict: SIGNOFF PASS, 29 checks
passed, with the lock and the record (23 of 23 figures within 2% of r16's) passing. The run
took 23 minutes.

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 48 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 60 s
    PASS  bench        16 of 16 items passed, 86 s
    PASS  design       14 of 14 items passed, 87 s
    PASS  placement    4 of 4 items passed, 117 s
    PASS  coverage     3 of 3 items passed, 151 s
    PASS  equiv        6 of 6 items passed, 166 s
    PASS  rtl          6 of 6 items passed, 246 s
    PASS  lvs          7 of 7 items passed, 324 s
    PASS  grid         7 of 7 items passed, 330 s
    PASS  crossings    7 of 7 items passed, 515 s
    PASS  parasitics   3 of 3 items passed, 616 s
    PASS  electrical   13 of 13 items passed, 616 s
    PASS  slack        45 of 45 items passed, 618 s
    PASS  corners      11 of 11 items passed, 618 s
    PASS  macros       11 of 11 items passed, 620 s
    PASS  power        4 of 4 items passed, 712 s
    PASS  routing      6 of 6 items passed, 1075 s
    PASS  ir           2 of 2 items passed, 1102 s
    PASS  gatesim      24 of 24 items passed, 1108 s
    PASS  mutants      2 of 2 items passed, 1346 s
    PASS  drc          3 of 3 items passed, 1358 s
    PASS  exceptions   3 of 3 items passed, 1370 s
    PASS  constrained  19 of 19 items passed, 1370 s
    PASS  clocks       16 of 16 items passed, 1370 s
    PASS  sdc          21 of 21 items passed, 1371 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS blm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
