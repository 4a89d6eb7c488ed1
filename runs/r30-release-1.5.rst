Runs t22 and r30 to r32: release 1.5 signed off at both speed grades
=====================================================================

Run r27 (record "Runs r24 to r27: release 1.5") passed sign-off at both grades but left
three project steps failed: the starting utilization of the 1,000 MHz netlist
(``check-floorplan`` and ``check-floorplan-final``) and the M6 capacitance of the layer RC
table (``rc-check``). This record gives their causes, the fixes, the trial that judged them
(t22) and the clean run of release 1.5 on them (r30), with its release runs (r31, r32). The
RTL, outline, macro places, pins, chains and spare groups are still release 1.4's; the
baseline at 1.000 ns and its path classes are in the record of r27.

Run r30 is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a fresh clone of 6765d03, with
an empty build folder (a link to an empty folder under /var/cache), an empty HOME and the
locked limits beside the clone, from 16:29 to 18:33 UTC (124 minutes). Its lines:

::

  SIGNOFF PASS blm_1000: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS blm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  signoff: 0 of 14 steps failed

``tb/pending`` is empty in 6765d03. The release runs r31 and r32 on r30's build passed at both
grades, with the record check (below).

Starting utilization
--------------------

Cause. The outline was frozen for release 1.4's netlist, synthesized at 1.176 ns: 9,682.7
um\ :sup:`2` of cells after the scan swap, 52.46% of the core with the macros. Synthesis at
1.000 ns at medium effort gave 61,209 cells and 9,805.7 um\ :sup:`2`, 52.73% (r27), against
52% with at most 0.6% off.

Fix (3d4a997). Synthesis runs at high effort, which builds at high and at medium and keeps the
better by its estimate ("the build of effort 3 goal balanced stands; effort 2 goal balanced
rates 0.6% worse"). The netlist has 58,314 cells, 15,404 registers, and 9,682.6
um\ :sup:`2` after the scan swap: 52.46% of the core, the area that the outline was frozen
for. Synthesis takes 28 s, its equivalence with the RTL is proved (``equiv-synth``, and
``equiv-place`` on t22's placed block), and the same netlist came out at two threads.
``check-floorplan`` in r30: "PASS start_utilization: 52.5% of the core from 9683 um2 of cells
after the scan swap and 13483 um2 of macros, against 52%".

Trial t20 of r27's record had built this netlist already and was dropped because its routed
tree ended 12.3 ps early with the best root flavour. That is what the next fix takes.

Mean insertion on a new netlist
-------------------------------

Cause. The flavours of the root buffer span about 11 ps at SS and 3 ps at FF, and a new
netlist moves the routed mean by up to 15 ps: t20 ended at 272.8/167.0 ps with RVT, and
another trial of r27's work at 293.6/182.4 ps with SLVT.

Fix (d21cc25). The ECO stage finds the clock trunk: the buffer levels from the port that
every register's clock passes, up to three, where every load of a level is a buffer. Each
level takes the threshold flavour (SL, L or R) of the combination whose means at SS and FF
lie nearest the published 285.1 and 175.9 ps. A level's cells change together, the flavours
share footprint and pin shapes, and no wire moves. On r27's routed block the trunk has three
levels (1, 1 and 2 buffers); its 27 combinations span 264.4/165.9 to 307.5/181.0 ps, the best
(SL/R/L) lands 1.7 ps off against 2.8 ps with the root alone, and setup and hold stayed at
+74.2/+13.1 ps. On r30's block the tree is different (629 buffers against 851) and the trunk
has two levels:

::

  [INFO FLW-0998] trunk SL/L: mean insertion 285.1 ps at SS, 180.7 ps at FF
  [INFO FLW-0998] trunk L/SL: mean insertion 282.4 ps at SS, 179.6 ps at FF
  [INFO FLW-0998] trunk L/L: mean insertion 290.6 ps at SS, 182.4 ps at FF
  [INFO FLW-0999] trunk of 1+1 (L/SL), 3.7 ps at most from the published 285.1 ps at SS and 175.9 ps at FF

Untrimmed (L/L), the FF mean would have been 6.5 ps late; the root alone would have given
SL/L, 4.8 ps off. ``make check-insertion`` in r30: 282.4 and 179.6 ps, passed. The tree of
this netlist is relatively slow at FF (282.4/179.6 = 1.57 against the published 1.62), and
threshold flavours move SS about three times as much as FF, so no combination of its two
levels brings both corners within 3 ps.

Layer RC table
--------------

Cause. The table was fitted on run r07's routed block. On r27's block M6 read 0.14296
fF/um under extraction against the table's 0.15446 (+8.0%); the other layers were within
4.7%.

Fix (010b5b0). The table is the fit of ``make rc-fit`` on r27's routed block (over 75,224
nets and 564,260 um of wire), written by ``flow/rc/fit.py``. r30's block, laid out with it:

::

  layer   length um    R table     R extr    diff   C table    C extr    diff
  M2          73534    0.03378    0.03391   -0.4%   0.19883   0.18983   +4.7%  ok
  M3         127109    0.03244    0.03252   -0.2%   0.15712   0.16492   -4.7%  ok
  M4         102168    0.01795    0.01785   +0.5%   0.15295   0.14995   +2.0%  ok
  M5         104541    0.01835    0.01836   -0.0%   0.15762   0.15819   -0.4%  ok
  M6         103101    0.01071    0.01075   -0.4%   0.14296   0.14266   +0.2%  ok
  M7          53065    0.01126    0.01119   +0.6%   0.14973   0.15436   -3.0%  ok
  endpoints 200, mean difference +0.07 %, largest +4.27 % (tri_data[102]), over 5 %: 0

M2 and M3 capacitance now sit 0.3% inside the limit. The per-layer fit moved by up to 4.7%
between r27's and r30's blocks, so a later layout can move either over it; ``rc-check`` on
each kept layout is what holds it.

Floorplan check and chain 27
----------------------------

t22's ``check-floorplan-final`` failed: "chain 27 forks or stops after 482 flops; 1 scan
flops on no chain". Timing repair drives chain 27's last flop (``u_assembly.head[76]``) to
``scan_out[27]`` through a ``CKINVDCx20``, which the check's chain walk did not follow (it
took BUF, INV and HB cells; its clock walk took CKINV too). The walk now takes CKINV cells
(f9c0142); a chain that forks or stops still fails. In r30, ``check-scan`` shifted all 32
chains through the finished netlist.

