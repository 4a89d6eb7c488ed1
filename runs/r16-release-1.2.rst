r16: release 1.2, layer RC arrivals closed at their causes
==========================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran on a fresh clone of commit 81bf74e, the
release commit of 1.2, with an empty build folder and the locked limits beside the clone.
The RTL is frozen at ceb838a and the targets, limits and spare-cell fabric are those of
release 1.1. The sign-off command ended in SIGNOFF PASS, 28 checks passed with the lock
compared, and every one of the project's eight steps passed, ``rc-check`` included::

    SIGNOFF PASS blm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    endpoints 200, mean difference +0.55 %, largest +3.98 %, over 5 %: 0
    layer RC check passed
    signoff: 0 of 8 steps failed

The run took 29 minutes. An earlier clean run of commit d82c520 was stopped at the
gate-level simulation, whose netlist reader refused the written netlist: the scan-end
repeaters drove nets of their own names. Commit 81bf74e renames the nets and changes
nothing else; trial t10 gave the same stage lines before and after the rename.

Causes of release 1.1's miss
----------------------------

Release 1.1 (run r14) had four of the 200 worst setup arrivals more than 5% late in the
global-route estimate. ``make rc-trace`` sets each path under extraction beside the same path
under the estimate, stage by stage, with each net's length by layer in the global route
(GR) and the detailed route (DR). The delay of a stage includes the wire from the net
before it.

::

    tri_data[146]: estimate +42.4 ps against extraction
      pin                                   cell          load fF      diff  GR um              DR um
      clkbuf_0__016897_/Y                   BUFx16f_L     55.34/59.46  -1.7  4 72 5 116 6 31 7 25  3 1 4 2 5 3 6 95 7 125
      clkbuf_3_3_0__016897_/Y               BUFx12_L      12.19/13.36 +10.4  4 12 5 14 6 19 7 2    4 1 5 11 6 26
      u_assembly.head[146]$_DFFE_PP_/QN     SDFHx1_R       4.55/5.26   +5.7  2 5 3 5 6 19         3 2 4 2 5 1 6 20
      _072456_/Y                            INVx1_R        4.92/6.99  +16.8  2 5 3 1 4 1 6 25     2 1 3 1 4 2 6 24
      rebuffer5300/Y                        INVx1_R        0.69/0.72   +4.1  2 1                  2 1
      rebuffer5301/Y                        INVx1_R       10.75/10.83  +2.4  3 1 5 1 6 4          3 1 4 4
    tri_data[203]: estimate +27.9 ps against extraction
      clkbuf_3_2_0__016897_/Y               BUFx12_L      14.24/14.52  +8.5  4 14 5 19 6 18 7 7   4 6 5 7 6 23 7 16
      u_assembly.head[203]$_DFFE_PP_/QN     SDFHx1_R       6.31/7.60   +8.5  2 21 3 3 4 2 5 3 6 9 2 1 3 5 4 30
      _074628_/Y                            INVx1_R       10.25/10.45  +8.3  2 3 3 1              2 2
    scan_out[29]: estimate +52.1 ps against extraction
      clkbuf_3_5_0__016897_/Y               BUFx12_L      14.38/14.69  +9.4  4 13 5 24 6 28       5 4 6 37 7 18
      u_assembly.store[1340]$_DFFE_PP_/QN   SDFHx1_R       3.06/4.15   +7.8  2 1 3 24             2 1 3 23
      _071322_/Y                            INVx1_R        9.95/11.88 +17.7  3 43 4 23 6 18       3 1 4 1 5 40 6 39
      rebuffer5265/Y                        INVx2_R        8.02/8.18   +8.4  3 5 4 7 6 40         3 1 4 4 5 1 6 42

Three causes show, each with its own fix:

* Clock (F3 in the review table). All three paths run below clock gate ``g_gate[10]``,
  whose subtree root net ``clknet_0__016897_`` (226 um) the global route laid on M4 and M5
  and the router on M6 and M7. Only the nine nets with the tree's spacing rule were held to
  M6-M7. Of the length of the 129 upper clock nets (those named ``clknet`` but not leaves),
  the router laid 71% on M6 and M7 and the global route 37%, and 99 of them had most of
  their global route on M3 to M5. The share was 8.5 to 13.3 ps a path. Fix: every clock net
  that drives only tree buffers, inverters and clock gates is held to M6-M7 in every global
  route and estimate (144 nets at the tree stage of this run, 168 at global route with the
  macro clock branches).
