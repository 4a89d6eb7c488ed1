Integration notes
=================

The bin list merger is delivered as a hardened block, placed once in each of the twelve
shader cores. ``make views`` builds the hand-off set from the signed-off layout into
``build/views``: the GDS, the LEF abstract, a Liberty timing view for each of the SS, TT and
FF corners, the routed netlist, the SPEF of each corner and the SDC of each mode. None of
them is committed. The views are written at 1.000 ns. Figures below come from run r51 (release
1.7, commit a643225) unless another run is named. The 32-tag derivative has a section of its
own.

Outline
-------

The die is 239.328 x 192.240 um, with the core 2.16 um inside each edge (235.008 x
187.920 um). The abstract is drawn in orientation N with its origin at the lower left
corner; the block was built and checked in that orientation only. The abstract obstructs M1
to M9 over the whole die apart from the pins, so no chip wire may cross the block, and the
block asks for no keep-out beyond its outline. The routing blockages along the die's margin
that the flow uses while the block is routed are removed before the views are written.

Pins
----

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge and layer
     - Input and output delay outside the block
   * - AXI read manager (``axi_*``)
     - west, M4
     - 530 ps of the core period (1,000 or 1,176 ps)
   * - Tile job (``job_*``)
     - south, M5
     - 470 ps
   * - Triangle setup (``tri_*``)
     - east, M4
     - 420 ps
   * - Register ring (``ring_*``)
     - south, M5
     - 4 ns of the 10 ns ring period
   * - Clocks and resets
     - south, M5
     - asynchronous resets
   * - Scan (``scan_*``, ``test_mode``)
     - north, M5
     - 30% of the period, in both modes

The budgets count from the mean clock arrival at the block's registers. Every output comes
from a register and every input goes to a register. The only path from an input to an output
is the asynchronous clear that ``rst_core_n`` gives ``job_ready``, ``axi_arvalid``,
``axi_rready`` and ``tri_valid`` through the core reset synchronizer. Each input is driven
in the SDC by ``BUFx2_ASAP7_75t_L`` and each output loaded with 10 fF. In functional
operation ``scan_en`` and ``test_mode`` must be held at 0.

Clocks
------

The chip's tree must balance its own registers against the block's insertion delay:

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Registers
     - Insertion to the registers (ps)
     - Mean (ps)
     - Clock-tree path in the timing view, min to max (ps)
   * - ``clk_core``
     - SS
     - 14,691
     - 264.5 to 314.2
     - 286.2
     - 214.8 to 306.7
   * - ``clk_core``
     - FF
     - 14,691
     - 160.0 to 201.8
     - 177.1
     - 136.3 to 198.5
   * - ``clk_ring``
     - SS
     - 905
     - 114.4 to 120.0
     - 117.0
     - 88.3 to 99.2
   * - ``clk_ring``
     - FF
     - 905
     - 66.0 to 71.1
     - 68.7
     - 54.0 to 61.9

The register figures are the flow's own report of the finished block (message FLW-0961), and
the ``clk_core`` count includes the 192 spare flip-flops. The sign-off command's mean clock
arrival at the port registers of ``clk_core`` is 288.9 ps at SS and 179.6 ps at FF. It reads
2.5 to 2.7 ps later than the flow on this layout, so it lies 3.8 ps (SS) and 3.7 ps (FF) over
the published figures below.

A chip balances its tree to the published mean insertion of ``clk_core`` below, which
releases 1.1 to 1.3 took from the same report (run r12). The mean of a later release must
stay within 5 ps of it at each corner. Release 1.4's means lay within 1.1 ps, release 1.5's
within 3.7 ps and release 1.7's within 1.2 ps (the flow's figures above, ``make
check-insertion``).

.. list-table:: Published mean insertion delay at the registers
   :header-rows: 1

   * - Clock
     - SS (ps)
     - FF (ps)
   * - ``clk_core``
     - 285.1
     - 175.9

