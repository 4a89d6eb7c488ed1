Runs t23 to t25 and r33 to r38: release 1.6, the 32-tag derivative
=================================================================

Release 1.6 adds ``blm_t32``, the bin list merger with 32 vertex-cache tags, on an outline of
its own, closed at 1.000 ns and judged at 1,000 and 850 MHz. The released 16-tag block is
unchanged. This record gives the derivative's first synthesis and outline, its first full pass
(t23), the two trials that closed it (t24, t25), the clean runs of both designs on the release
commit (r33 for ``blm_t32``, r34 for ``blm``) and the release runs of the four configurations
(r35 to r38). ``DESIGN=blm_t32`` selects the derivative in every make target.

First synthesis and outline
---------------------------

Synthesis with the release's settings (high effort, 1.000 ns, 4 threads) and
``BLM_VCACHE_TAGS=32``, on the commits of e364ee5:

::

  Note: [FLOW-040] 60553 cells, 15827 of them registers, area 22071.0; the clock of 1000 ps is met with 3 ps to spare, by an estimate of the layout (wires, clock tree, buffers at the ports)
  Note: [FLOW-046] the latest path runs from u_tags.pin[121]$_DFFE_PP_/QN to u_tags.first[31]$_DFFE_PP_/D
  floorplan.py: 60553 cells (15827 flops, 15807 to scan), 10014 um2 of cells and 13483 um2 of macros
  floorplan.py: core 237.600 x 190.080 um (two_rows), start utilization 52.0%, 40 + 40 bumps

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Registers
     - Cells after the scan swap
     - Core
     - Die
   * - ``blm`` (release 1.5)
     - 58,314
     - 15,404
     - 9,683 um\ :sup:`2`
     - 235.008 x 187.920 um, 87 rows
     - 46,008 um\ :sup:`2`
   * - ``blm_t32``
     - 60,553
     - 15,827
     - 10,014 um\ :sup:`2`
     - 237.600 x 190.080 um, 88 rows
     - 47,029 um\ :sup:`2`

The plan expected about 61,200 cells and 10,050 um\ :sup:`2`; the derivative has 2,239 cells,
423 registers and 331 um\ :sup:`2` more than the released netlist. The outline is frozen from
this netlist in ``flow/outline_t32.json`` (52.03% starting utilization, 1.25:1), well inside the
locked die ceiling of 47,420 um\ :sup:`2`. Its equivalence with the 32-tag RTL is proved
(``equiv-synth``), and ``make check-tags`` counts 512 handle flip-flops. Without the define the
netlist is byte-equal to release 1.5's.

``flow/derive_pins.py`` wrote ``flow/pins_t32.csv``: 450 east pins moved out by 2.592 um (72 M4
steps), 66 north pins by 2.160 um (45 M5 steps), 203 west and 236 south pins kept. The
macro places follow from the outline by the same script as before: the bank columns sit 2.59 um
further east and 2.16 um higher in the north row, the stream buffers 1.30 um east.

First full pass (t23)
---------------------

The derivative went to GDS with the released flow unchanged (4 threads for synthesis, 8 for
the layout), and ``signoff run`` judged it at both grades (-j 4 each, side by side). Stage
lines at 1,000 MHz (setup/hold in ps):

.. list-table::
   :header-rows: 1

   * - Stage
     - t23 (first pass)
     - t24 (scan end slack)
     - t25 (hold at global route)
   * - placement (25/-20)
     - -76.0/-5.1 missed
     - +72.3/-5.4 met
     - +72.3/-5.4 met
   * - tree (20/15)
     - -117.2/+15.0 missed
     - +54.7/+15.0 met
     - +54.7/+15.0 met
   * - global route (10/15)
     - -102.1/+15.0 missed
     - +61.9/+14.96 missed
     - +61.9/+15.0 met
   * - routed (0/0)
     - -74.9/+12.1 missed
     - +65.8/+7.0 met
     - +65.8/+6.5 met
   * - finished (0/0)
     - -76.0/+12.1 missed
     - +65.1/+7.0 met
     - +65.2/+6.3 met

