Runs r24 to r27: release 1.5, a 1,000 MHz speed grade on release 1.4's outline and pins
=======================================================================================

Release 1.5 closes the flow at 1.000 ns and signs off the one layout at both speed grades,
``blm_1000`` (1,000 MHz, ``designs/blm_1000.json``) and ``blm`` (850 MHz, ``design.json``).
The RTL, outline, macro places, pins, chains and spare groups are release 1.4's.

Run r27 is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a fresh clone of f6183fb, with
an empty build folder and the locked limits beside the clone (114 minutes). Both grades ended
in SIGNOFF PASS: "SIGNOFF PASS blm_1000: 28 passed; not applicable: frozen, antenna, rebuilt,
levels, faults, record" and "SIGNOFF PASS blm: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record". The target itself ended with ``signoff: 3 of 14 steps
failed``: ``check-floorplan`` and ``check-floorplan-final`` (item ``start_utilization``) and
``rc-check`` (layer M6). Both stand in ``tb/pending``. The release runs r28 and r29
(``signoff run signoff/blm_1000.toml --release`` and ``signoff/blm.toml``, ``-j 6`` each, side
by side on r27's build, from 669b38f, which carries r27's figures) ended "SIGNOFF PASS
blm_1000: 29 passed" and "SIGNOFF PASS blm: 29 passed", with the record check passing, in
about an hour.

Baseline at 1.000 ns (r24)
--------------------------

Run r24 is release 1.4's design through the unchanged flow with the constraints at 1.000 ns
(e9eef57). Synthesis reported 61,209 cells, area 21,893.2 um\ :sup:`2` (1.4: 59,471 and
21,796.6). The stage lines were:

::

  stage=place  setup_ps=75.2 hold_ps=-4.9  margins 25/-20  met
  stage=cts    setup_ps=0.0  hold_ps=15.0  margins 20/15   missed
  stage=groute setup_ps=28.3 hold_ps=15.0  margins 10/15   met
  stage=route  setup_ps=35.3 hold_ps=12.2  margins 0/0     met

For reference, release 1.4's routed layout (r22's build) timed by sign-off at 1.000 ns
(``signoff run signoff/blm_1000.toml --only timing``) gave "setup/func/SS: -0.00534 ns,
tri_ready to u_assembly.g_store[0].u_gate.enabled$_DFF_P_/D; 5 of 32594 endpoints miss, by
0.01935 ns in all", and +170.66 ps under ``signoff/blm.toml`` (1.176 ns).

``make path-classes`` ranked the classes on r24's databases (worst setup slack at SS in ps,
failing endpoints, endpoints within 150 ps). Port classes are taken first, so ``tri_ready``
into a gate enable counts as a triangle-setup input. Setup at FF had no endpoint within
150 ps (worst +236.7 ps at the tree stage). Hold at FF failed only at placement, on 149 SRAM
write pins (-4.9 ps), which the tree stage's repair takes.

.. list-table::
   :header-rows: 1

   * - Class
     - Placement
     - Global route
     - Routed (flow extraction)
     - 1.4's layout at 1.000 ns (flow extraction)
   * - triangle-setup inputs
     - +75.2, 0, 662
     - +48.8, 0, 2195
     - +60.0, 0, 2142
     - -8.9, 11, 2151
   * - tag lookup
     - +129.2, 0, 2
     - +28.0, 0, 232
     - +35.3, 0, 220
     - -0.9, 1, 316
   * - merge node
     - +121.3, 0, 45
     - +52.9, 0, 489
     - +59.6, 0, 477
     - -7.1, 10, 926
   * - AXI inputs
     - +131.5, 0, 38
     - +72.4, 0, 204
     - +71.9, 0, 203
     - -3.8, 5, 191
   * - SRAM read
     - +102.9, 0, 48
     - +78.7, 0, 28
     - +75.3, 0, 30
     - +54.1, 0, 26
   * - tile-job inputs
     - +127.9, 0, 15
     - +87.8, 0, 35
     - +87.8, 0, 31
     - +40.2, 0, 173
   * - other register paths
     - +120.5, 0, 16
     - +90.3, 0, 296
     - +96.2, 0, 262
     - -7.0, 5, 2629
   * - crossbar
     - over 150
     - +138.0, 0, 4
     - +144.8, 0, 1
     - +86.1, 0, 118
   * - SRAM write, outputs, clock-gate enables
     - over 150 (outputs +129.0)
     - over 150
     - over 150
     - SRAM write +76.7, outputs +94.6

No class failed at placement or global route, so fixes 1 to 3 of the plan (port select
ahead, logic depth, channel stages) were not needed and the RTL is unchanged. Synthesis at
1.000 ns and the flow's repair at the new period took what 1.4's layout lacked.

Cause and fix of the tree-stage miss
------------------------------------

The tree stage missed its 20 ps margin on the configuration copy. Hold repair put three hold
buffers (276 ps at SS) on each ``config_core`` data input, for a shift-mode hold check from
``clk_ring``'s ``config_holding`` (insertion 63 ps at FF) to ``clk_core``'s gated config
clock (185 ps). The same input carries the copy's enable (``gates_open``, ``take_copy``),
so the setup path ran through them:

::

  g_gate[0].u_gate.enabled/QN  424.4   OR4, OR5, INV: gates_open
  _090720_/Y (AND2x6)          745.0   take_copy to 230 bits
  _090731_/Y (AO32x1)          935.4
  hold8724..8726 (HB3, HB3, HB4)  1212.2  at config_core[8]/D, required 1212.3, slack 0.0