Sign-off's port skew is 28.6 ps, and its ``clocks`` check finds the registers on port paths
inside its window around the mean at both grades. The spread of insertion at SS is 49.7 ps.
The tree of ``clk_core`` has 592 buffers and that of ``clk_ring`` 50. The timing view's
clock-tree paths are given at its first input slew; their minimum includes the SRAM clock
pins, which were clocked 21 to 68 ps ahead (at SS, run r22) of the registers that drive them.
``clk_core`` runs at 1,000 MHz (1,000 ps) or 850 MHz (1,176 ps) by speed grade, and
``clk_ring`` at 100 MHz, asynchronous to it. In scan shift both ports take the same 100 MHz
shift clock.

Speed grades
------------

The block is signed off as one layout at two grades. The flow closes ``clk_core`` at 1.000 ns
(``signoff/blm_1000.toml``, ``designs/blm_1000.json``) and ``signoff/blm.toml`` judges the
same build at 1.176 ns. The port budgets, the uncertainty, the ring clock and the shift clock
are the same at both grades. The hand-off views are written at 1.000 ns. Figures from run r51
(a643225), signed off at both grades:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1,000 MHz
     - 850 MHz
   * - Setup at SS, TT, FF (functional mode)
     - +75.4, +185.0, +238.3 ps
     - +251.4, +361.0, +414.3 ps
   * - Hold at SS, TT, FF
     - +35.8, +23.3, +8.2 ps
     - the same
   * - Setup in shift at SS, TT, FF
     - +5.962, +6.285, +6.462 ns
     - the same
   * - Standard-cell power, full load (sign-off, TT)
     - 23.07 mW of 133.3 mW in all
     - 19.66 mW of 113.7 mW in all
   * - Idle share of standard-cell power (``check-idle-power``)
     - 10.19%
     - 10.37%
   * - Static IR drop, VDD and VSS
     - 2.12% and 1.96%
     - 1.81% and 1.67%
   * - Mean insertion of ``clk_core`` at SS and FF (flow)
     - 286.2 and 177.1 ps
     - the same

The IR drop at 1,000 MHz uses the SRAMs' stated power scaled to the clock (1.77 and 3.53 mW).

Resets
------

.. list-table::
   :header-rows: 1

   * - Port
     - Requirement
   * - ``rst_core_n``
     - Asynchronous, active low, at least 40 ns (4 ``clk_ring`` cycles) with both clocks
       running. Also the ARESETn of the block's AXI read manager.
   * - ``rst_ring_n``
     - Asynchronous at the pin, active low, at least 40 ns with both clocks running. Inside,
       the ring domain's reset asserts and releases on ``clk_ring``.

Either reset may be applied alone or with the other, in any order and at any time. A core
reset alone drops every job and every transfer in flight, and the ring domain then repeats
the last answered configuration to the core, if one was answered since the last ring reset. The L2 port that the block talks to must be
reset with ``rst_core_n`` and must drop the block's outstanding bursts, because the block
forgets them. ``job_ready``, ``axi_arvalid``, ``axi_rready`` and ``tri_valid`` fall
asynchronously as ``rst_core_n`` falls, so the job source and triangle setup should be in
reset with ``rst_core_n`` too, or else ignore these four signals while it is low. A ring
reset alone drops a configuration copy that the core has not taken by
its second ``clk_core`` edge, and the core keeps its configuration. The Interface chapter,
Clocks and resets, gives every outcome.

Power
-----

The block has one supply pair (``VDD``, ``VSS``), at 0.7 V nominal and 0.63 V at SS. The grid has rails on M1
and M2, straps on M5 that meet the SRAM supply stripes on M4, and a mesh on M8 and M9 whose
straps lie under the bumps. The chip must feed the block from bumps at the positions that
``flow/floorplan.py`` derives: a checkerboard of 16 um pads at 25 um pitch, starting at
(19.664, 8.620) um from the die's lower left corner, 36 bumps of each rail, each rail's own
bumps 50 um apart along a row or column. Each bump feeds the M9 straps of its own net under
its pad. With these feed points the static drop on the worse rail (``VDD``) is 1.81% of the
0.7 V supply (12.6 mV) at 850 MHz and 2.12% (14.8 mV) at 1,000 MHz (run r51, sign-off ``ir``).
Runs r08 and r22 read 1.81% at 850 MHz as well. This is the block's own share, and the chip's
drop from the package to the bumps comes on top of it.

