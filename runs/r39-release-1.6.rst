Runs r39 to r44: release 1.6 on f5bc31d, with the derivative's output-path buffers
==================================================================================

Release 1.6 was first cut on 41e2683 (record: Runs t23 to t25 and r33 to r38). There the
derivative ``blm_t32`` passed the sign-off command at both grades, but its clean run r33 ended
"signoff: 1 of 14 steps failed": ``rc-check`` read one of the 200 worst arrivals 7.45% later
under extraction than under the global-route estimate. The fix, 024c7f0, gives a register that
drives a long net toward an output port a buffer beside it, in the derivative only. This record
gives the clean runs of both designs on f5bc31d, which carries that fix, and the release runs of
the four configurations on their layouts. Release 1.6 is f5bc31d from here on; 41e2683 stays
in the releases table as its first cut.

Clean runs r39 and r40
----------------------

Both are ``make signoff THREADS=8`` on fresh clones of f5bc31d, each with an empty build folder
(a link to an empty folder under /var/cache), an empty HOME and the locked limits beside the
clone, side by side: r39 with ``DESIGN=blm_t32 SIGNOFF_ARGS=--record`` from 05:08:42 to 07:28:27
UTC, r40 (``blm``) from 05:09:02 to 07:26:25.

::

  r39: SIGNOFF PASS blm_t32_1000: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  r39: SIGNOFF PASS blm_t32: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  r39: signoff: 0 of 14 steps failed
  r40: SIGNOFF PASS blm_1000: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  r40: SIGNOFF PASS blm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  r40: signoff: 0 of 14 steps failed

r39 wrote the derivative's figures into ``runs/signoff.csv`` (d96509e), where they replace
r33's. r40's record check passed at both grades against release 1.5's rows, all 113 figures
of its two sign-off reports equal those of r34, and its finished DEF is byte-equal to r34's,
so ``blm``'s layout did not move.

The derivative's flow in r39
----------------------------

Synthesis, floorplan, placement and the tree equal r33's (the same stage lines). The
global-route stage then gave 49 registers on output paths a buffer beside them ("49 registers
on output paths given a buffer beside them"), and after legalization repaired hold once more
("hold 7.41 ps after legalization, repaired again"). Stage lines at 1,000 MHz (setup/hold in
ps, margins in brackets):

.. list-table::
   :header-rows: 1

   * - Stage
     - r39
     - r33
   * - placement (25/-20)
     - +72.3/-5.4
     - +72.3/-5.4
   * - tree (20/15)
     - +54.7/+15.0
     - +54.7/+15.0
   * - global route (10/15)
     - +61.9/+15.0
     - +61.9/+15.0
   * - routed (0/0)
     - +62.8/+6.7
     - +65.8/+6.5
   * - ECO and finished (0/0)
     - +61.7/+6.2
     - +65.2/+6.3

All met. These are the figures of trial t26, which ran the same stages on r33's tree.

``rc-check`` on r39's finished block passed:

::

  M3         136475    0.03244    0.03225   +0.6%   0.15712   0.16335   -3.8%  ok
  endpoints 200, mean difference +0.37 %, largest +3.71 %, over 5 %: 0
     +3.71 %      596.4 ->     618.5  tri_data[213]
  layer RC check passed

``tri_data[429]``, 7.45% in r33, is no longer among the ten largest differences. Every layer
of the table is within 3.8% (M3 capacitance), against 2.6% in r33.

r39's other project steps passed: ``check-scan`` (32 chains of 447 to 498 flops, longest piece
18.5 um), ``check-vt`` 2.32%, ``check-hold-area`` 3.20%, ``check-idle-power`` 9.50% at
1,000 MHz and 9.67% at 850 MHz, ``check-merge-latency`` (the copy with added stages fails),
``check-spares`` (reach 18.9 um), ``check-insertion`` (285.6 and 173.0 ps over all 15,114
registers), ``revision2-mutants`` 44 of 44 and ``gate-mutants`` 13 of 13 on the bench copy,
``check-floorplan`` and ``check-floorplan-final``, ``check-abstract`` (LEF equal to
scripts/abstract/release-1.6-t32.lef, both negative runs failing), ``report-paths``,
``rc-fit`` and both power tables.

Figures
-------