Trial t22
---------

t22 is 6765d03's content on THREADS=8 in a build folder of its own: the flow to the finished
block, ``equiv-synth``, ``equiv-place``, ``check-floorplan``, ``check-floorplan-final``,
``check-insertion``, ``rc-check``, and sign-off's ``--only slack,electrical`` at 1,000 MHz,
which was stopped once its timing reports were written (no violated path in any of the six
mode and corner reports, hold at FF +8.8 ps) because r30 had started. r30 repeated t22's stage
lines exactly.

Stage margins at 1,000 MHz (flow, r30):

::

  stage=place  setup_ps=55.3 hold_ps=-5.2  margins 25/-20  met
  stage=cts    setup_ps=35.9 hold_ps=15.0  margins 20/15   met
  stage=groute setup_ps=66.6 hold_ps=15.0  margins 10/15   met
  stage=route  setup_ps=74.2 hold_ps=7.9   margins 0/0     met
  stage=eco    setup_ps=70.8 hold_ps=7.9   margins 0/0     met
  stage=final  setup_ps=70.8 hold_ps=7.9   margins 0/0     met

Path classes on r30's block
---------------------------

``make path-classes`` on r30's databases at 1.000 ns (worst setup slack at SS in ps, failing
endpoints, endpoints within 150 ps). Classes without an endpoint within 150 ps are left out.

.. list-table::
   :header-rows: 1

   * - Class
     - Placement
     - Global route
     - Finished block
   * - triangle-setup inputs
     - +55.3, 0, 440
     - +61.0, 0, 1917
     - +70.8, 0, 1618
   * - AXI inputs
     - over 150
     - +65.7, 0, 164
     - +71.5, 0, 162
   * - SRAM read
     - +101.6, 0, 63
     - +87.5, 0, 68
     - +88.9, 0, 71
   * - other register paths
     - +127.6, 0, 19
     - +91.2, 0, 31
     - +108.4, 0, 22
   * - tile-job inputs
     - over 150
     - +89.2, 0, 12
     - +102.9, 0, 12
   * - scan outputs
     - +124.3, 0, 5
     - +103.3, 0, 5
     - +115.4, 0, 5
   * - merge node
     - over 150
     - +119.5, 0, 134
     - +124.8, 0, 113
   * - tag lookup
     - +100.5, 0, 7
     - over 150
     - over 150
   * - SRAM write, crossbar, outputs, clock-gate enables
     - over 150
     - SRAM write +146.7, the rest over 150
     - over 150