.. list-table::
   :header-rows: 1

   * - State, TT, extracted
     - Standard cells (mW)
     - SRAMs (mW, estimate)
     - Source
   * - Full load, workload run
     - 19.66
     - 94.0
     - sign-off ``power``, 113.7 mW in all
   * - Full load, workload run
     - 20.00
     - 57.0
     - ``make check-idle-power GRADE=850``
   * - Idle, clocks running, no tile job
     - 2.07
     - 2.06
     - ``make check-idle-power GRADE=850``

The two full-load rows time the same window of the workload run; they differ in the SRAMs
because the sign-off command and the project's check read the SRAM view's power
differently, and the standard cells differ by 1.7%. The table is at 850 MHz; the Speed
grades section gives 1,000 MHz. Idle standard-cell power is 10.37% of full load against
the 15% target (10.19% at 1,000 MHz). Release 1.4 took 20.14 mW at full load and 10.37% in
idle (run r22). The SRAM figures come from the kit's views,
whose power is stated rather than modelled, and are estimates. Release 1.0 took 28.3 mW of
standard-cell power at full load and 2.71 mW in idle (run r08). Release 1.3 took 29.14 mW at
full load (sign-off, rebuilt for run r22's record) and 3.26 mW in idle (the project's check,
run r18); the entry clock gates of release 1.4 account for the difference. Shift-mode power was not measured.

Timing views against flat timing
--------------------------------

``make check-abstract`` times the routed netlist flat on the SPEF of the same corner and
compares every port of each interface with the Liberty view. The table gives release 1.0's
figures (run r08). The check passed again on release 1.1's views (run r12). There the
uncertainty accounts for the same -35.0 ps (input setup) and -8.0 ps (input hold), and the
largest output difference is -29.3 ps at ``tri_data[429]`` at SS, against -29.8 ps in r08. The difference is the
view's figure minus flat timing; the last two columns give the largest difference again with
the clock uncertainty, and then also the derates, taken out of the flat run.