Sign-off of r39 (``blm_t32``) against r33, and r40 (``blm``, equal to r34 and r30):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``blm_t32`` r39, 1,000 / 850 MHz
     - ``blm_t32`` r33
     - ``blm`` r40, 1,000 / 850 MHz
   * - Setup SS/TT/FF, functional (ps)
     - +78.4/+189.4/+241.7 and +239.2/+365.4/+417.7
     - +80.2/+190.7/+243.4 and +238.2/+366.7/+419.4
     - +73.6/+185.5/+244.5 and +249.6/+361.5/+420.5
   * - Hold SS/TT/FF, both modes, both grades (ps)
     - +16.9/+8.1/+5.3
     - +17.0/+8.2/+5.7
     - +39.3/+22.6/+8.8
   * - Shift setup SS/TT/FF (ns)
     - +5.898/+6.254/+6.448
     - +5.904/+6.258/+6.449
     - +5.507/+5.986/+6.249
   * - Standard-cell power (mW)
     - 23.81 and 20.28
     - 23.77 and 20.25
     - 23.03 and 19.62
   * - Idle share (``check-idle-power``)
     - 9.50% and 9.67%
     - 9.51% and 9.69%
     - 9.93% and 10.11%
   * - Static IR drop, worse rail
     - 1.99% and 1.70%
     - 1.99% and 1.70%
     - 2.12% and 1.81%
   * - Mean insertion of ``clk_core`` SS/FF (ps), flow over all registers
     - 285.6/173.0
     - 285.6/173.1
     - 282.4/179.6
   * - Mean clock arrival SS/FF (ps), sign-off, port registers
     - 288.7/175.4
     - 288.6/175.4
     - 285.2/182.0
   * - Skew, port skew, clock slew (ps)
     - 48.0, 29.8, 42.4
     - 46.3, 28.8, 41.2
     - 49.0, 28.3, 38.1
   * - Cells synthesized, placed; cell area
     - 60,537; 75,314; 11,249 um\ :sup:`2`
     - 60,537; 75,264; 11,244 um\ :sup:`2`
     - 58,298; 72,759; 10,913 um\ :sup:`2`
   * - Wire; vias
     - 578,588 um; 756,411
     - 577,381 um; 754,363
     - 562,755 um; 730,961
   * - Hold buffers; SLVT
     - 3.20%; 2.32%
     - 3.20%; 2.32%
     - 3.38%; 1.96%
   * - Coverage; sign-off mutants
     - 100%; 29 of 30 and 19 of 20
     - the same
     - the same

The 49 buffers add 50 placed cells and 5 um\ :sup:`2`; setup at 1,000 MHz fell by 1.8 ps and
hold at FF by 0.4 ps, the standard-cell power rose by 0.04 mW. Every limit of both grades is met.
The worst setup path at SS is still ``tri_ready`` to ``u_assembly.head[246]``, and the worst
hold at every corner still ``job_data[9]`` to ``u_intake.g_skid[1].held[9]``.

Traces of r33's open questions
------------------------------

Read from r39's sign-off reports (``timing/func/FF/hold.rpt`` and the ``sta.tsv`` tables):

* Hold at FF (+5.3 ps). Sign-off times the tile-job inputs with a minimum input delay of 0 at
  the clock pin of one port register (``g_level[7].u_decoder.write_valid``, reached at
  162.0 ps). The skid register ``u_intake.g_skid[1].held[9]`` sits behind the skid's entry
  clock gate and is clocked at 184.6 ps, 22.6 ps later. With 37.1 ps of data path (input
  buffer and one AO32 gate), 8 ps of uncertainty and 1.2 ps of hold time, 5.3 ps remain. The
  margin is therefore the gated branch's lateness against the reference register, not the data
  path; the flow's own final line agrees (+6.2 ps at FF).
* Shift setup: in both designs the worst shift path is the ring reset input ``rst_ring_n`` to
  a ring configuration register (``u_ring.config_holding[175]`` here, ``[250]`` in ``blm``), a
  path of ``clk_ring``'s 10 ns period. The 0.39 ns difference lies in the reset net's buffering
  to another endpoint; its stages were not compared further.
* The end-flop slack near scan pins 21 to 29 was not traced further.

Release runs r41 to r44
-----------------------

``signoff run CONFIG --release -j 5``, each in a folder of its own, with an empty HOME. r41
(``blm_t32_1000``) and r42 (``blm_t32``) ran on r39's build in its clone at d96509e, whose
``runs/signoff.csv`` holds r39's rows; r43 (``blm_1000``) and r44 (``blm``) on r40's build at
d96509e, whose ``blm`` rows are release 1.5's. Two ran side by side at a time.

::

  r41: SIGNOFF PASS blm_t32_1000: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (07:31 to 08:29)
  r42: SIGNOFF PASS blm_t32: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults        (07:31 to 08:29)
  r43: SIGNOFF PASS blm_1000: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults       (08:29 to 09:21)
  r44: SIGNOFF PASS blm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults            (08:29 to 09:23)

The record check passed with 24 of 24 figures in each run. A first attempt of r43, started
beside r41 and r42, was stopped after ten minutes when the three runs' timing checks had left
about 1 GB of memory free; it was run again once r41 and r42 had ended.

CI
--

.ci/run on a fresh clone of c45fb68 (the records of these runs) with an empty HOME, on cores
that ran nothing else, from 09:30 UTC: "16 passed, 0 failed" in 905 s. Its longest steps were
``ci-signoff`` (544 s), ``early-ci-t32`` (358 s) and ``early-ci`` (341 s), side by side.

What failed or went unchecked
-----------------------------

* Nothing failed in r39 to r44; the stopped first attempt of r43 gave no verdict (above).
* The cause of the lower end-flop slack near scan pins 21 to 29 and the shift path's stage
  delays were not traced further (above).
* No sign-off mutant of the victim-found term was drawn, so the expected survivor was not seen.
* The GDS of r40 differs from r34's in its header's date only; its DEF is byte-equal.
