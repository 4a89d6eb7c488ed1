r11: release run on the rebuilt release commit
==============================================

``signoff run signoff/blm.toml -D build=<r10 build> --release`` ran whole from the
repository at commit f58eed8, on the build folder that run r10 made from the same commit.
Verdict: SIGNOFF PASS, 29 checks passed; the release bars hold nothing open.

::

    signoff 1.6d: blm (block, asap7); logs in /var/cache/blm-build/signoff/release10
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 29 s
    PASS  structure    7 of 7 items passed, 36 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 57 s
    PASS  bench        16 of 16 items passed, 74 s
    PASS  placement    4 of 4 items passed, 86 s
    PASS  crossings    7 of 7 items passed, 99 s
    PASS  coverage     3 of 3 items passed, 118 s
    PASS  equiv        6 of 6 items passed, 143 s
    PASS  rtl          6 of 6 items passed, 198 s
    PASS  lvs          7 of 7 items passed, 234 s
    PASS  grid         7 of 7 items passed, 259 s
    PASS  parasitics   3 of 3 items passed, 397 s
    PASS  electrical   13 of 13 items passed, 397 s
    PASS  slack        45 of 45 items passed, 399 s
    PASS  corners      11 of 11 items passed, 399 s
    PASS  macros       11 of 11 items passed, 540 s
    PASS  routing      6 of 6 items passed, 692 s
    PASS  power        4 of 4 items passed, 730 s
    PASS  gatesim      24 of 24 items passed, 826 s
    PASS  ir           2 of 2 items passed, 956 s
    PASS  constrained  19 of 19 items passed, 982 s
    PASS  exceptions   3 of 3 items passed, 982 s
    PASS  clocks       16 of 16 items passed, 982 s
    PASS  sdc          21 of 21 items passed, 983 s
    PASS  mutants      2 of 2 items passed, 1002 s
    PASS  drc          3 of 3 items passed, 1018 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS blm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

As in r09, ``lock`` compared the limits with the locked copy and ``record`` compared the
figures with r08's, and the same five checks had nothing to judge: ``frozen`` (no ECO was
asked for), ``antenna`` (the kit has no antenna rules), ``rebuilt`` (the views are never
committed), ``levels`` (no hardened block inside) and ``faults`` (no project-specific fault).
The DRC deck again ran on a sample of 96 of the 480 windows.
