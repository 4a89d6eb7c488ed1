r09: release run
================

``signoff run signoff/blm.toml -D build=<r08 build> --release`` ran whole from the
repository at commit b7acb0c, on the build folder of run r08 (commit 49b2357, the flow and
RTL of the release; the commits between them change the picture and its script, documents,
the run records and ``signoff/pending`` only). Verdict: SIGNOFF PASS, 29 checks passed; the release bars hold
nothing open.

::

    signoff 1.6d: blm (block, asap7); logs in /var/cache/blm-build/signoff/release
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 38 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 50 s
    PASS  bench        16 of 16 items passed, 80 s
    PASS  design       14 of 14 items passed, 82 s
    PASS  placement    4 of 4 items passed, 99 s
    PASS  crossings    7 of 7 items passed, 125 s
    PASS  coverage     3 of 3 items passed, 137 s
    PASS  equiv        6 of 6 items passed, 210 s
    PASS  rtl          6 of 6 items passed, 272 s
    PASS  grid         7 of 7 items passed, 314 s
    PASS  lvs          7 of 7 items passed, 317 s
    PASS  electrical   13 of 13 items passed, 402 s
    PASS  parasitics   3 of 3 items passed, 402 s
    PASS  slack        45 of 45 items passed, 404 s
    PASS  corners      11 of 11 items passed, 404 s
    PASS  routing      6 of 6 items passed, 819 s
    PASS  macros       11 of 11 items passed, 928 s
    PASS  exceptions   3 of 3 items passed, 952 s
    PASS  constrained  19 of 19 items passed, 952 s
    PASS  clocks       16 of 16 items passed, 952 s
    PASS  sdc          21 of 21 items passed, 953 s
    PASS  gatesim      24 of 24 items passed, 968 s
    PASS  power        4 of 4 items passed, 1126 s
    PASS  mutants      2 of 2 items passed, 1165 s
    PASS  drc          3 of 3 items passed, 1220 s
    PASS  ir           2 of 2 items passed, 1294 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS blm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The lock check compared the project's copy of the limits with the locked one and passed,
and ``record`` passed 23 of 23 items against the figures that r08 recorded. Not applicable, with the command's
reasons: ``frozen`` (the configuration freezes nothing, since no ECO was asked for),
``antenna`` (the kit has no antenna rules), ``rebuilt`` (no committed view is listed: the
views are rebuilt by ``make views`` and never committed), ``levels`` (no hardened block
inside) and ``faults`` (no project-specific fault is listed).

Two limits of the checks are written down here because the verdict does not show them. The
DRC deck ran on 96 of the die's 480 windows, drawn by the run's seed. Three more draws of 96
windows on the same build (``--only drc --seed`` 2, 3 and 4, runs drc_seed2 to drc_seed4)
passed too, 3 of 3 items each; the draws may overlap, so they cover at most 384 windows and
the rest of the die is unchecked by the deck. The SRAMs are black
boxes in DRC and LVS, taken as their LEF pins, and their power and timing come from typical
views, so IR drop, power and paths through them are estimates.