.. list-table::
   :header-rows: 1

   * - Interface
     - Corner
     - Quantity
     - Abstract worst (ps)
     - Flat worst (ps)
     - Largest difference (ps)
     - Port
     - Largest, flat without uncertainty (ps)
     - Largest, flat also without derates (ps)
   * - AXI read port
     - SS
     - input setup
     - 128.8
     - 159.4
     - -35.0
     - ``axi_rdata[85]``
     - +4.3
     - +31.9
   * - AXI read port
     - SS
     - input hold
     - 167.6
     - 175.6
     - -8.0
     - ``axi_rdata[107]``
     - +0.0
     - +20.6
   * - AXI read port
     - SS
     - output delay
     - 497.2
     - 521.8
     - -24.6
     - ``axi_araddr[33]``
     - -24.6
     - +0.3
   * - AXI read port
     - FF
     - input setup
     - 34.9
     - 68.8
     - -35.0
     - ``axi_rdata[69]``
     - +1.1
     - +16.0
   * - AXI read port
     - FF
     - input hold
     - 121.7
     - 129.7
     - -8.0
     - ``axi_rdata[60]``
     - +0.0
     - +11.9
   * - AXI read port
     - FF
     - output delay
     - 264.3
     - 277.4
     - -13.1
     - ``axi_araddr[12]``
     - -13.1
     - +0.2
   * - tile job
     - SS
     - input setup
     - 173.6
     - 202.6
     - -35.0
     - ``job_data[51]``
     - +6.0
     - +35.4
   * - tile job
     - SS
     - input hold
     - 182.7
     - 190.7
     - -8.0
     - ``job_data[95]``
     - +0.0
     - +19.4
   * - tile job
     - SS
     - output delay
     - 431.2
     - 452.7
     - -21.5
     - ``job_ready``
     - -21.5
     - +0.0
   * - tile job
     - FF
     - input setup
     - 50.6
     - 84.0
     - -35.0
     - ``job_data[105]``
     - +1.6
     - +17.7
   * - tile job
     - FF
     - input hold
     - 125.7
     - 133.7
     - -8.0
     - ``job_data[14]``
     - +0.0
     - +11.0
   * - tile job
     - FF
     - output delay
     - 238.2
     - 250.0
     - -11.9
     - ``job_ready``
     - -11.9
     - +0.0
   * - triangle setup
     - SS
     - input setup
     - 226.6
     - 259.8
     - -33.3
     - ``tri_ready``
     - +1.7
     - +35.3
   * - triangle setup
     - SS
     - input hold
     - 160.5
     - 168.5
     - -8.0
     - ``tri_ready``
     - +0.0
     - +20.5
   * - triangle setup
     - SS
     - output delay
     - 604.6
     - 634.4
     - -29.8
     - ``tri_data[429]``
     - -29.8
     - +0.8
   * - triangle setup
     - FF
     - input setup
     - 100.3
     - 134.8
     - -34.5
     - ``tri_ready``
     - +0.5
     - +20.1
   * - triangle setup
     - FF
     - input hold
     - 105.4
     - 113.4
     - -8.0
     - ``tri_ready``
     - +0.0
     - +12.8
   * - triangle setup
     - FF
     - output delay
     - 320.0
     - 335.8
     - -15.8
     - ``tri_data[429]``
     - -15.8
     - +0.5
   * - ring
     - SS
     - input setup
     - 1395.7
     - 1430.7
     - -35.0
     - ``ring_in_data[18]``
     - +0.1
     - +72.9
   * - ring
     - SS
     - input hold
     - 34.8
     - 42.8
     - -8.0
     - ``ring_in_data[8]``
     - +0.0
     - +17.2
   * - ring
     - SS
     - output delay
     - 282.9
     - 296.9
     - -14.1
     - ``ring_out_data[36]``
     - -14.1
     - +0.2
   * - ring
     - FF
     - input setup
     - 670.6
     - 705.6
     - -35.0
     - ``ring_in_data[44]``
     - +0.0
     - +36.2
   * - ring
     - FF
     - input hold
     - 29.3
     - 37.3
     - -8.0
     - ``ring_in_data[8]``
     - +0.0
     - +8.8
   * - ring
     - FF
     - output delay
     - 143.0
     - 150.1
     - -7.1
     - ``ring_out_data[36]``
     - -7.1
     - +0.2

The view's setup and hold arcs leave out the SDC's clock uncertainty (35 ps setup, 8 ps
hold), and its clock-to-output arcs leave out the 5% late and early derates. A chip that
times the block from its views must therefore apply its own uncertainty to the block's
ports and a 5% cell derate to the block's clock-to-output arcs; without them the views are
up to 35 ps optimistic on input setup and about 5% optimistic on output delay. Taken without
the uncertainty and the derates, flat timing and the views agree within a few ps, except
that the views read input setup up to 6 ps pessimistic on the inputs of the largest fan-out
(``job_valid``, ``axi_rvalid``, ``axi_arready``); the cause of that was not found.

The views leave out:

* the crossings between ``clk_core`` and ``clk_ring``, which are internal and bounded by the
  block's own SDC (1,176 ps each way). These are the exceptions with ``-to`` that the
  router's warning names when it writes the views;
* shift mode: the views are written in the functional mode with ``scan_en`` and
  ``test_mode`` at 0, so the scan ports carry functional arcs only, and shift timing at the
  chip must be checked flat or from the block's shift SDC;
