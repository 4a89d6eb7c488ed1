r07: causes of the layer RC arrival misses, and their fixes
============================================================

The table went back to the plain least-squares fit (no scaling), and the arrival check was
taken apart path by path. Each of the 200 worst setup paths was timed twice on the same
layout, once on the global-route estimate and once on extraction, and the difference of
arrival was split by stage into clock and data, wire and cell delay (``make rc-check``, then
path reports of both parasitic sets). Trial layouts t1 to t4 were built with the flow of each
attempt, one full run each, at 8 threads.

On the full2 layout (r06) the clock paths carry nearly all of the difference:

.. list-table::
   :header-rows: 1

   * - Sum over the 200 paths (ps)
     - Clock, wire
     - Clock, cells
     - Data, wire
     - Data, cells
   * - full2, fitted table
     - +3,559
     - +1,182
     - -91
     - -103
   * - t1, clock trunks on M6-M7
     - +448
     - +74
     - -80
     - -35

Short nets are not the cause that r05 named. Over all nets, the estimate reads nets under
1 um at 1.066 times their extracted capacitance, nets of 1 to 2 um at 0.994, and longer nets
at 0.96 to 0.98, and the data stages sum to about zero.

Attempt 1: the layer the clock trunks are given
-----------------------------------------------

The tree's upper nets, which carry its double-spacing rule, were laid by the detailed router
on M6 and M7, but the global router, left free in M4-M7, had put most of their length on M4
and M5, whose resistance per micron is 1.6 times higher. The estimate priced them there:

.. list-table::
   :header-rows: 1

   * - 26 trunk nets of full2 (um)
     - M4
     - M5
     - M6
     - M7
     - R estimate / extraction
     - C estimate / extraction
   * - global routes
     - 445
     - 321
     - 153
     - 74
     - 1.387
     - 1.079
   * - detailed routes
     - 28
     - 82
     - 518
     - 374
     -
     -

The trunks are now held to M6-M7 from the tree onwards (``CLK_TRUNK_LAYERS``), so that the
global routes and every estimate put them where the wires go. On ``tri_data[8]`` of full2 the
wire delay from the root buffer to the first leaf read 15.0 ps against 10.8 extracted, and
from the leaf to the gate 21.6 against 14.8. In t1 the clock share fell to 2.6 ps a path.
The estimate still reads the trunk capacitance about 8% high, since the table knows nothing of
the double spacing; this is left.

Attempt 2: wires along the die's margin
---------------------------------------

The data paths that still missed in t1 each had one net that the estimate read about twice
too heavy. Each ran along the 2.16 um strip between the rows and the die's edge, where it
has no neighbour, so that extraction gives it half the layer capacitance:

.. list-table::
   :header-rows: 1

   * - Net (layout)
     - Wire
     - C extracted (fF)
     - C estimated (fF)
   * - ``net5187`` (t1), driver of ``tri_data[322]``
     - 28.3 um of M2 at y = 1.70 um, below the rows
     - 3.07
     - 7.88
   * - ``net5717`` (t1), on ``scan_out[28]``
     - 56 um of M6 and 37 um of M4 above the top row
     - 9.0
     - 14.6
   * - ``scan_in[25]`` (t2), port net
     - 80 um along the top margin
     - 13.2
     - 16.9

In t2, 66 nets had more than 5 um of wire along the margins, 1,977 um in all, led by the
``scan_in`` port nets. The same nets made the worst hold paths: t2's routed hold at FF fell
16.6 ps below the global-route figure, to -1.5 ps at ``scan_in[25]``. A first blockage of the
whole strips (t3) left 21 router violations, where the pins on M5 are entered by short M4
and M6 wires and where wires at the rows' edge keep spacing to the blockage. The second (t4)
leaves a gap of 0.3 um around each pin and a layer spacing clear of the rows, and routed
clean. Margin wire fell to 315 um, none of it over 7 um in one net, and the hold drop from
global route to the routed block to 3.4 ps.

A probe that was not adopted
----------------------------

The router's estimate can also take the extraction rules and forecast extraction from them.
On full2 that read the arrivals within 0.3% on average, with 3 beyond 5%, but a table scaled
by 1.2 on capacitance gave the same arrivals to the last digit: in that mode the table takes
no part in the estimate, so the check would no longer test it. The flow keeps estimating from
the table.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Layout
     - Per layer (largest)
     - Arrivals beyond 5%
     - Mean
     - Largest
   * - full2, fitted table
     - 0.0%
     - 57
     - +4.07%
     - +11.57% (``scan_out[28]``)
   * - t1, attempt 1
     - 4.8% (M6 C)
     - 2
     - +0.44%
     - +9.31% (``tri_data[322]``)
   * - t2, attempt 1, table refitted on t1
     - 2.8%
     - 4
     - +1.19%
     - +8.45% (``scan_out[28]``)
   * - t4, attempts 1 and 2
     - 2.8% (M2 C)
     - 1
     - +1.22%
     - +5.45% (``scan_out[26]``)

What is left on t4 is of the same kind as attempt 2 but inside the core: lone wires in the
channels between macros and over the bank macros on M5 and M6 (``net5267``, 57 um of M3 in a
channel, 8.7 fF extracted against 11.6 estimated; ``net5133``, M6 over the banks at the
bottom edge). No per-layer value tells a lone wire from a crowded one.

The per-layer fit moves by up to 5% between layouts of the same flow (M6 capacitance 0.149,
0.157 and 0.153 fF/um on full2, t1 and t2), more than its standard error of 0.2% suggests,
because neighbouring layers share most nets and trade their coefficients. A table fitted on
one layout is therefore checked on the next.

The trials ran with the flow's settings of commit d1ec593 or earlier steps towards it; t2
showed the missed routed hold that led to the repair stage on the routed block (hold -1.3 ps
to +12.6 ps with 56 hold buffers).
