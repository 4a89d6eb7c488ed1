r15: release run of release 1.1
===============================

``signoff run signoff/blm.toml --release -j 8`` ran whole from a checkout of commit e19a652
with the locked limits beside it, on the build folder that run r14 made from the same
commit, with r14's figures in ``runs/signoff.csv``. Verdict: SIGNOFF PASS, 29 checks passed,
with the lock and the record (23 of 23 figures within 2% of r14's) passing and no release
bar held open. The run took 17 minutes.

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 26 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 34 s
    PASS  placement    4 of 4 items passed, 43 s
    PASS  design       14 of 14 items passed, 63 s
    PASS  bench        16 of 16 items passed, 71 s
    PASS  crossings    7 of 7 items passed, 90 s
    PASS  grid         7 of 7 items passed, 102 s
    PASS  equiv        6 of 6 items passed, 107 s
    PASS  coverage     3 of 3 items passed, 204 s
    PASS  rtl          6 of 6 items passed, 207 s
    PASS  lvs          7 of 7 items passed, 235 s
    PASS  parasitics   3 of 3 items passed, 259 s
    PASS  electrical   13 of 13 items passed, 260 s
    PASS  slack        45 of 45 items passed, 261 s
    PASS  corners      11 of 11 items passed, 261 s
    PASS  macros       11 of 11 items passed, 325 s
    PASS  routing      6 of 6 items passed, 718 s
    PASS  power        4 of 4 items passed, 792 s
    PASS  gatesim      24 of 24 items passed, 833 s
    PASS  ir           2 of 2 items passed, 946 s
    PASS  drc          3 of 3 items passed, 949 s
    PASS  mutants      2 of 2 items passed, 956 s
    PASS  clocks       16 of 16 items passed, 1000 s
    PASS  constrained  19 of 19 items passed, 1000 s
    PASS  exceptions   3 of 3 items passed, 1000 s
    PASS  sdc          21 of 21 items passed, 1001 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS blm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff/pending`` holds one row, ``layer_rc_arrivals``, a key of the project's own
``rc-check``. The sign-off command does not judge that check, so the row neither passes nor
fails here; the miss is described in r12's record.