* real corner timing of the SRAMs, whose single typical view serves every corner with the
  10% derate of the block's constraints. Figures through the SRAMs are estimates.

Hold at the chip should keep 4 to 6 ps of margin over the views, since flat timing of a
block inside a chip has read that much worse than the block alone.

Scan
----

There are 32 scan chains between ``scan_in[k]`` and ``scan_out[k]``: chains 0 to 29 in
``clk_core`` and chains 30 and 31 in ``clk_ring``. The kit's scan flip-flop has only an
inverted output, so a chain may invert its data; ``build/layout/scan_chains.txt`` gives the
order, length and polarity of every chain. In shift mode ``scan_en`` and ``test_mode`` are
1, both clock ports take the shift clock, and the reset synchronizers are bypassed by their
ports.

From release 1.2 each chain begins and ends at flops near its own pins, and the wire from
each scan pin to its chain is cut into pieces of at most 20 um by buffers. No pin moved:
every pin of releases 1.0 to 1.3 stands at the same place on the same layer, and no pin
changed its function apart from ``tri_data[433]`` (see Interface revision). The order and
length of the chains changed, so test patterns must be generated again from the
``scan_chains.txt`` of the release in use.

Spare cells
-----------

The block holds 96 groups of spare cells for changes in the metal layers, and no spare is
in use. The specification gives their mix and placement under Floorplan, Spare cells.
Every spare instance and tie net is named ``spare_gNNN_*``. The spare gates' outputs are
open and their inputs tied, so they add leakage only. The 192 spare flip-flops hang on
the ungated ``clk_core`` tree, which they load like the block's own registers, and they add
about 0.6 mW of clock and register power at TT while the block is idle (run r12). They are
on no scan chain and are missing from ``scan_chains.txt``. A chip-level ECO that uses a
spare flip-flop must add it to a chain in metal if scan coverage of its logic is needed.

Interface revision
------------------

The block carries interface revision 2: ``tri_data[433]`` is ``first_of_tile`` and ``ID``
reads 0x424C4D02. Releases 1.0 to 1.2 carry revision 1, in which bit 433 is reserved and 0
and ``ID`` reads 0x424C4D01. Release 1.3 carried revision 2 as a change in the metal layers
on release 1.2's base layers, on eight spare gates of groups 72 and 3, and kept 1.2's pins,
outline, clock tree and scan chains.

Software
--------

A configuration is written into the staging registers over the ring and applied by writing
1 to ``CONTROL.COMMIT``. A commit that is not answered was refused because a copy is still
pending, and must be retried, as for any unanswered ring slot. Between frames whose vertex
data changes at the same addresses, ``CONTROL.FLUSH`` empties the vertex cache.

Software that must serve both interface revisions reads ``ID`` before it relies on
``first_of_tile``.

32-tag derivative
-----------------

``blm_t32`` is the same block with 32 vertex-cache tags (Bin list merger specification,
32-tag derivative). Its ports, interfaces, budgets, clocks, resets, scan and power grid are
those of ``blm`` above, and a chip takes it as a new block with a LEF of its own.
``make views DESIGN=blm_t32`` writes its hand-off set into ``build/t32/views``, at 1.000 ns.
Figures from run r52 (release 1.7, commit a643225).

The die is 241.920 x 194.400 um (47,029 um\ :sup:`2`), with the core 2.16 um inside each edge
(237.600 x 190.080 um, 88 rows). The pins keep ``blm``'s edges, layers, order and places along
each edge: the 203 west and 236 south pins have ``blm``'s coordinates, and the 450 east pins
lie 2.592 um and the 66 north pins 2.160 um further out, on the new edges. The supply bumps
keep the pitch and pad of ``blm`` on the larger die: 40 bumps of each rail, starting at
(8.460, 9.700) um.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1,000 MHz
     - 850 MHz
   * - Setup at SS, TT, FF (functional mode)
     - +50.3, +166.5, +224.5 ps
     - +226.3, +342.5, +400.5 ps
   * - Hold at SS, TT, FF
     - +27.5, +14.9, +9.6 ps
     - the same
   * - Setup in shift at SS, TT, FF
     - +5.844, +6.218, +6.428 ns
     - the same
   * - Standard-cell power, full load (sign-off, TT)
     - 23.76 mW of 134.0 mW in all
     - 20.24 mW of 114.3 mW in all
   * - Idle share of standard-cell power (``check-idle-power``)
     - 9.78%
     - 9.95%
   * - Static IR drop, worse rail
     - 1.99%
     - 1.70%

