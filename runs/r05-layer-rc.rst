r05: layer RC fit, three attempts at the arrival check
======================================================

All three were made on the routed block of r04 (``final.odb``), with ``make rc-fit`` and
``make rc-check``. The per-layer fit is a least-squares fit of extracted resistance and
capacitance against each net's routed length per layer, over every routed net.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Layers M2-M7
     - Arrivals beyond 5% (of 200)
     - Mean
     - Largest
   * - 1: least-squares table
     - all within 0.0% (0.7% on a second layout)
     - 66
     - +4.5%
     - +13.1% (tri_data[2])
   * - 2: table of 1, clock tree without its wide-spacing rule
     - within 0.7%
     - 55
     - +4.4%
     - +10.1% (tri_data[133])
   * - 3: table of 1 scaled by 0.96 (R) and 0.955 (C)
     - within 4.5%
     - 16
     - +2.9%
     - +11.1% (tri_data[2])

Timing both parasitic sets on one path showed the cause. On ``tri_data[133]`` the launching
flip-flop's QN net reads 9.5 fF under the global-route estimate against 6.8 fF extracted, and
the slow SDFH output and the port inverter turn that into +52 ps; the clock path adds about
18 ps, through the tree nets near the root, which read 10 to 13% high. The estimate counts
short nets high, by a per-net amount that no per-layer value corrects, and the worst
endpoints are output ports whose paths are short nets at high slew. The per-layer check
passes in every attempt.

The third table is the baseline: it meets the per-layer bound and comes nearest on the
arrivals. The arrival check stays open with its figure in signoff/pending.
