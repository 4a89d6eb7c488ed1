r12: spare cells, clean run to SIGNOFF PASS, layer RC arrivals missed
=====================================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran on a fresh clone of commit 0560a2b (RTL
frozen at ceb838a, the spare-cell fabric added to the flow), with an empty build folder and
the locked limits beside the clone. Sign-off ended in SIGNOFF PASS, 28 passed, with the lock
compared. Of the project's seven steps after it, six passed and ``rc-check`` failed on the
arrivals. The first build with spares (run sp1, the same flow before the report and check
changes) gave the same stage lines and layout.

Sign-off
--------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  structure    7 of 7 items passed, 32 s
    PASS  equiv        6 of 6 items passed, 121 s
    PASS  rtl          6 of 6 items passed, 369 s
    PASS  slack        45 of 45 items passed, 417 s
    PASS  gatesim      24 of 24 items passed, 799 s
    PASS  clocks       16 of 16 items passed, 961 s
    PASS  drc          3 of 3 items passed, 973 s
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS blm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The structure, equivalence and RTL checks needed no entry for the 1,440 spare cells: their
outputs have no net, and the flip-flops' constant inputs leave them out of the compared
registers.

Spare cells
-----------

::

    spares: 96 groups, 71 to cover the rows and 25 after the logic; largest site distance 19.3 um
    spares: 1440 cells, 192 flip-flops on clk_core
    PASS spare_groups: 96 groups of 15 cells (1440 spares)
    PASS spare_fixed: all 1440 spares fixed
    PASS spare_flops: 192 flip-flops on the ungated clk_core tree, D, SI and SE tied low, on no chain
    PASS spare_reach: largest distance from a site to a group 19.3 um, at (38.8, 53.3), limit 20.0 um
    check-spares: a group removed fails as required
    check-spares: an untied input fails as required

The groups take 175.0 um\ :sup:`2`, 1.63% of the 10,718.9 um\ :sup:`2` of standard cells.

Release 1.1 against release 1.0
-------------------------------

Release 1.0's figures are those of run r08. The corners that r08's record does not list
come from run v10, a rebuild of 1.0's commit (4c293a2) whose stage lines and sign-off
figures equal r08's. Slack is the worst of both modes unless a mode is named.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
     - Change
   * - Setup, func, SS / TT / FF (ps)
     - +197.5 / +330.1 / +399.1
     - +238.8 / +353.9 / +413.9
     - +21% / +7% / +4%
   * - Setup, shift, SS (ns)
     - +5.33
     - +5.32
     - -0.1%
   * - Hold, SS / TT / FF (ps)
     - +30.8 / +17.5 / +8.3
     - +32.8 / +22.9 / +12.7
     - +6% / +31% / +53%
   * - Placed cells
     - 69,561
     - 71,157
     - +2.3%
   * - Standard-cell area (um2)
     - 10,530.9
     - 10,718.9
     - +1.8%
   * - Utilization (sign-off)
     - 54.9%
     - 55.4%
     - +0.4 points
   * - Power, workload at TT (mW)
     - 122.3
     - 122.9
     - +0.4%
   * - Static IR drop
     - 1.81%
     - 1.81%
     - 0
   * - Wire length (um)
     - 550,806
     - 555,355
     - +0.8%
   * - Hold buffers (share of cell area)
     - 2.39%
     - 2.45%
     - +2.5%
   * - Clock skew (ps)
     - 29.3
     - 35.3
     - +20%
   * - SLVT share
     - 0.66%
     - 1.52%
     - +0.86 points
   * - Idle power (share of full load)
     - 9.33% (2.71 of 29.03 mW)
     - 11.18% (3.31 of 29.57 mW)
     - +1.85 points

Causes of the changes beyond 2%:

* Setup at SS, TT and FF. The worst path is the same port path at every corner
  (``axi_rvalid`` to ``u_fetch.r_data[*]``). Its data path is 43 ps shorter in 1.1: the
  finishing pass of the tree stage's setup repair, which found no violation, was kept on
  1.1's placement (row ``30f`` of its table) and taken back on 1.0's (``30fx``). It moved ``_062771_`` from AND2x4 RVT to AND2x6
  SLVT and ``_062772_`` from INVx6 RVT to INVx8 SLVT and took out one level of the enable's
  buffer tree. The launch reference and the capture clock both moved by 14 ps and cancel.
* SLVT share. The same repair pass swapped the threshold of 1,486 cells (1,053 SLVT cells at
  the tree stage, against 408 in 1.0).
* Hold at TT and FF. The worst hold endpoint moved. In 1.0 it was ``scan_in[24]`` to
  ``u_assembly.store[1150]/SI`` (+8.3 ps at FF), a path that lost 6.7 ps from the global
  routes' 15 ps margin to sign-off. In 1.1 it is ``u_crossbar.position[196]`` to
  ``u_assembly.store[1743]/SI`` (+12.7 ps), which lost 2.3 ps.
* Placed cells. 1,440 spare cells, 179 more hold buffers at the tree stage (2,445 against
  2,266) and 8 more clock buffers.
* Hold buffers. The hold repair at the tree stage inserted 179 more buffers (2,445 against
  2,266), on a tree whose insertion at SS is 11.5 ps later on average. The extra fixes were
  not traced path by path.
* Clock skew. The tree now reaches 192 spare flip-flops in 96 places, some in the empty
  corners far from other registers (insertion at SS 262.3 to 297.4 ps against 255.7 to
  286.1).
* Idle power. The spare flip-flops sit on the ungated root and are clocked while the block
  is idle: register power in the idle window rose from 1.59 to 1.80 mW and clock power from
  1.08 to 1.46 mW. The limit is 15%.

Worst paths
-----------

