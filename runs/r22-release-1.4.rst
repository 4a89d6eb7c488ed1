Run r22: release 1.4, standard-cell power recovery
===================================================

Release 1.4 is a full layer set. Revision 2 (``first_of_tile``, ``ID`` 0x424C4D02) is part
of the RTL, and entry clock gates cut the standard-cell power at full load from 29.14 mW
(release 1.3) to 20.14 mW, against the goal of at most 24.8 mW.

Run r22 is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a fresh clone of 5976c16, with
an empty build folder and the locked limits beside the clone. The sign-off command ended in
"SIGNOFF PASS blm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults,
record", with the lock compared and ``goals`` judging ``cell_power_mw`` at 20.14 mW.
Every project step passed, so the target ended with ``signoff: 0 of 8 steps
failed`` (70 minutes, with a CI run alongside). The release run r23 (``signoff run signoff/blm.toml --release``) ran on r22's build
from 6059179, which carries r22's figures in ``runs/signoff.csv``: "SIGNOFF PASS blm: 29 passed; not applicable:
frozen, antenna, rebuilt, levels, faults", with the lock and the record (24 of 24 figures
within 2% of r22) passing, in 44 minutes.

The first clean run of release 1.4, r20 on 814abf8, also ended in SIGNOFF PASS, but its
``make signoff`` failed one project step: ``rc-check`` found 2 of the 200 worst setup arrivals
more than 5% late under the global-route estimate, ``tri_data[433]`` (+8.69%) and
``tri_valid`` (+7.70%). ``make rc-trace`` on r20's database put the difference on x1 and x2
cells between the launching register and the port, each driving 8 to 12 fF of wire that the
router laid longer than the global route (one net 90 um on M7 against 60 um), with 10 to
19 ps more delay a stage:

::

  tri_data[433]: estimate +63.3 ps against extraction
    rebuffer2480/Y     INVx1_ASAP7_75t_SL   10.24/11.81 fF   53.6 ps  +6.2
    _072817_/Y         INVx2_ASAP7_75t_SL    8.41/10.80 fF   40.6 ps +10.1
    load_slew6621/Y    BUFx2_ASAP7_75t_R     8.84/12.71 fF   84.5 ps +16.3
  tri_valid: estimate +55.6 ps against extraction
    _071885_/Y         INVx1_ASAP7_75t_R    11.74/14.54 fF   83.8 ps +19.4

The fix sizes every cell between a register and an output port at global route, one size at
a time, until its slew at SS is within ``OUTPUT_PATH_SLEW_PS`` (review P2). At the output
ports' own 80 ps (t15) 75 cells changed and one arrival stayed beyond 5% (``tri_data[274]``,
+5.41%, with 14.7 ps of the 32.1 ps on the clock's leaf wire to the register); at 60 ps (t16)
336 cells changed and the largest was +3.80%; at 50 ps (t17) 1,042 changed and the largest
was +4.98%. 60 ps was kept (5976c16). The release run r21 on r20's build was stopped after
17 minutes, without a verdict, when the fix called for a new release commit.

Runs and trials
---------------

.. list-table::
   :header-rows: 1

   * - Run
     - Design and flow
     - Used for
   * - 1.3
     - release 1.3 rebuilt from 1b9209e: 1.2's flow at four threads (final DEF equal to r16's
       by SHA-256), the metal-only change, sign-off's power check alone
     - 1.3's power table (123.18 mW, as r18)
   * - t12
     - revision 2 folded into the RTL (3005821), flow unchanged
     - the baseline: power table, load rates, idle check
   * - t13
     - t12 with the entry gates (first version of the RTL, register names as in t12)
     - first idle check with the gates
   * - t14
     - entry gates as released, flow unchanged (default tree)
     - the gain of the gates alone
   * - c1 to c12
     - t14's placement, the tree stage alone with other cells and leaf cluster sizes
     - the tree's insertion delay
   * - r20
     - 814abf8: entry gates, 60 sinks a leaf cluster
     - first clean run; ``rc-check`` failed
   * - t15 to t17
     - 814abf8 from r20's tree, output paths sized to 80, 60 and 50 ps of slew
     - the layer RC fix
   * - r22
     - 5976c16: r20 with the output paths sized to 60 ps
     - release 1.4

Power by share
--------------

Sign-off ``power``: the workload's full-load window (2,454.6 to 5,277.0 ns, 2,400 cycles),
TT, extracted. Standard cells are ``power_mw`` less ``macro_power_mw``, the goal's figure.

