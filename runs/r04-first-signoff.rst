r04: first whole sign-off run (full1)
=====================================

The flow was run from a clean build folder on commit 5d59495 (RTL frozen at ceb838a, 16
tags, outline fixed), then ``signoff run signoff/blm.toml`` whole. Verdict: SIGNOFF FAIL,
25 checks passed, four failed (drc, sdc, constrained, record).

Stage lines of the flow (setup at SS, hold at FF, in ps)::

  stage=place  setup_ps=60.9  hold_ps=-15.9  (margins 25 / -20)
  stage=cts    setup_ps=67.1  hold_ps=15.0   (margins 20 / 15)
  stage=groute setup_ps=177.0 hold_ps=10.5   (margins 10 / 10)
  stage=route  setup_ps=166.0 hold_ps=7.3    (margins 0 / 0)

Sign-off figures: setup +179 ps (func, SS), hold +7.7 ps (FF), clock skew 36 ps, port
skew 24 ps, 70,613 placed cells, 55.0% utilization, 0 router violations, IR drop 1.82%
(12.7 mV), power 122.5 mW at TT of which 94.0 mW are the SRAMs' stated power, coverage 100%
of lines and branches, mutants 27 of 30 and 19 of 20. The project's own checks on the same
layout: scan shift through all 32 chains, SLVT 1.50%, hold buffers 2.91% of cell area, idle
power 9.06% of full load.

The failures and what followed:

* ``sdc`` and ``constrained``: the functional SDC named the scan ports with escaped
  brackets, which the sign-off session did not match (``port 'scan_in\[0\]' not found``), so
  the 64 scan ports had no delay. The names were written plainly in commit b276356; the
  early run afterwards read the SDC without error and passed ``constrained``. The remaining
  ``sdc`` items are the limits' missing functional-mode port entries, listed as open.
* ``drc``: 367 markers of M6.W.2 and 45 of V7.M7.EN.1, all on the grid's via stacks
  between M5 and M8 (the deck ran on 96 of 480 windows). Mended in the grid script; see the
  next run.
* ``record``: runs/signoff.csv had no row yet; the next whole run is made with
  ``--record``.