The mean insertion delay of ``clk_core`` aims at ``blm``'s published figures (section Clocks),
so that one clock plan of the chip serves both blocks. Two populations are measured:

.. list-table::
   :header-rows: 1

   * - Measure
     - Population
     - SS (ps)
     - FF (ps)
   * - Flow (FLW-0961), held within 5 ps by ``make check-insertion``
     - all 15,114 registers of ``clk_core``, spare flip-flops included
     - 285.2 (268.4 to 302.0)
     - 177.8 (166.3 to 190.1)
   * - Sign-off ``clocks``, mean clock arrival
     - the registers on port paths
     - 286.8
     - 179.4

The trunk takes the flavours R/SL on its two levels of one buffer each, which puts the flow's
means within 1.9 ps of the published figures. The skew of ``clk_core`` is 32.4 ps at SS
(sign-off), the port skew 15.6 ps, and the clock slew at a register at most 42.9 ps.
``clk_ring`` reaches its 905 registers at 114.5 ps at SS and 66.8 ps at FF (flow).

Known limits and open items
---------------------------

Release 1.7 passed sign-off at both grades and every project step, for ``blm`` in run r51
and for ``blm_t32`` in run r52. The items below are known and not closed by a check. The open
items can still be closed by later work on the block, and the known limits are properties of
its models, views and checks that a chip must allow for.

Open items
~~~~~~~~~~

The starting utilization of ``blm`` is 52.3% against the floorplan's 52%, and every layer of
the layer RC table lies within 2.9% of extraction. What stays weak in ``blm``:

* The largest arrival difference under the layer RC table is -4.70% (``tri_data[0]``), 0.3%
  inside the limit of 5% and the nearest of these items to its limit. ``rc-check`` on each
  later layout decides.
* Sign-off's mean clock arrival of ``clk_core`` at the port registers lies 3.8 ps over the
  published figure at SS and 3.7 ps at FF, where the flow's mean over all registers, which
  the project step holds, lies within 1.2 ps (see Clocks). The offset between sign-off and
  the flow is not modelled.
* Hold at FF is +8.2 ps, on the scan input ``SI`` of
  ``g_level[7].u_decoder.g_landing[0].data[57]`` from ``u_merge.g_middle[1].u_node.slot[0][32]``.
  The path was not traced.

The global-route stage of the derivative ``blm_t32`` gives every register whose output net
reaches more than 20 um toward an output port a BUFx4 beside it. Without it, an x1 head
register drove a net that the router laid mostly on M7, and ``tri_data[429]`` read 7.45% later
under extraction than under the global-route estimate (run r33). In run r52 30 registers took
one, the largest arrival differs by -3.13% (``tri_data[257]``) and every layer by at most
1.8%.

What is weak in the derivative ``blm_t32``:

* Hold at FF is +9.6 ps and at TT +14.9 ps, on the tile-job input ``job_data[4]`` to the skid
  register ``u_intake.g_skid[1].held[4]``. Sign-off times the input from the clock pin of one
  port register (165.3 ps at FF), and the skid register, behind its entry clock gate, is
  clocked 22.4 ps later, which takes more than half of the 41.3 ps data path. The margin is set
  by the gated branch's lateness, not by the data path.