.. list-table::
   :header-rows: 1

   * - Share (mW)
     - 1.3
     - t12 baseline
     - t14 gates
     - r22, 1.4
   * - total
     - 123.180
     - 122.473
     - 113.988
     - 114.182
   * - clock
     - 8.656
     - 8.019
     - 5.663
     - 5.804
   * - sequential
     - 16.485
     - 16.432
     - 10.195
     - 10.215
   * - combinational
     - 4.002
     - 3.997
     - 4.091
     - 4.126
   * - internal
     - 75.612
     - 74.997
     - 68.059
     - 68.202
   * - switching
     - 9.485
     - 9.392
     - 7.843
     - 7.890
   * - leakage
     - 2.083
     - 2.085
     - 2.086
     - 2.090
   * - macro (SRAMs, estimate)
     - 94.037
     - 94.025
     - 94.038
     - 94.038
   * - **standard cells**
     - **29.143**
     - **28.448**
     - **19.950**
     - **20.144**

Power by cell class and by unit
-------------------------------

``make power-table`` sums ``power/instances.tsv``. Tree buffers are counted under the unit of
most registers that their leaf drives, or under the clock trunk; logic and repair cells carry
no unit in the flat netlist and stand at the top level.

.. list-table::
   :header-rows: 1

   * - Cell class (mW)
     - 1.3
     - t12
     - t14
     - r22
   * - tree buffers
     - 8.615
     - 7.976
     - 5.590
     - 5.730
   * - clock gates
     - 0.041
     - 0.042
     - 0.073
     - 0.074
   * - registers, clock pins and internal
     - 15.715
     - 15.679
     - 9.444
     - 9.455
   * - registers, switching
     - 0.571
     - 0.554
     - 0.552
     - 0.560
   * - repair buffers
     - 1.339
     - 1.339
     - 1.406
     - 1.402
   * - hold buffers
     - 0.041
     - 0.037
     - 0.094
     - 0.103
   * - logic
     - 2.621
     - 2.620
     - 2.590
     - 2.619
   * - spares
     - 0.200
     - 0.200
     - 0.200
     - 0.200

.. list-table::
   :header-rows: 1

   * - Unit (mW)
     - 1.3
     - t12
     - t14
     - r22
   * - stream decoders and buffers (``g_level``)
     - 10.320
     - 9.886
     - 4.591
     - 4.594
   * - primitive assembly
     - 4.535
     - 4.395
     - 2.601
     - 2.615
   * - top level (logic, repair and hold buffers, spares)
     - 4.428
     - 4.441
     - 4.563
     - 4.593
   * - clock trunk
     - 2.123
     - 2.054
     - 1.750
     - 1.875
   * - lookahead queue
     - 1.672
     - 1.651
     - 1.677
     - 1.624
   * - merge tree
     - 1.428
     - 1.371
     - 1.367
     - 1.450
   * - core control
     - 1.277
     - 1.334
     - 0.475
     - 0.487
   * - bank crossbar
     - 1.077
     - 1.079
     - 1.170
     - 1.134
   * - tag array
     - 0.796
     - 0.743
     - 0.756
     - 0.758
   * - job intake
     - 0.755
     - 0.762
     - 0.253
     - 0.257
   * - fetch
     - 0.500
     - 0.496
     - 0.499
     - 0.515
   * - ring node, group gates, resets
     - 0.229
     - 0.235
     - 0.246
     - 0.239

Register groups and their load rates
------------------------------------

The load rate is the share of the window's rising edges at which any bit of the group
changes, from a trace of the RTL's workload run (``make load-rates`` on t12; the gates do
not change when a register loads). Power is the group's registers alone, without their tree.