t23's sign-off (both grades side by side at -j 4, beside the trials): at 850 MHz "SIGNOFF FAIL
blm_t32 (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt,
levels, faults", where the record check failed only because ``runs/signoff.csv`` had no row for
``blm_t32`` yet (setup +50.7 ps, hold +11.8 ps at FF, standard-cell power 20.43 mW). At 1,000 MHz
the slack check failed as the flow foretold ("44 of 45 items passed"), every check before and
after it passed as far as it got (electrical, parasitics, power, routing, IR drop, corners, grid,
LVS), and the run was then ended by the kernel's out-of-memory killer at about 00:07 UTC, with
CI and the clean runs r33 and r34 beside it, before its verdict.

Path classes
------------

Worst setup slack at SS by class (``make path-classes``), at placement and global route:

.. list-table::
   :header-rows: 1

   * - Class
     - t23 placement
     - t24 placement
     - t25 global route
   * - scan input
     - -76.0 (4 failing)
     - over +150
     - over +150
   * - scan output
     - -37.5 (4 failing)
     - +72.3
     - +63.7
   * - triangle-setup inputs
     - +29.4
     - +79.7
     - +70.6
   * - tag lookup
     - +114.6
     - +97.0
     - +89.8
   * - SRAM read
     - +79.2
     - +101.4
     - +92.8
   * - AXI inputs
     - +94.5
     - +136.6
     - +65.0
   * - other registers
     - +77.7
     - +103.8
     - +131.6

The tag lookup (32 handle compares, the 32-way hit OR, the round-robin victim over 32 entries
and the update that the next lookup sees, in one cycle) is the latest path of synthesis's
estimate, 3 ps to spare, but the layout gives it +97.0 ps at placement and +89.8 ps at global
route, against +100.5 ps at placement at 16 tags (r30). It is neither worst nor failing at any
stage, so its logic and the placement of its registers are unchanged. The only failing classes
were the scan ports.

Scan chain ends (t24)
---------------------

Cause. The path report of t23's worst endpoint:

::

  Startpoint: scan_in[19] (input port clocked by clk_core)
  Endpoint: g_level[4].u_decoder.g_landing[0].data[104]$_DFFE_PP_
       1    1.5   12.4   24.5  350.9 v scan_end_in_19_392/Y (BUFx2_ASAP7_75t_L)
       ...  (29 repeaters)
                             -76.0   slack (VIOLATED)

Each scan pin takes the nearest flip-flop of its clock whose D and QN paths keep
``SCAN_END_SLACK_PS`` (250 ps) with ideal clocks, since that end flop keeps its place from the
first placement. Scan pins 21 to 29 stand on the north edge just west of bank 0, over the
corridor between the stream buffers and the banks. At 32 tags the tag registers fill the top of
that corridor (52 tag flip-flops within 40 um of scan pin 29 after global placement), and the
flops that qualified lay further away: chains 23 to 29 ended 181 to 184 um from their pins
(about 117 um in r30), and the pieces took 781 repeaters (506 in r30). The pins' 64 ends
together lay 7,932 um from their pins (5,470 um in r30).

Fix (0eac1f6). The derivative's end flops need 150 ps. The flops chosen for pins 21 to 29 are
then landing registers of levels 0 and 2 and the crossbar's fill slot register, 78 to 139 um
from their pins, 5,962 um for all 64 ends, with 478 repeaters, and placement is +72.3 ps. Why
these registers kept less than 250 ps at 32 tags was not traced. ``blm`` keeps 250 ps, so its
flow is unchanged.

Hold at global route (t25)
--------------------------

Cause. After the hold repair to its 15 ps margin, the global-route stage sizes the cells of the
output paths and legalizes them, which left one path of t24 at 14.96 ps (stage missed).

Fix (1c40260). When the worst hold of any corner is under the margin after legalization, the
stage repairs hold once more and legalizes again. In t25: "hold 14.99 ps after legalization,
repaired again", stage met. On release 1.5's tree (r30's ``cts.odb``) the step does not run and
the global-route DEF is byte-equal to r30's, so ``blm`` is unchanged.

On t25 every project check that needs no sign-off run passed (``check-floorplan``,
``check-floorplan-final``, ``check-scan``, ``check-vt`` 2.32%, ``check-hold-area`` 3.20%,
``check-idle-power`` 9.51% at 1,000 MHz, ``check-merge-latency``, ``check-spares``,
``check-insertion`` 285.6/173.1 ps), and sign-off at 1,000 MHz passed every check it had reached
(slack 45 of 45, electrical, parasitics, corners, macros, equivalence, LVS, bench, coverage)
before it was stopped to free the cores for r33 and r34.

Clean runs r33 and r34
----------------------

Both are ``make signoff THREADS=8`` on fresh clones of 41e2683, each with an empty build
folder (a link to an empty folder under /var/cache), an empty HOME and the locked limits beside
the clone, side by side from 23:32 UTC (r33 with ``DESIGN=blm_t32 SIGNOFF_ARGS=--record``, to
02:25; r34 to 02:23; CI and two sign-off runs of t23 and t25 ran beside them for the first hour).

::

  r33: SIGNOFF PASS blm_t32_1000: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  r33: SIGNOFF PASS blm_t32: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  r33: signoff: 1 of 14 steps failed                       (rc-check)
  r34: SIGNOFF PASS blm_1000: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  r34: SIGNOFF PASS blm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  r34: signoff: 0 of 14 steps failed

r33 built the same layout as t25 (every stage line equal). r34's sign-off figures are equal to
r30's, and its record check against ``runs/signoff.csv`` (r30's rows) passed at both grades, so
``blm``'s layout did not move.