Hold at FF on the finished block is lowest on "other register paths" (+7.9 ps,
``u_control.config_core[285]``'s scan input) and above +13 ps in every other class. At
placement, 124 SRAM write pins missed hold at FF by up to 5.2 ps, which the tree stage's
repair takes, as in r24.

Both grades on r30's layout
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless named)
     - 1,000 MHz
     - 850 MHz
     - Release 1.4 (r22, 850 MHz)
   * - setup func SS / TT / FF (ps)
     - +73.6 / +185.5 / +244.5
     - +249.6 / +361.5 / +420.5
     - +170.7 / +308.1 / +378.8
   * - worst setup path at SS
     - ``axi_rvalid`` to ``u_fetch.r_data[69]``
     - the same
     - ``tri_ready`` to the first store gate's enable register
   * - hold func SS / TT / FF (ps)
     - +39.3 / +22.6 / +8.8
     - the same
     - +39.2 / +24.3 / +12.9
   * - setup shift SS / TT / FF (ns)
     - +5.507 / +5.986 / +6.249
     - the same
     - +5.771 / +6.165 / +6.384
   * - hold shift SS / TT / FF (ps)
     - +39.3 / +22.6 / +8.8
     - the same
     - +39.2 / +24.3 / +12.9
   * - standard-cell power (mW), goal
     - 23.03, at most 29.1 (133.3 in all)
     - 19.62, at most 24.8 (113.6 in all)
     - 20.14 (114.2 in all)
   * - clock / sequential / combinational (mW)
     - 6.15 / 12.08 / 4.80
     - 5.24 / 10.29 / 4.09
     - 5.80 / 10.21 / 4.13
   * - idle share (``check-idle-power``)
     - 9.93% (2.33 of 23.43 mW)
     - 10.11% (2.02 of 19.96 mW)
     - 10.37%
   * - static IR drop VDD / VSS
     - 2.12% / 1.96%
     - 1.81% / 1.67%
     - 1.81%
   * - clock skew, port skew at SS (``clk_core``)
     - 49.0 ps, 28.3 ps (at most 50)
     - 49.0 ps, 28.3 ps (at most 58.8)
     - 56.0 ps, 35.3 ps
   * - largest clock slew at a register (TT)
     - 38.1 ps (at most 60)
     - the same
     - 35.8 ps
   * - mean insertion SS / FF, flow (sign-off's mean at the port registers)
     - 282.4 / 179.6 ps (285.2 / 182.0 ps)
     - the same
     - 284.0 / 175.5 ps (286.8 / 177.9 ps)
   * - hold buffers (``check-hold-area``), SLVT (``check-vt``)
     - 5,969 cells, 369.3 um\ :sup:`2`, 3.38%; SLVT 1.96%
     - the same
     - 7,125 cells, 4.24%; SLVT 1.11%
   * - cells, area, wire
     - 58,298 synthesized, 72,759 placed, 10,913.2 um\ :sup:`2`; wire 562,755 um,
       730,961 vias
     - the same
     - 59,455, 74,867, 11,020.3 um\ :sup:`2`; 568,865 um, 737,920 vias
   * - layer RC (``rc-check``)
     - every layer within 4.7%, arrivals within 4.27%
     - the same
     - within 4.4%, +3.80%
   * - coverage, sign-off mutants
     - 100% / 100%, 29 of 30 and 19 of 20
     - the same
     - the same

Project steps of r30, all passed: ``report-paths``, ``check-scan`` (32 chains shift),
``check-vt``, ``check-hold-area``, ``check-idle-power`` at both grades,
``check-merge-latency`` (5 cycles; the copy with three added stages gave 8 and failed as it
must), ``check-spares`` (6 items, reach 17.6 um), ``check-insertion``, ``revision2-mutants``
(44 of 44 caught), ``gate-mutants`` (13 of 13), ``check-floorplan`` and
``check-floorplan-final`` (17 of 17 each), ``check-abstract`` (LEF equal to release 1.3's,
which 1.4 kept, 957 pins; both negative runs failed), ``rc-fit``, ``rc-check`` and the power
tables of both grades.

Release 1.5 against release 1.4
-------------------------------

Changes beyond 2% (r30 against r22, at 850 MHz unless named), with their causes:

* Setup at SS +249.6 ps against +170.7: the flow closes at 1.000 ns, so repair works to the
  shorter period. 1.4's worst path (``tri_ready``) was repaired at 1.000 ns (record of r27);
  the worst is now the AXI input ``axi_rvalid``. TT and FF rise with it.
* Hold at FF +8.8 ps against +12.9 (and at TT +22.6 against +24.3): the flow's hold repair
  aims at its stage margins, 15 ps at the tree and global route and 0 ps after routing, and
  the routed block's worst hold at FF sits on a scan input (``u_intake.start_empty[0]`` to
  ``u_control.config_core[285]/SI``). Why this endpoint lost 5 ps between the tree stage and
  routing was not traced.
