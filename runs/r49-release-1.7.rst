Runs r45 to r56: release 1.7, the handshake outputs' asynchronous core reset
============================================================================

Release 1.6 let four handshake outputs complete a transfer at the first ``clk_core`` edge
after ``rst_core_n`` fell. ``job_ready``, ``axi_arvalid``, ``axi_rready`` and ``tri_valid``
were registers with a synchronous reset, so they kept their values through that edge while
the core's internal reset was already asserted. A job offered at that edge was taken and lost
with the port buffer, a waiting AR request could be accepted by the L2 after the block had
forgotten it, and a primitive or an R beat could be taken into logic in reset. The testbench
now checks the four outputs at every ``clk_core`` edge with ``rst_core_n`` low; on release
1.6's RTL it fails ``reset_core``, ``reset_min`` and the core and both-reset sweeps.

The same release gate neither ran the four-state check nor judged the stage margins:
``xcheck`` was no step of ``make signoff`` or ``make ci``, and the stage verdicts that the
flow prints (FLW-0960) were never read. Release 1.7 makes both steps of ``make signoff``
(``xcheck`` and ``check-margins``, 15 steps in all) and ``xcheck`` a CI step for each design.

Fix
---

184e0c0 gave the four registers an asynchronous reset from the core reset synchronizer's
output. The clean runs r45 (``blm``) and r46 (``blm_t32``) on 3712367 passed every sign-off
check but ``crossings``, which found 1,764 unlisted crossings from ``rst_core_n``. The
synchronizer's output is replaced by the port in ``test_mode``, and synthesis built that
selection with its inverse as one OA222 gate whose consensus term passes ``rst_core_n`` while
``test_mode`` is 0, so the port reached the whole reset tree without passing the
synchronizer. Both runs were stopped after the 1,000 MHz sign-off.

c2fd4ca takes the clear from the synchronizer's second stage instead (``clear`` of
``blm_reset_sync``, with no ``test_mode`` bypass) and gives it to the four registers alone.
Synthesis then built the selection for the synchronous reset tree as OAI22 (``blm``) and
AO22 (``blm_t32``), and sign-off's crossings passed. Trial t27 (``blm``, the flow at four
threads and the sign-off checks ``crossings`` and ``structure``) passed both, with the
finished block at +65.45 ps setup and +8.83 ps hold.

The clean runs r49 and r50 on c2fd4ca then passed sign-off at both grades and every project
step but one: ``gate-mutants`` failed its own unmutated runs ``sweep,reset_core`` and
``sweep,reset_both`` with "skid gate 1 is 1, expected 0". The gate check compared the skid
entries' enables, which are set a cycle ahead, with ``job_ready`` after the edge, and
``job_ready`` now falls as soon as ``rst_core_n`` falls, between the edge and the compare.
bbfbc76 compares the skid enables with the skid buffer's room and the store enables with a
copy of ``tri_valid``'s load that has no clear. A first version read ``tri_valid_next`` for
the store and let the mutant ``store_valid_stuck`` survive, because that mutant edits
``tri_valid_next``; the kept version catches all 13 mutants. The design is unchanged, so r51
and r52 repeat the layouts of r49 and r50.

Clean runs r51 and r52
----------------------

Both are ``make signoff THREADS=8`` on fresh clones of a643225, each with an empty build
folder and an empty HOME, side by side from 19:33 UTC: r51 (``blm``, 74 minutes) and r52 (``DESIGN=blm_t32``,
73 minutes). Their ``record`` checks compare each figure with the rows of r49 and r50 in
``runs/signoff.csv`` (a643225).

::

  r51: SIGNOFF PASS blm_1000: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  r51: SIGNOFF PASS blm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  r51: gate-mutants: 13 caught, 0 not caught
  r51: check-margins: 6 met, 0 open, 0 failed
  r51: signoff: 0 of 15 steps failed
  r52: SIGNOFF PASS blm_t32_1000: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  r52: SIGNOFF PASS blm_t32: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  r52: gate-mutants: 13 caught, 0 not caught
  r52: check-margins: 6 met, 0 open, 0 failed
  r52: signoff: 0 of 15 steps failed