r33's project steps: ``check-scan`` (32 chains), ``check-vt`` 2.32%, ``check-hold-area``
3.20%, ``check-idle-power`` 9.51% (1,000 MHz) and 9.69% (850 MHz), ``check-merge-latency`` 5
cycles (the copy with added stages fails), ``check-spares`` (reach 18.9 um),
``check-insertion`` 285.6/173.1 ps, ``revision2-mutants`` 44 of 44 and ``gate-mutants`` 13 of
13 on the bench copy, ``check-floorplan`` and ``check-floorplan-final`` 17 of 17,
``check-abstract`` (LEF equal to its base, both negative runs failing), ``report-paths``,
``rc-fit`` and both power tables passed. ``rc-check`` failed:

::

  M3         136552    0.03244    0.03227   +0.5%   0.15712   0.16129   -2.6%  ok
  endpoints 200, mean difference +0.32 %, largest +7.45 %, over 5 %: 1
     +7.45 %      647.3 ->     695.5  tri_data[429]
  MISS: 1 arrivals differ from extraction by more than 5 %

``make rc-trace RC_TRACE_ENDPOINTS="tri_data[429]"`` on r33's block: the head register
``u_assembly.head[429]`` (SDFHx1) drives its output net through 51 um of detailed route, 39 um
of it on M7 where the global route had 12 um, at 16.8 fF against 12.4 fF estimated, and its QN
arc reads +29.5 ps; the path's other cells add 12 ps. The global-route stage sizes every
combinational cell on an output path to a 60 ps slew but skips registers, so this x1 flip-flop
kept its size. The item stands in ``tb/pending`` under the derivative's name. Every layer of
the table is within 2.6% on this block.

Fix after the release (024c7f0, trial t26). In the derivative, a register whose output net
reaches more than 20 um toward an output port gets a BUFx4 beside it, which takes every load but
scan inputs (``OUTPUT_PATH_REGISTER_REACH_UM``, unset for ``blm``). t26 ran the global-route
stage and what follows on r33's tree: 49 registers buffered, "hold 7.41 ps after
legalization, repaired again", stages met (routed +62.8/+6.7, finished +61.7/+6.2 ps), trunk
SL/R/L at 285.6/173.0 ps, and ``rc-check`` passed:

::

  endpoints 200, mean difference +0.37 %, largest +3.71 %, over 5 %: 0
  layer RC check passed

``check-floorplan-final`` and ``check-scan`` passed on t26, and ``blm``'s global-route DEF on
r30's tree stayed byte-equal to r30's. No sign-off run judged t26. Release 1.6 (41e2683) does
not carry the fix, so its ``blm_t32`` keeps the failed step until a clean run of the
derivative (and of ``blm``) is made on a commit that does.

Figures
-------