.. list-table::
   :header-rows: 1

   * - Register group
     - Flops
     - Load rate
     - t12 (mW)
     - r22 (mW)
     - Gated in 1.4
   * - landing-buffer beats (32 of 130 bits)
     - 4,096 data
     - 1.5 to 1.7%
     - 4.064
     - 0.159
     - yes, per beat
   * - output store entries (4 of 447)
     - 1,788
     - 0%
     - 1.838
     - 0.462
     - yes, per entry
   * - stream-buffer head slots
     - 1,536
     - 12.5%
     - 1.575
     - 1.576
     - no: the shift follows the merge tree's pop in the same cycle
   * - lookahead queue entries
     - 896
     - 100% (the queue shifts)
     - 1.290
     - 1.280
     - no
   * - assembly head and bus
     - 895
     - 100%
     - 1.516
     - 1.547
     - no
   * - bank crossbar positions
     - 384
     - 99.8%
     - 0.648
     - 0.647
     - no
   * - merge slots, leaves and middle
     - 804
     - 12.5 to 50%
     - 0.864
     - 0.858
     - no: as the head slots
   * - configuration copy
     - 286
     - 0%
     - 0.296
     - 0.000
     - yes
   * - status holding register
     - 271
     - 3.0%
     - 0.279
     - 0.138
     - yes, while the request is low
   * - tag handles
     - 256
     - 0%
     - 0.263
     - 0.263
     - no (P5)
   * - job skid entries
     - 254
     - 0%
     - 0.263
     - 0.132
     - yes, per entry
   * - counters' upper halves
     - 128
     - 0%
     - 0.133
     - 0.000
     - yes
   * - fill data register
     - 128
     - 0%
     - 0.132
     - 0.132
     - no (not traced further)
   * - start block, tile FIFO
     - 224
     - 0%
     - 0.232
     - 0.000
     - yes

What each change gained
-----------------------

1. Entry clock gates (plan item 1, review P1, P4, P5). The landing buffers and the store
   took 5.90 mW of the baseline's 28.45 mW in registers alone, and load on at most 1.7% of
   the full-load cycles; the other gated groups took 1.20 mW. The gates' enables are
   computed a cycle ahead and forced open in reset, while a copy is pending and while a
   tile is admitted. From t12 to t14 the standard cells fell by 8.50 mW (-29.9%):
   registers -6.24 mW, tree buffers -2.39 mW, hold buffers +0.06 mW, clock gates +0.03 mW.
   Idle power fell from 3.45 to 2.00 mW (t12, t13), because the core control's and the
   intake's gated registers sit on the free clock.
2. Tree (plan item 2, review P3). With the gates, the tree came out 7 or 9 levels deep
   from one build to the next, and its mean insertion at SS moved from 277.5 to 332.9 ps
   over twelve trials on t14's placement (c1 to c12: buffer lists BUFx12/BUFx12f,
   BUFx8/BUFx12f and BUFx6f/BUFx8/BUFx12f, roots BUFx16f and BUFx12f, leaf clusters of up
   to 40, 48, 52, 56, 60 and 64 sinks). The default tree finished at 274.5 ps (SS) and
   173.1 ps (FF) on t13, and at 308.6 and 193.1 ps on t14 (315.3 ps at SS after its tree
   stage). 60 sinks a leaf with the same cells (c10) gave 288.5 and 177.6 ps after the tree
   stage and 284.0 and 175.5 ps on r22's finished block (flow report); sign-off's mean
   clock arrival is 286.8 ps (SS) and 177.9 ps (FF), within 2.0 ps of the published 285.1
   and 175.9 ps. It costs +0.14 mW in tree buffers against t14, +0.12 mW of it in the
   clock trunk (775 tree buffers against 673, 9 levels), so the tree change gained no
   power: it holds the insertion delay. A buffer between the port and the root, tried as a
   fine trim, moved the mean by 21 to 30 ps at SS and was dropped. A tree with fewer and
   smaller stages was not found among the twelve trials within the insertion window.
3. Recovery after routing (plan item 3, review P2): not made. The goal was met with 4.7 mW
   to spare after item 1, and each weakened cell on a long net is a risk to the layer RC
   arrivals, as r20 showed on cells that repair had left weak. The opposite step was
   taken instead: 336 cells on output paths sized up to 60 ps of slew, for +0.02 mW (r20
   against r22).