* Shift setup at SS +5.507 ns against +5.771: the worst shift path is now ``rst_ring_n`` to
  ``u_ring.config_holding[250]``, against a 10 ns shift clock. Not traced further; it has
  5.5 ns to spare.
* Standard-cell power 19.62 mW against 20.14 (-2.6%): clock power 5.24 against 5.80 mW. The
  tree builder made 629 buffers for the new netlist's placement against 775 in 1.4 (851 in
  r27), with the same setting of 60 sinks a cluster; the sequential and combinational shares
  moved by about 1%. At 1,000 MHz the cell power fell from 23.96 (r27) to 23.03 mW for the
  same reason.
* Clock skew at SS 49.0 ps against 56.0, port skew 28.3 against 35.3 ps, largest clock slew
  38.1 against 35.8 ps: the smaller tree. Against r27 (34.7 ps of skew, 16.9 ps of port skew)
  skew grew; it is inside sign-off's clock checks at both grades and was not reduced.
* Hold buffers 3.38% against 4.24% of cell area: the shift-mode hold between the clocks is
  no longer checked (record of r27). Against r27's 2.64% they grew by 1,299 cells on the new
  netlist; not traced by path.
* SLVT 1.96% against 1.11%: repair at 1.000 ns. Against r27's 1.03% it doubled on the new
  netlist; not traced by path.
* Placed cells 72,759 against 74,867 (-2.8%): fewer synthesized cells (58,298 against 59,455),
  hold buffers and tree buffers.
* Mean insertion at FF (flow) 179.6 against 175.5 ps (+2.3%): the trim's best combination on
  this tree (above).

IR drop, wire length (-1.1%), cell area (-1.0%), die, pins, chains and spares changed less
than 2% or not at all.

Release runs
------------

r31 and r32 are ``signoff run signoff/blm_1000.toml --release -j 6`` and
``signoff run signoff/blm.toml --release -j 6``, side by side, each with a folder of its own,
on r30's build in the clone, brought to 2667928, which carries r30's figures in
``runs/signoff.csv``, from 18:33 to about 19:33 UTC:

::

  PASS  record       24 of 24 items passed, 0 s
  SIGNOFF PASS blm_1000: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  record       24 of 24 items passed, 0 s
  SIGNOFF PASS blm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Open and unchecked
------------------

* Sign-off's mean clock arrival at the port registers at FF is 182.0 ps, 6.1 ps over the
  published 175.9 ps, where the flow's mean over all registers reads 179.6 ps. The project
  step holds the flow's figure, as review row G2 sets, and sign-off's ``clocks`` check passed
  (port skew 28.3 ps). Sign-off read 1.3 to 1.5 ps later than the flow on r27 and 2.4 to 2.8 ps
  later on r30; this offset is not modelled by the trim.
* Hold at FF is +8.8 ps, the lowest of the releases. A chip must keep its own margin at the
  block's ports (Integration notes, Clocks).
* The growth of hold buffers and SLVT cells against r27, and the changes of the worst hold
  and shift paths, were not traced path by path.
* t22's sign-off slack check was stopped before its verdict (above); r30 judged the same
  layout in full.