* Scan ends (F1). ``scan_out[29]``'s last flop sat in the east strip, and its 81 um net
  from an ``INVx1`` ran to the pins west of the bank field, on M3 and M4 in the global route
  and on M5 and M6 over the banks in the detailed route. Fix: the chain-end design of the
  specification's scan section (below).
* Output drivers (F2). The triangle-setup outputs have 100 ps or more of slack, and repair
  left x1 cells on them. ``u_assembly.head[146]`` sits between banks 6 and 7, and its
  ``INVx1`` drives a net with 24 um of M6 over bank 7 toward the port, which extraction reads
  at 3.83 fF and the estimate at 5.90 fF. In ``tri_data[203]`` the flop drives 35 um that the
  global route laid mostly on M2 and the router on M4. A weak driver turns such small
  differences into 8 to 17 ps a stage. Trial t9, with the first two fixes only, still had
  ``tri_data[140]`` at +4.93%, 16.5 ps of it at an ``INVx1`` that drove the port's 10 fF at
  208 ps behind a net that the global route laid on M3 and the router on M5. Fix: the flow's
  repairs hold every output port to 80 ps of slew at SS; in this run one output driver is
  above 80 ps at SS with extracted wires, against 553 in trial t9.

The layer-adjustment trial of r12 (t8) gave the same arrivals because a global route on a
routed database routes no net: the estimate of ``rc-check`` reads the guides that the flow's
global-route stage stored, so a setting in the check alone changes nothing. The check
therefore measures the flow's own estimate, and a fix must act in the flow.

Trials
------

Both trials built release 1.1's netlist with the changed flow at eight threads, from the
floorplan to the finished block, and ran ``rc-check``.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Stage lines, setup / hold (ps)
     - Arrivals
   * - t9
     - clock hold of all upper nets; chain ends at the nearest flops, no slack condition
     - place 66.5/-7.2, tree 57.4/15.0, global route 129.9/15.0, finished 132.2/12.5
     - mean +0.58%, largest +4.93% (``tri_data[140]``), none beyond 5%
   * - t10
     - t9, end flops with 250 ps of slack, output ports held to 80 ps
     - place 139.6/-7.1, tree 104.3/15.0, global route 125.5/15.0, finished 128.6/14.1
     - mean +0.55%, largest +3.98% (``tri_data[153]``), none beyond 5%

In t9 about thirty of the chain-end flops were ``head_slot`` registers of stream buffer L1,
held at their first placement through the timing-driven placement, and the placement stage
fell to 66.5 ps; the slack condition of t10 keeps such flops off the chain ends. Run r16
repeats t10: the same stage lines and the same arrivals.

Chain ends
----------

From ``make check-floorplan-final`` on the finished block (the placed block gives the same)::

    PASS scan_chains: 32 chains of 447 to 482 flops, one clock each
    PASS scan_ends: 64 scan pins each within 20 um a piece of their chain's end flop, longest 18.3 um (scan_out[21] at scan_end_out_21_105)

The flow placed 219 repeaters (``BUFx2``). The chains of the bank field end at flops west of
bank 0, about 85 um below their pins, and the ring chains at flops of the ring domain near
the south edge, about 145 um from theirs. All 955 signal pins stand where the pin table puts
them, which is where releases 1.0 and 1.1 had them. On release 1.1's finished layout the
same check fails, with pieces of 37 to 46 um (``scan_in[0]`` 43.2 um, ``scan_out[0]`` 45.7
um). No scan port is among the 200 worst setup endpoints any more.

Arrivals
--------

::

    endpoints 200, mean difference +0.55 %, largest +3.98 %, over 5 %: 0
       +3.98 %      593.3 ->     616.9  tri_data[153]
       +3.62 %      562.7 ->     583.0  tri_data[395]
       -3.57 %      637.1 ->     614.3  tri_data[77]
       -3.51 %      579.4 ->     559.1  tri_data[420]
       +3.42 %      587.4 ->     607.5  tri_data[286]

None of the 200 lies beyond 4% and six lie beyond 3%. The 200 are 81 triangle-setup
outputs, 53 AXI outputs, 49 stream-buffer registers, 16 merge-leaf registers and one tag
register.

Layer fit across layouts
------------------------