* Sign-off's mean clock arrival at the port registers is 286.8 ps at SS and 179.4 ps at FF,
  1.7 and 3.5 ps over the published figures. The flow's mean over all registers, which the
  project step holds, is 285.2 and 177.8 ps.
* Its scan end flops need 150 ps of slack where ``blm``'s need 250 ps, because at 250 ps
  chains 23 to 29 ended up to 184 um from their pins. Why the registers near those pins keep
  less slack at 32 tags was not traced.
* The all-pinned wait of the tag lookup cannot be reached at 32 tags, so no test of the
  derivative covers it; the 16-tag bench does.

Three power measures were planned for release 1.4, and only the first, the entry clock
gates, was made. The tree stage was set for the published insertion delay rather than for
fewer or smaller stages. Twelve trials of its cells and leaf cluster sizes found no smaller
tree within the insertion window, and the kept tree has 775 buffers against release 1.3's
641, at 0.14 mW more than the default tree. Recovery after routing (downsizing, threshold
swaps, cheaper hold cells) was not made, because the goal was met with 4.7 mW to spare and
a weakened cell on a long net is a risk to the layer RC arrivals.

The tag array's handles (0.26 mW) and the crossbar's fill data register (0.13 mW) hold their
value at full load and are not gated. The tag allocation cannot be predicted a cycle ahead,
and the fill register was not taken up.

With the branches of the entry gates, the skew of ``clk_core`` at SS grew from 39.9 to
55.0 ps and the hold buffers from 2.37 to 4.24% of the cell area in release 1.4 (49.8 ps and
3.85% in release 1.7). Both are inside their limits and were not reduced.

The mean insertion delay rests on the tree setting of 60 sinks a leaf cluster, which the
twelve trials of release 1.4 found, and on the trim of release 1.5: the routed block's clock
trunk (the buffer levels that every register's clock passes) takes the threshold flavours
whose means lie nearest the published 285.1 and 175.9 ps. ``make check-insertion`` holds the
flow's mean within 5 ps of the figures in section Clocks, in ``make signoff`` and on every
kept layout. A new netlist moved the mean by up to 15 ps before the trim (release 1.5's
trials), so the trim's range, not the tree setting, is what keeps it in the window.

The mutant check of the sign-off command lists survivors in the forced opening of the gates
(``admitting`` inverted, run r20). They change no output, and its prover could not model
the design. Its bars are met (29 of 30 and 19 of 20 in r22), and the project's gate mutants
catch both kinds (Verification, Own checks).

The changes of setup and hold slack against release 1.3 were not traced path by path. The
record of run r22 gives the worst paths of both releases.

``make ci`` took 51 minutes on a clean clone of 7cc38e9 in release 1.4. In release 1.5 its
steps run side by side within the thread count, and the two mutant sets of the project moved
to ``make signoff``: 665 s on a fresh clone of 4fa80f1 and 685 s on 598b046 with an empty HOME (Verification,
Running the flow and the checks).

Known limits
~~~~~~~~~~~~

The SRAMs have typical views only. Timing through them is derated by 10% at every corner
and is an estimate, and so is their share of the power.

The layer RC table prices every wire of a layer alike. Lone wires in channels and over
macros therefore read high under the estimate (runs r07, r12, r16), and a weak cell on a
long net reads late (run r20). With the output paths sized to 60 ps of slew, the largest
arrival difference lies inside the limit of 5% (see Open items). Without that sizing, r20
read +8.69%.

A spare flip-flop that an ECO uses is on no scan chain, so its logic drops out of the scan
coverage unless the ECO adds it to a chain in metal (see Spare cells). The project has no
fault simulation that measures this.

The timing views leave out the clock uncertainty, the output derates, the crossings and
shift mode. Timing views against flat timing says how a chip must treat each of them.

Shift-mode power was not measured, and the block was built and checked in orientation N
only.

The DRC deck of the sign-off command runs on a sample of 96 of the die's 480 windows in each
run. In DRC and LVS the SRAMs are black boxes, taken as their LEF pins.