Release 1.4 against release 1.3
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3 (r18)
     - 1.4 (r22)
     - Change
   * - setup func SS / TT / FF (ps)
     - +141.5 / +287.5 / +364.6
     - +170.7 / +308.1 / +378.8
     - +20.6%, +7.2%, +3.9%
   * - setup shift SS / TT / FF (ns)
     - +5.107 / +5.718 / +6.057
     - +5.771 / +6.165 / +6.384
     - +13.0%, +7.8%, +5.4%
   * - hold SS / TT / FF, both modes (ps)
     - +36.7 / +22.9 / +13.5
     - +39.2 / +24.3 / +12.9
     - +6.8%, +6.1%, -4.4%
   * - clk_core mean insertion SS / FF, flow report (ps)
     - 281.8 / 174.7
     - 284.0 / 175.5
     - +2.2, +0.8 ps
   * - clk_core skew SS / FF, flow report (ps)
     - 39.9 / 33.0
     - 55.0 / 38.0
     - +38%, +15%
   * - standard-cell power, full load (mW)
     - 29.14
     - 20.14
     - -30.9%
   * - idle power (project check)
     - 10.90% (3.26 of 29.86 mW)
     - 10.37% (2.13 of 20.51 mW)
     - -0.53 points; idle -35%, full load -31%
   * - static IR drop
     - 1.81%
     - 1.81%
     - 0
   * - hold buffers
     - 3,799 cells, 2.37% of the cell area
     - 7,125 cells, 4.24%
     - +1.87 points
   * - SLVT share
     - 0.90%
     - 1.11%
     - +0.21 points
   * - synthesized cells
     - 59,119 (from the patched RTL; 59,733 laid out)
     - 59,455
     - -0.5% against the laid-out netlist
   * - placed cells, cell area
     - 71,539, 10,743.3 um\ :sup:`2`
     - 74,867, 11,020.3 um\ :sup:`2`
     - +4.7%, +2.6%
   * - wire length (um)
     - 557,968
     - 568,865
     - +1.95%
   * - layer RC, worst layer / largest of the 200 worst arrivals
     - 3.6% / +3.98% (on 1.2's database)
     - 4.4% / +3.80%
     - +0.8 points / -0.18 points

1.3's insertion figures are those of r16's layout, which 1.3 keeps, rebuilt byte for byte at
four threads for this record; its skew and hold buffers likewise. Causes of the changes
beyond 2%:

* Setup. 1.3's worst func path at SS and FF was ``axi_rvalid`` to ``u_fetch.r_data[75]``
  (+141.5 ps at SS). In 1.4 the worst func path at SS is a new one, ``tri_ready`` to the
  enable register of the first store gate (``u_assembly.g_store[0].u_gate.enabled``,
  +170.7 ps, after the port's 420 ps budget), and at FF ``axi_rvalid`` to
  ``u_fetch.r_data[105]`` (+378.8 ps) (``make report-paths``). The AXI path gained slack
  with the new placement of the folded design and the new tree; this was not traced stage
  by stage.
* Shift setup. The worst shift endpoint is ``u_ring.ring_out_data[10]`` from ``rst_ring_n``
  (+5.771 ns at SS) against ``ring_out_data[0]`` in 1.3; the shift period is 10 ns, and the
  change was not traced further.
* Hold. The worst hold path at FF is a scan path between two landing-buffer beats
  (``g_level[5]``, +12.9 ps, 1.3: +13.5 ps); the gains at SS and TT were not traced. The
  hold buffers grew from 3,799 to 7,125 cells: each gated branch ends on its own subtree,
  the spread of insertion at SS grew from 40 to 55 ps, and every scan path into a gated
  entry needs hold at FF. Their power is 0.10 mW.
* Skew. The 50 entry gates sit at the root of branches of 14 to 447 registers, which the
  tree balances against the free branches only coarsely, as it does the group gates.
* Power. Entry gates (item 1 above).
* Cells and area. 50 gates with their enable registers, 134 more tree buffers (775 against
  641), and 3,326 more hold buffers.

The project's steps
-------------------

On r22's layout: scan shift through all 32 chains (447 to 483 flops each); SLVT 1.11%; hold
buffers 4.24%; idle power 10.37% of full load (2.13 of 20.51 mW); merge latency 5 cycles, and
the copy with three added stages failing at 8; the spare check 6 of 6 items, largest reach
19.3 um; the floorplan check on the placed block and on the finished DEF (placed utilization
54.5% and 56.0%, 955 pins at their places, scan ends within 20 um a piece, longest 19.1 um);
check-abstract (views against flat timing, both negative runs failing, and the LEF equal to
release 1.3's: 957 pin blocks and 45 other lines, a copy with one pin moved failing); the
layer RC fit; and the layer RC check:

::

  M2   R +0.4%  C -2.2%      M5   R +0.2%  C -4.2%
  M3   R -0.3%  C -2.2%      M6   R +0.4%  C -3.3%
  M4   R +0.5%  C -1.7%      M7   R +1.8%  C +4.4%
  endpoints 200, mean difference +0.46 %, largest +3.80 %, over 5 %: 0
     +3.80 %      632.7 ->     656.7  tri_data[158]
     +3.37 %      653.1 ->     675.1  tri_data[433]

The power tables above are in ``runs/r22-power.tsv`` as ``make power-table`` wrote them.
What was not checked: shift-mode power, the tag array's and the fill register's gating (not
made), and a path-by-path trace of the slack changes against 1.3.