From the sign-off report's slack items (``make report-paths``), setup and output setup, hold
and output hold taken together:

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - Slack (ps)
     - From
     - To
   * - func SS setup
     - +238.8
     - ``axi_rvalid``
     - ``u_fetch.r_data[43]/D``
   * - func SS hold
     - +32.8
     - ``scan_in[31]``
     - ``u_ring.config_holding[206]/SI``
   * - func FF setup
     - +413.9
     - ``axi_rvalid``
     - ``u_fetch.r_data[81]/D``
   * - func FF hold
     - +12.7
     - ``u_crossbar.position[196]/QN``
     - ``u_assembly.store[1743]/SI``
   * - shift SS setup
     - +5,323.3
     - ``rst_ring_n``
     - ``u_ring.ring_out_data[30]/D``
   * - shift SS hold
     - +38.4
     - ``ring_in_data[1]``
     - ``u_ring.level_base[161]/D``
   * - shift FF setup
     - +6,164.4
     - ``rst_ring_n``
     - ``u_ring.ring_out_data[30]/D``
   * - shift FF hold
     - +12.7
     - ``u_crossbar.position[196]/QN``
     - ``u_assembly.store[1743]/SI``

The worst register-to-register paths of ``clk_core``, flip-flops at both ends, timed again
on the run's parasitics with the block's constraints (own query, which reads the sign-off
report's func SS port path 0.6 ps more optimistically):

.. list-table::
   :header-rows: 1

   * - Corner, check
     - Slack (ps)
     - From
     - To
   * - SS setup
     - +250.8
     - ``u_merge.u_root.slot[0][32]/QN``
     - ``u_tags.state[28]/D``
   * - SS hold
     - +40.6
     - ``u_reset_core.stage1_n/QN``
     - ``u_reset_core.stage2_n/D``
   * - FF setup
     - +643.1
     - ``g_level[1].u_buffer.head_slot[0][40]/QN``
     - ``g_level[0].u_buffer.head_slot[1][39]/D``
   * - FF hold
     - +12.7
     - ``u_crossbar.position[196]/QN``
     - ``u_assembly.store[1743]/SI``

Stages
------

Setup at SS and hold at FF in ps, from the stage logs (FLW-0960); every stage met its
margins, and the repair stage on the routed block was not needed.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup / margin
     - Hold / margin
   * - placement
     - 105.1 / 25
     - -6.3 / -20
   * - tree
     - 131.4 / 20
     - 15.0 / 15
   * - global route
     - 229.1 / 10
     - 15.0 / 15
   * - routed
     - 231.5 / 0
     - 13.5 / 0
   * - repair on the routed block
     - 237.9 / 0
     - 13.5 / 0
   * - finished
     - 237.9 / 0
     - 13.5 / 0

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-scan``
     - 32 chains shift their pattern; 192 spare flip-flops counted apart
   * - ``check-vt``
     - SLVT 1.52% of the standard cells (at most 25%)
   * - ``check-hold-area``
     - 2.45% of the standard-cell area (at most 10%)
   * - ``check-idle-power``
     - 11.18% of full load (at most 15%)
   * - ``check-merge-latency``
     - 5 cycles; the copy with three added stages fails at 8
   * - ``check-spares``
     - 6 of 6 items; both faulty copies fail
   * - ``check-floorplan``
     - 16 of 16 items
   * - ``check-abstract``
     - passes; both negative runs fail
   * - ``rc-check``
     - every layer within 2.5%; 4 of 200 arrivals beyond 5% (mean +2.01%, largest +7.67% at
       ``scan_out[29]``): missed

Layer RC arrivals
-----------------

::

    endpoints 200, mean difference +2.01 %, largest +7.67 %, over 5 %: 4
       +7.67 %      679.1 ->     731.2  scan_out[29]
       +7.00 %      606.0 ->     648.5  tri_data[146]
       +6.98 %      634.7 ->     679.0  scan_out[28]
       +5.05 %      551.9 ->     579.8  tri_data[203]

On ``scan_out[29]`` the estimate is 52.1 ps later than extraction: 11.6 ps in the clock
(9.4 ps of it on one trunk net of ``g_gate[10]``) and 40.5 ps in the data path. Most of the
data share (17.7 ps) is net ``_027299_``, 84 um from an INVx1 in the east strip, where the
chain ends, towards the ``scan_out`` pins west of the bank field. The global route lays it
42.8 um on M3, 23.4 um on M4 and 18.2 um on M6; the detailed router lays 39.8 um on M5 and
39.3 um on M6, over the banks, so the estimate's resistance is about 60% high. In release
1.0 the same class of path was the worst too (``scan_out[28]``, +4.44%).

Three attempts were built from this run's database (from the tree or the global-route
stage, with four or six threads) and checked
with ``rc-check``:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - t5
     - global-route capacity on M3 and M4 reduced by half, so that long nets go higher
     - 4 beyond 5%, largest +7.31% (``scan_out[28]``); finished at +252.7 / +14.1 ps
   * - t6
     - repair of wires over 60 um at the tree stage and at global route
     - 4 beyond 5%, largest +9.14%; M2, M3, M5, M6 and M7 beyond 5% per layer
   * - t7
     - both
     - 7 beyond 5%, largest +6.38%; five layers beyond 5%; global-route hold 14.5 ps,
       below its margin

The check's own global route gives the same arrivals with the flow's layer adjustment of
0.25 as without it (trial t8, on this run's layout). None was adopted. The miss stands in
``signoff/pending`` with these figures. A fix at the cause would put the ``scan_in`` and
``scan_out`` pins of the chains in the east strip onto the strip's own stretch of the north
edge, which the pin script leaves unused; it was not tried.

What was not run
----------------

The views' figures were not compared with release 1.0's beyond the largest differences of
``check-abstract``. Shift-mode power was not measured.