Sign-off of r33 (``blm_t32``) and r34 (``blm``, equal to release 1.5's r30):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``blm_t32`` 1,000 MHz
     - ``blm_t32`` 850 MHz
     - ``blm`` 1,000 MHz
     - ``blm`` 850 MHz
   * - Setup SS/TT/FF, functional (ps)
     - +80.2/+190.7/+243.4
     - +238.2/+366.7/+419.4
     - +73.6/+185.5/+244.5
     - +249.6/+361.5/+420.5
   * - Hold SS/TT/FF, both modes (ps)
     - +17.0/+8.2/+5.7
     - the same
     - +39.3/+22.6/+8.8
     - the same
   * - Shift setup SS/TT/FF (ns)
     - +5.904/+6.258/+6.449
     - the same
     - +5.507/+5.986/+6.249
     - the same
   * - Standard-cell power (mW)
     - 23.77
     - 20.25
     - 23.03
     - 19.62
   * - Idle share
     - 9.51%
     - 9.69%
     - 9.93%
     - 10.11%
   * - Static IR drop, worse rail
     - 1.99%
     - 1.70%
     - 2.12%
     - 1.81%

Further ``blm_t32`` figures (r33): worst hold at SS and FF ``job_data[9]`` to
``u_intake.g_skid[1].held[9]``; worst setup at SS ``tri_ready`` to ``u_assembly.head[246]``;
skew 46.3 ps (sign-off), port skew 28.8 ps, clock slew 41.2 ps; mean insertion of
``clk_core`` 285.6/173.1 ps over all 15,114 registers (flow) and 288.6/175.4 ps at the port
registers (sign-off), trunk SL/R/L; the tree builder created 594 + 25 buffers (r30: 597 + 32);
hold buffers 3.20% of the cell area; SLVT 2.32%; 60,537 cells synthesized (sign-off's count),
75,264 placed, 11,244 um\ :sup:`2` of cells; wire 577,381 um; die 47,029 um\ :sup:`2`, 55.3%
placed utilization; DRC 0 in the judged windows; coverage 100%; sign-off mutants 29 of 30 and
19 of 20.

Against release 1.5
-------------------

Changes beyond 2% of ``blm_t32`` at 1,000 MHz against ``blm`` (r30), with their causes:

* Setup at SS +80.2 against +73.6 ps: a different netlist and placement; the worst path moved
  from ``axi_rvalid`` to ``u_fetch.r_data`` to ``tri_ready`` to the head register.
* Hold +17.0/+8.2/+5.7 against +39.3/+22.6/+8.8 ps: the worst hold is now a tile-job input
  (``job_data[9]``) instead of a scan input of the configuration copy; not traced further.
* Shift setup +7.2%: the longest shift path moved, not traced.
* Standard-cell power +3.2% (23.77 against 23.03 mW): 423 more registers (the second 16 tag
  entries), sequential 12.59 against 12.08 mW, clock 6.30 against 6.15 mW, close to the
  plan's 0.5 mW.
* IR drop 1.99 against 2.12%: 40 bumps a rail on the larger die against 36.
* Idle share 9.51 against 9.93%: the full-load power grew more than the idle power.
* Hold buffers 3.20 against 3.38%, SLVT 2.32 against 1.96%, skew 46.3 against 49.0 ps: a new
  netlist and tree; not traced.
* Cells +3.4% placed (75,264 against 72,759), cell area +3.0%, wire +2.6%, die +2.2%: the
  larger tag array and outline.
* Layer RC: every layer within 2.6% (r30: 4.7%), but one arrival over the limit (above).

Release runs r35 to r38
-----------------------

``signoff run CONFIG --release``, each in a folder of its own, with an empty HOME. r35
(``blm_t32_1000``) and r36 (``blm_t32``) ran on r33's build in a clone at 545e40f, whose
``runs/signoff.csv`` holds r33's rows; r37 (``blm_1000``) and r38 (``blm``) on r34's build at
41e2683, whose rows are r30's.

::

  r35: SIGNOFF PASS blm_t32_1000: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (02:12 to 03:38, -j 4)
  r36: SIGNOFF PASS blm_t32: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults        (03:25 to 04:38, -j 4)
  r37: SIGNOFF PASS blm_1000: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults       (02:28 to 04:18, -j 3)
  r38: SIGNOFF PASS blm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults            (03:38 to 04:52, -j 4)

The record check passed with 24 of 24 figures in each run. The first attempts of r36 and r38 ran
with all four release runs side by side and ran out of memory: the kernel ended r38's sign-off
process at 02:39 and one routing rule check of r36 ("openroad exited with -9"), so both were
stopped and run again, two or three at a time.

What failed or went unchecked
-----------------------------

* ``rc-check`` of ``blm_t32`` in r33 (above); listed in ``tb/pending``; the fix of 024c7f0
  passed it on trial t26, which no sign-off run judged.
* t23's sign-off at 1,000 MHz ended without its verdict (out of memory), after its slack check
  had failed as expected.
* t25's sign-off at 1,000 MHz was stopped after the checks named above.
* The cause of the lower end-flop slack near scan pins 21 to 29, of the lower hold margins and
  of the shift setup change were not traced.
* No sign-off mutant of the victim-found term was drawn, so the expected survivor was not seen.
* CI's time on free cores was not measured; the measured 1,586 s ran beside r33 and r34.
