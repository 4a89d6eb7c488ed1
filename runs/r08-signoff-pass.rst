r08: clean run to SIGNOFF PASS, with every own check on its layout
===================================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran on a fresh clone of commit 49b2357 (RTL
frozen at ceb838a) with an empty build folder: kit set-up, synthesis, floorplan, placement,
tree, global and detailed routing, the repair stage, finishing, GDS and views, then the
whole sign-off run with ``--record`` and the project's own checks on the same layout. The
layer table was the fit of run r07's layout. The target ended with 0 of 6 steps failed.

Sign-off
--------

::

    signoff: signoff run signoff/blm.toml -D build=build -j 8 --record --out build/signoff/blm
    signoff 1.6d: blm (block, asap7); logs in /var/cache/blm-r08/build/signoff/blm
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   lock         (no locked limits beside the clone, so nothing was compared)
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 52 s
    PASS  placement    4 of 4 items passed, 65 s
    PASS  structure    7 of 7 items passed, 66 s
    PASS  design       14 of 14 items passed, 82 s
    PASS  bench        16 of 16 items passed, 138 s
    PASS  coverage     3 of 3 items passed, 174 s
    PASS  rtl          6 of 6 items passed, 293 s
    PASS  equiv        6 of 6 items passed, 318 s
    PASS  crossings    7 of 7 items passed, 339 s
    PASS  lvs          7 of 7 items passed, 357 s
    PASS  grid         7 of 7 items passed, 375 s
    PASS  parasitics   3 of 3 items passed, 533 s
    PASS  electrical   13 of 13 items passed, 534 s
    PASS  slack        45 of 45 items passed, 536 s
    PASS  corners      11 of 11 items passed, 536 s
    PASS  macros       11 of 11 items passed, 684 s
    PASS  power        4 of 4 items passed, 755 s
    PASS  gatesim      24 of 24 items passed, 1102 s
    PASS  routing      6 of 6 items passed, 1137 s
    PASS  exceptions   3 of 3 items passed, 1149 s
    PASS  constrained  19 of 19 items passed, 1149 s
    PASS  clocks       16 of 16 items passed, 1149 s
    PASS  sdc          21 of 21 items passed, 1150 s
    PASS  ir           2 of 2 items passed, 1222 s
    PASS  mutants      2 of 2 items passed, 1287 s
    PASS  drc          3 of 3 items passed, 1315 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS blm: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check was not applicable because the clone had no copy of the lock beside it; the
release run (r09) compares it. ``runs/signoff.csv`` holds the 21 recorded figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - r06 (full2)
     - r08
   * - Setup, func, SS (ps)
     - +233.1
     - +197.5
   * - Setup, shift, SS (ns)
     - +5.19
     - +5.33
   * - Hold, FF, both modes (ps)
     - +10.2
     - +8.3
   * - Hold, TT and SS (ps)
     - +22.3, +36.1
     - +17.5, +30.8
   * - Clock skew (ps)
     - 36
     - 29.3
   * - Placed cells
     - 70,419
     - 69,561
   * - Utilization
     - 55.0%
     - 54.9%
   * - Static IR drop
     - 1.81%
     - 1.81% (12.7 mV)
   * - Power, workload at TT (mW)
     - 122.5
     - 122.3, of which 94.0 in the SRAMs (estimate)
   * - DRC violations
     - 0
     - 0
   * - Mutants, all and control
     - 27 of 30, 19 of 20
     - 30 of 30, 20 of 20

Stages
------

Each stage's line (setup at SS, hold at FF, ps), from the stage logs:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup
     - Margin
     - Hold
     - Margin
     - Verdict
   * - placement
     - 104.3
     - 25
     - -6.3
     - -20
     - met
   * - tree
     - 113.5
     - 20
     - 15.0
     - 15
     - met
   * - global route
     - 190.9
     - 10
     - 15.0
     - 15
     - met
   * - routed
     - 190.5
     - 0
     - 11.4
     - 0
     - met
   * - repair on the routed block
     - 196.3
     - 0
     - 10.9
     - 0
     - met, no repair needed
   * - finished
     - 196.3
     - 0
     - 10.9
     - 0
     - met

The routed stage reads its constraints before extraction and the repair stage after it, as
sign-off does, so that the ports count from the same reference register; that moves setup
by 5.8 ps.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-scan``
     - 32 chains shift their pattern with the described length and polarity
   * - ``check-vt``
     - SLVT 0.66% of the standard cells (at most 25%)
   * - ``check-hold-area``
     - hold-fix buffers 2.39% of the standard-cell area (at most 10%)
   * - ``check-idle-power``
     - idle 9.33% of full load (2.71 of 29.03 mW of standard cells, TT, extracted)
   * - ``check-merge-latency``
     - 5 cycles at every level; the copy with three added stages fails at 8
   * - ``check-floorplan``
     - 16 of 16 items pass (outline, 52.5% starting and 54.0% placed utilization, macros,
       pins, scan, layers)
   * - ``check-abstract``
     - every port of the four interfaces has its arcs; largest differences as given in the
       integration notes
   * - ``rc-check``
     - each layer within 1.8% of extraction; 0 of 200 arrivals beyond 5% (mean +0.67%,
       largest +4.44% at ``scan_out[28]``)

The layer table was checked on the layout that was built with it. ``rc-fit`` on the same
layout gives a table within 1.8% of it, which was not adopted, so that the committed table
stays the one this run used.