The table of ``flow/rc/layer_rc.tcl`` (fit of run r07's layout) has not changed since
release 1.0. Against the least-squares fit of each layout's extraction, per um of
detailed-routed wire (``rc-check``; r08's figures from its rebuild v10, whose layout equals
r08's):

.. list-table::
   :header-rows: 1

   * - Layer
     - R: 1.0 (r08) / 1.1 (r14) / 1.2 (r16)
     - C: 1.0 (r08) / 1.1 (r14) / 1.2 (r16)
   * - M2
     - -0.2% / -1.4% / +1.6%
     - -0.7% / -0.3% / +1.3%
   * - M3
     - -0.0% / -0.5% / +0.1%
     - +0.6% / +0.5% / -2.2%
   * - M4
     - -0.2% / -0.5% / +0.5%
     - -1.7% / -0.7% / -3.6%
   * - M5
     - +0.1% / +0.3% / -0.0%
     - -0.1% / -0.7% / -1.2%
   * - M6
     - +0.4% / -0.2% / +0.6%
     - -1.4% / -1.4% / +2.5%
   * - M7
     - -0.1% / -0.3% / +1.4%
     - +1.8% / +2.5% / +0.8%

Resistance stayed within 1.6% on all three layouts, and moved by at most 3.0 points on
one layer (M2). Capacitance moved by up to 3.9 points (M6, -1.4% to +2.5%) and 2.9 points
(M4, -0.7% to -3.6%), with neighbouring layers moving the other way. Every layer stays within 5% on 1.2's layout, so the table was not refitted.

Release 1.2 against release 1.1
-------------------------------

Release 1.1's figures are those of r14 (the same as r12's). Slack is the worst of both
modes unless a mode is named; skew is that of ``clk_core`` at SS on the finished block
(stage log, FLW-0961).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1
     - 1.2
     - Change
   * - Setup, func, SS / TT / FF (ps)
     - +238.8 / +353.9 / +413.9
     - +141.5 / +287.4 / +364.7
     - -41% / -19% / -12%
   * - Setup, shift, SS (ns)
     - +5.32
     - +5.11
     - -3.9%
   * - Hold, SS / TT / FF (ps)
     - +32.8 / +22.9 / +12.7
     - +36.3 / +22.8 / +13.5
     - +11% / -0.4% / +6%
   * - Placed cells
     - 71,157
     - 71,539
     - +0.5%
   * - Standard-cell area (um2)
     - 10,718.9
     - 10,743.3
     - +0.2%
   * - Utilization (finished)
     - 55.4%
     - 55.4%
     - 0
   * - Power, workload at TT (mW)
     - 122.9
     - 123.2
     - +0.2%
   * - Static IR drop
     - 1.81%
     - 1.81%
     - 0
   * - Wire length (um)
     - 555,355
     - 557,636
     - +0.4%
   * - Hold buffers (share of cell area)
     - 2.45%
     - 2.37%
     - -3%
   * - Clock skew (ps)
     - 35.1
     - 39.9
     - +14%
   * - SLVT share
     - 1.52%
     - 0.90%
     - -0.62 points
   * - Idle power (share of full load)
     - 11.18% (3.31 of 29.57 mW)
     - 10.90% (3.26 of 29.86 mW)
     - -0.28 points

Causes of the changes beyond 2%:

* Setup in the functional mode. The tree stage's finishing repair pass, which found no
  violation, was taken back on 1.2's placement, as on 1.0's, where 1.1 had kept it (the
  repair's line is in ``tools/logs/r16.txt``). That pass had moved the cells of the worst paths to
  SLVT. At SS the worst path is now ``g_level[5].u_buffer.head_slot[0][40]`` to
  ``g_level[4].u_buffer.head_slot[1][48]``. Timed on each finished layout with its own
  extraction, it has 20 cells after the flop and +364.9 ps in 1.1, 16 of them SLVT, and 22
  cells and +128.6 ps in 1.2, 7 of them SLVT. At TT
  and FF the worst path is ``axi_rvalid`` to ``u_fetch.r_data[75]``, the path that the pass
  had sped up in 1.1. The changed placement comes from the chain ends and the output slew
  limit, which move cells before the tree is built.
* SLVT share. The same pass had swapped 1,486 thresholds in 1.1.
* Setup in shift mode. The worst path, ``rst_ring_n`` to ``u_ring.ring_out_data[30]`` in the
  10 ns ring domain, starts with three hold buffers that 1.1 did not have (100 ps) and is
  buffered differently by repair, 222 ps longer in all.
* Hold at SS. 1.1's worst endpoint, ``scan_in[31]`` to ``u_ring.config_holding[206]/SI``, now
  has the scan-end repeaters in front of it; the worst is ``job_data[1]`` to
  ``u_intake.skid_entry[128]/D``.
* Hold at FF. A different endpoint: ``u_ring.status_copy[257]`` to
  ``u_ring.status_copy[33]/SI``, a scan path of the reordered ring chains, at +13.5 ps.
* Hold buffers. The hold repair at the tree stage inserted 2,122 buffers against 2,445 in
  1.1. The difference was not traced path by path.
* Clock skew. The earliest ``clk_core`` register is 7.7 ps earlier (254.6 ps against
  262.3 ps at SS) while the latest moved by 2.8 ps. Not traced further.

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
     - +141.5
     - ``g_level[5].u_buffer.head_slot[0][40]/QN``
     - ``g_level[4].u_buffer.head_slot[1][48]/D``
   * - func SS hold
     - +36.3
     - ``job_data[1]``
     - ``u_intake.skid_entry[128]/D``
   * - func FF setup
     - +364.7
     - ``axi_rvalid``
     - ``u_fetch.r_data[75]/D``
   * - func FF hold
     - +13.5
     - ``u_ring.status_copy[257]/QN``
     - ``u_ring.status_copy[33]/SI``
   * - shift SS setup
     - +5,111.4
     - ``rst_ring_n``
     - ``u_ring.ring_out_data[30]/D``
   * - shift SS hold
     - +36.3
     - ``job_data[1]``
     - ``u_intake.skid_entry[128]/D``
   * - shift FF setup
     - +6,058.6
     - ``rst_ring_n``
     - ``u_ring.ring_out_data[30]/D``
   * - shift FF hold
     - +13.5
     - ``u_ring.status_copy[257]/QN``
     - ``u_ring.status_copy[33]/SI``

The worst register-to-register paths of ``clk_core``, flip-flops at both ends, timed again
on the run's parasitics with the block's constraints (own query):

.. list-table::
   :header-rows: 1

   * - Corner, check
     - Slack (ps)
     - From
     - To
   * - SS setup
     - +136.4
     - ``g_level[5].u_buffer.head_slot[0][40]/QN``
     - ``g_level[4].u_buffer.head_slot[1][48]/D``
   * - SS hold
     - +43.0
     - ``u_reset_core.stage1_n/QN``
     - ``u_reset_core.stage2_n/D``
   * - FF setup
     - +602.5
     - ``g_level[0].u_buffer.head_slot[0][40]/QN``
     - ``g_level[1].u_buffer.head_slot[1][2]/D``
   * - FF hold
     - +13.6
     - ``u_merge.g_leaf[1].u_node.slot[1][36]/QN``
     - ``u_merge.g_leaf[1].u_node.slot[1][30]/SI``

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
     - 139.6 / 25
     - -7.1 / -20
   * - tree
     - 104.3 / 20
     - 15.0 / 15
   * - global route
     - 125.5 / 10
     - 15.0 / 15
   * - routed
     - 128.6 / 0
     - 14.1 / 0
   * - repair on the routed block
     - 128.6 / 0
     - 14.1 / 0
   * - finished
     - 128.6 / 0
     - 14.1 / 0

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-scan``
     - 32 chains shift their pattern with the described length and polarity
   * - ``check-vt``
     - SLVT 0.90% of the standard cells (at most 25%)
   * - ``check-hold-area``
     - 2.37% of the standard-cell area (at most 10%)
   * - ``check-idle-power``
     - 10.90% of full load (at most 15%)
   * - ``check-merge-latency``
     - 5 cycles; the copy with three added stages fails at 8
   * - ``check-spares``
     - 6 of 6 items, largest site distance 19.3 um; both faulty copies fail
   * - ``check-floorplan``, ``check-floorplan-final``
     - 17 of 17 items each
   * - ``check-abstract``
     - passes
   * - ``rc-fit``, ``rc-check``
     - done; every layer within 3.6%, no arrival beyond 5%

What was not run
----------------

The views were not compared with release 1.1's beyond ``check-abstract``. At four threads
(trial t11: ``make floorplan place cts route final THREADS=4`` from r16's netlist and kit,
5 minutes) the flow gave the same stage lines and a finished DEF byte for byte equal to
r16's; sign-off was not run on it. Shift-mode power was not measured. The hold-buffer and skew changes
were not traced path by path.
