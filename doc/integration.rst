Integration notes
=================

The bin list merger is delivered as a hardened block with its GDS, LEF abstract, Liberty
timing views for the SS, TT and FF corners, the routed netlist, SPEF, and the SDC for each
mode. It is placed once in each of the twelve shader cores.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Requirement at the boundary
   * - ``clk_core``
     - 850 MHz (1,176 ps), from the core's clock tree. In scan shift, 100 MHz.
   * - ``clk_ring``
     - 100 MHz ring clock, asynchronous to ``clk_core``. In scan shift, the same 100 MHz
       shift clock as ``clk_core``.
   * - ``rst_core_n``
     - Asynchronous, active low, at least 40 ns (4 ``clk_ring`` cycles) with both clocks
       running.
   * - ``rst_ring_n``
     - Active low, at least 40 ns with both clocks running.

``rst_core_n`` is also the ARESETn of the block's AXI read manager. The L2 port that the
block talks to must be reset with it, and must drop the block's outstanding bursts, because
the block forgets them. Either reset may be applied alone at any time; the Interface chapter
gives what each does.

Ports and budgets
-----------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge and layer
     - Input and output delay outside the block
   * - AXI read manager (``axi_*``)
     - west, M4
     - 530 ps of the 1,176 ps core period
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
     - 30% of the shift period

The budgets count from the mean clock arrival at the block's registers. Every output comes
from a register and every input goes to a register, so no path runs from an input to an
output. Each input is driven in the SDC by ``BUFx2_ASAP7_75t_L`` and each output loaded with
10 fF.

Power
-----

The block has one supply pair (``VDD``, ``VSS``). The grid has rails on M1 and M2, straps on
M5 that meet the SRAM supply stripes on M4, and a mesh on M8 and M9. The chip must feed each
rail from bumps at 50 um pitch or less, each bump feeding the M9 straps under a pad of 16 um
or more. The block's static drop of at most 3% per rail is computed from those feed points,
and holds only with them. The chip's own drop from the package to the bumps adds to it and
must be budgeted at the chip level.

Scan
----

There are 32 scan chains between ``scan_in[k]`` and ``scan_out[k]``, each within one clock
domain. The kit's scan flip-flop has only an inverted output, so a chain may invert its
data; the chain description delivered with the netlist gives the order and polarity of every
chain. In shift mode ``scan_en`` and ``test_mode`` are 1, both clock ports take the shift
clock, and the reset synchronizers are bypassed by their ports.

Software
--------

A configuration is written into the staging registers over the ring and applied by writing
1 to ``CONTROL.COMMIT``. A commit that is not answered was refused because a copy is still
pending, and must be retried, as for any unanswered ring slot. Between frames whose vertex
data changes at the same addresses, ``CONTROL.FLUSH`` empties the vertex cache.

Estimates
---------

The SRAM views of the kit carry typical timing only. Timing through the SRAMs is derated by
10% at every corner, and every figure that depends on it is an estimate.