In shift mode every scan flop takes its scan input, no chain holds flops of both clocks
(``check-floorplan``, item ``scan_chains``) and ``test_mode`` bypasses the synchronizers, so
a path between the clocks ends on a data input that shift never uses. ``constraints/
blm_shift.sdc`` now cuts hold between the two clocks (ee7b1f8). Trial t18 on r24's placed
block: tree stage +43.7 ps, routed +74.2/+13.1 ps. Sign-off's ``constrained`` check then
found the scan ports of chains 30 and 31 timed against ``clk_core`` with their hold cut
(r25, "port_hold: scan_in[30], scan_in[31], scan_out[30], scan_out[31]"); they are now timed
against ``clk_ring``, whose flops those chains hold (5824619), and passed in r27.

Mean insertion
--------------

t18 ended at 280.1 ps (SS) and 170.9 ps (FF), 5.0 ps under the published 285.1 and
175.9 ps, although the tree stage read 288.1 and 175.8 ps. A larger root buffer (t19,
``BUFx12f``) rebuilt the tree with 51.5 ps of skew and ended at 281.9 and 170.6 ps, so it was
dropped. On the routed block, swapping tree levels from LVT to RVT moved the mean by
+6.9/+2.2 ps (root), +17.3/+6.7 ps (root and first level) and more below. The ECO stage now
gives the root buffer the threshold flavour whose means lie nearest the published figures
(95441f1); the flavours share a footprint, so no wire moves. r25 to r27 chose RVT:
287.0 ps (+1.9) and 173.1 ps (-2.8), and ``make check-insertion`` passed.

Both grades on r27's layout
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless named)
     - 1,000 MHz
     - 850 MHz
     - Release 1.4 (r22, 850 MHz)
   * - setup func SS / TT / FF (ps)
     - +78.6 / +201.7 / +253.5
     - +254.6 / +377.7 / +429.5
     - +170.7 / +308.1 / +378.8
   * - hold func SS / TT / FF (ps)
     - +39.2 / +22.7 / +12.7
     - the same
     - +39.2 / +24.3 / +12.9
   * - setup shift SS (ns)
     - +5.919
     - +5.919
     - +5.771
   * - standard-cell power (mW), goal
     - 23.96, at most 29.1
     - 20.41, at most 24.8
     - 20.14
   * - idle share (``check-idle-power``)
     - 10.11% (2.47 of 24.40 mW)
     - 10.28% (2.14 of 20.78 mW)
     - 10.37%
   * - static IR drop VDD / VSS
     - 2.12% / 1.96%
     - 1.81% / 1.67%
     - 1.81%
   * - port skew at SS (``clk_core``)
     - 16.9 ps (at most 50)
     - 16.9 ps (at most 58.8)
     -
   * - mean insertion SS / FF (flow), skew SS
     - 287.0 / 173.1 ps, 35.4 ps
     - the same
     - 284.0 / 175.5 ps, 55.0 ps
   * - hold buffers, SLVT (flow, project checks)
     - 4,670 cells, 2.58% (check 2.64%); SLVT 0.9% (check 1.03%)
     - the same
     - 4.24%, 1.11%
   * - cells, wire
     - 61,193 synthesized, 82,776 instances in the flow's count; wire 563,500 um
     - the same
     - 59,455 synthesized, 83,366 instances in the flow's count; wire 568,865 um

The worst setup path at SS is now an SRAM read (``g_level[1]``'s stream buffer); the
``tri_ready`` path of 1.4 gained from the repair at 1.000 ns. Hold buffers fell by 2,455
against 1.4, because the shift-mode hold between the clocks is gone. Cell power at 850 MHz is
1.3% above 1.4's, from the larger 1.000 ns netlist. Stage margins on r27: place +75.2/-4.9,
tree +43.7/+15.0, global route +75.7/+15.0, routed +74.2/+13.1, final +74.2/+13.1, all met.

Project steps of r27: ``check-scan`` (32 chains), ``check-vt``, ``check-hold-area``,
``check-idle-power`` at both grades, ``check-merge-latency`` (5 cycles, the copy with added
stages failed as it must), ``check-spares``, ``check-insertion``, ``revision2-mutants`` (44 of
44 caught), ``gate-mutants`` (13 of 13), ``report-paths``, ``check-abstract`` (LEF equal to
release 1.3's, which 1.4 kept, 957 pins; both negative runs failed) and both power tables
passed. ``rc-fit`` passed; ``rc-check`` failed on one layer:

::

  M6   102041 um  R -1.6% ok, C table 0.15446 against extraction 0.14296, +8.0%  MISS
  arrivals: 200 endpoints, mean +0.33 %, largest +3.84 % (tri_data[429]), over 5 %: 0

Open and unchecked
------------------

* ``start_utilization``: the 1,000 MHz netlist fills 52.7% of the frozen core against 52%
  (at most 0.6% off); 1.4's netlist, for which the outline was frozen, filled 52.5%. A
  synthesis at higher effort (trial t20) filled 52.46%, but its routed block ended 12.3 ps
  from the published insertion, so it was not adopted. Synthesis at 1.176 ns with the layout
  closing at 1.000 ns (t21) placed the chain ends of the new netlist far from their pins and
  missed by 243 ps at placement, so it was dropped too.
* ``rc-check``: M6 capacitance +8.0% against the fit (limit 5%); the table was not refitted.
* r25's 1,000 MHz sign-off was stopped by the machine's memory (the process was killed with
  other runs beside it) before its verdict. r26 repeated r25's layout with the scan-port fix
  and was used only for a check of the constraints, which did not end before r27.
