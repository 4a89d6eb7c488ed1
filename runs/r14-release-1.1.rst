r14: release 1.1, clean run of the release commit
==================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran on a fresh clone of commit e19a652, the
release commit of 1.1, with an empty build folder and the locked limits beside the clone.
The commit differs from r12's (0560a2b) only in documents and in ``signoff/pending``, which
lists the layer RC arrival miss. The finished DEF is byte for byte the DEF of r12, and the
21 recorded figures (``runs/signoff.csv``), the worst paths of ``make report-paths`` and the
``rc-check`` report are the same, so r12's record holds the figures, the comparison with
release 1.0 and the analysis of the miss.

Sign-off
--------

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 31 s
    PASS  design       14 of 14 items passed, 31 s
    PASS  structure    7 of 7 items passed, 39 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        16 of 16 items passed, 70 s
    PASS  coverage     3 of 3 items passed, 115 s
    PASS  crossings    7 of 7 items passed, 121 s
    PASS  equiv        6 of 6 items passed, 127 s
    PASS  lvs          7 of 7 items passed, 247 s
    PASS  rtl          6 of 6 items passed, 254 s
    PASS  placement    4 of 4 items passed, 264 s
    PASS  electrical   13 of 13 items passed, 345 s
    PASS  parasitics   3 of 3 items passed, 348 s
    PASS  corners      11 of 11 items passed, 350 s
    PASS  slack        45 of 45 items passed, 350 s
    PASS  grid         7 of 7 items passed, 477 s
    PASS  power        4 of 4 items passed, 682 s
    PASS  macros       11 of 11 items passed, 844 s
    PASS  gatesim      24 of 24 items passed, 857 s
    PASS  routing      6 of 6 items passed, 905 s
    PASS  exceptions   3 of 3 items passed, 907 s
    PASS  clocks       16 of 16 items passed, 907 s
    PASS  constrained  19 of 19 items passed, 907 s
    PASS  sdc          21 of 21 items passed, 908 s
    PASS  ir           2 of 2 items passed, 989 s
    PASS  mutants      2 of 2 items passed, 1026 s
    PASS  drc          3 of 3 items passed, 1063 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS blm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Project steps
-------------

``report-paths``, ``checks`` (scan shift, SLVT 1.52%, hold buffers 2.45%, idle power
11.18%, merge latency 5 cycles, spare cells 6 of 6 with both faulty copies failing),
``check-floorplan`` (16 of 16), ``check-abstract`` and ``rc-fit`` passed. ``rc-check``
failed as in r12::

    endpoints 200, mean difference +2.01 %, largest +7.67 %, over 5 %: 4
    MISS: 4 arrivals differ from extraction by more than 5 %
    signoff: 1 of 7 steps failed

The run took 28 minutes.