``xcheck`` printed ``XCHECK PASS`` for the four-state start and three random starts in both
runs. Of the 113 figures of each sign-off report, all but the simulation time equal those of
r49 and r50, and the finished DEFs are byte-equal to theirs.

Stage lines of the flow (setup/hold in ps at 1,000 MHz, the stage's margins in brackets),
read by ``check-margins``:

.. list-table::
   :header-rows: 1

   * - Stage
     - ``blm`` r51
     - ``blm`` r40
     - ``blm_t32`` r52
     - ``blm_t32`` r39
   * - placement (25/-20)
     - +75.25/-5.20
     - +55.3/-5.2
     - +33.88/-5.51
     - +72.3/-5.4
   * - tree (20/15)
     - +21.41/+15.00
     - +35.9/+15.0
     - +29.08/+15.00
     - +54.7/+15.0
   * - global route (10/15)
     - +63.33/+15.02
     - +66.6/+15.0
     - +32.04/+15.00
     - +61.9/+15.0
   * - routed (0/0)
     - +65.45/+8.82
     - +74.2/+7.9
     - +49.05/+8.54
     - +62.8/+6.7
   * - ECO and finished (0/0)
     - +65.45/+8.83
     - +70.8/+7.9
     - +48.19/+8.95
     - +61.7/+6.2

All met. The tree stage of ``blm`` met its setup margin by 1.41 ps. Synthesis now names the
path from the ``axi_arvalid`` register, which has an asynchronous reset, to its output as its
latest (an estimate 4 ps short of 1,000 ps for ``blm``, 7 ps for ``blm_t32``). At sign-off the worst setup path of both designs runs from
the input ``axi_rvalid`` to the R data register (``u_fetch.r_data``), +75.4 ps in ``blm``
and +50.3 ps in ``blm_t32`` at 1,000 MHz. Its stages were not compared with release 1.6's.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``blm`` r51, 1,000 / 850 MHz
     - ``blm`` r40
     - ``blm_t32`` r52, 1,000 / 850 MHz
     - ``blm_t32`` r39
   * - Setup SS/TT/FF, functional (ps)
     - +75.4/+185.0/+238.3 and +251.4/+361.0/+414.3
     - +73.6/+185.5/+244.5 and +249.6/+361.5/+420.5
     - +50.3/+166.5/+224.5 and +226.3/+342.5/+400.5
     - +78.4/+189.4/+241.7 and +239.2/+365.4/+417.7
   * - Hold SS/TT/FF, both modes, both grades (ps)
     - +35.8/+23.3/+8.2
     - +39.3/+22.6/+8.8
     - +27.5/+14.9/+9.6
     - +16.9/+8.1/+5.3
   * - Shift setup SS/TT/FF (ns)
     - +5.962/+6.285/+6.462
     - +5.507/+5.986/+6.249
     - +5.844/+6.218/+6.428
     - +5.898/+6.254/+6.448
   * - Standard-cell power (mW)
     - 23.07 and 19.66
     - 23.03 and 19.62
     - 23.76 and 20.24
     - 23.81 and 20.28
   * - Idle share (``check-idle-power``)
     - 10.19% and 10.37%
     - 9.93% and 10.11%
     - 9.78% and 9.95%
     - 9.50% and 9.67%
   * - Static IR drop, worse rail
     - 2.12% and 1.81%
     - 2.12% and 1.81%
     - 1.99% and 1.70%
     - 1.99% and 1.70%
   * - Mean insertion of ``clk_core`` SS/FF (ps), flow
     - 286.2/177.1
     - 282.4/179.6
     - 285.2/177.8
     - 285.6/173.0
   * - Mean clock arrival SS/FF (ps), sign-off, port registers
     - 288.9/179.6
     - 285.2/182.0
     - 286.8/179.4
     - 288.7/175.4
   * - Skew, port skew, clock slew (ps)
     - 49.8, 28.6, 46.3
     - 49.0, 28.3, 38.1
     - 32.4, 15.6, 42.9
     - 48.0, 29.8, 42.4
   * - Cells synthesized, placed; cell area
     - 56,990; 72,190; 10,902 um\ :sup:`2`
     - 58,298; 72,759; 10,913 um\ :sup:`2`
     - 60,652; 75,450; 11,275 um\ :sup:`2`
     - 60,537; 75,314; 11,249 um\ :sup:`2`
   * - Wire; vias
     - 568,585 um; 735,909
     - 562,755 um; 730,961
     - 574,731 um; 757,769
     - 578,588 um; 756,411
   * - Hold buffers; SLVT
     - 3.85%; 0.97%
     - 3.38%; 1.96%
     - 3.26%; 0.95%
     - 3.20%; 2.32%
   * - Layer RC: largest arrival; worst layer
     - -4.70%; 2.9%
     - +4.27%; 4.7%
     - -3.13%; 1.8%
     - +3.71%; 3.8%
   * - Coverage; sign-off mutants
     - 100%; 29 of 30 and 19 of 20
     - the same
     - 100%; 29 of 30 and 19 of 20
     - the same

Every limit of both grades is met. The worst hold of ``blm`` at FF is now a scan input
(``SI`` of ``g_level[7].u_decoder.g_landing[0].data[57]``, from
``u_merge.g_middle[1].u_node.slot[0][32]``); that of ``blm_t32`` is still a tile-job input to
a skid register (``job_data[4]`` to ``u_intake.g_skid[1].held[4]``). The clock trunks took
R/L (``blm``) and R/SL (``blm_t32``), within 1.2 and 1.9 ps of the published insertion. The
derivative gave 30 registers on output paths a buffer beside them (49 in r39). ``blm``'s
largest layer RC arrival difference, -4.70% at ``tri_data[0]``, lies 0.3% inside the limit.

The other project steps of r51 and r52, as of r49 and r50, passed: ``xcheck``, ``check-scan`` (32 chains, 447
to 483 flops in ``blm`` and 447 to 497 in ``blm_t32``, longest piece 18.3 and 18.4 um),
``check-merge-latency``, ``check-spares`` (reach 19.3 and 18.6 um), ``check-insertion``,
``check-margins`` (6 met), ``revision2-mutants`` 44 of 44, ``check-floorplan`` and
``check-floorplan-final`` (starting utilization 52.3% and 52.0%), ``check-abstract`` (each
LEF equal to its base), ``report-paths``, ``rc-fit`` and both power tables.

Release runs r53 to r56
-----------------------

``signoff run CONFIG --release -j 5``, each in a folder of its own, with an empty HOME. r53
(``blm_t32_1000``) and r54 (``blm_t32``) ran on r52's build, r55 (``blm_1000``) and r56
(``blm``) on r51's build, each in its clone at a643225, whose ``runs/signoff.csv`` holds the
rows of r49 and r50 that r51 and r52 repeated. Two ran side by side at a time.

::

  r53: SIGNOFF PASS blm_t32_1000: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (20:48 to 21:25)
  r54: SIGNOFF PASS blm_t32: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults        (20:48 to 21:25)
  r55: SIGNOFF PASS blm_1000: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults       (21:37 to 22:13)
  r56: SIGNOFF PASS blm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults            (21:37 to 22:13)

The record check passed with 24 of 24 figures in each run.

CI
--

.ci/run on a fresh clone of 9b46d21 (the records of these runs) with an empty HOME, on cores
that ran nothing else, from 22:21 UTC: "18 passed, 0 failed" in 548 s. Its longest steps were
``ci-signoff`` (351 s), ``early-ci`` (202 s) and ``early-ci-t32`` (196 s), side by side.

What failed or went unchecked
-----------------------------

* r45 and r46 failed ``crossings`` (above) and were stopped before the 850 MHz sign-off and
  the project steps.
* r49 and r50 failed ``gate-mutants`` on the unmutated design (above).
* The worst setup path's stages and the new worst hold path of ``blm`` were not compared with
  release 1.6's paths.
* No sign-off mutant of the victim-found term was drawn, so the expected survivor was not seen.
