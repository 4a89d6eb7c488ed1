r02: first placement of the full netlist
========================================

The netlist of r01 (32 tags) was taken through the floorplan, global placement and
detailed placement.

The outline came from 9,882 um2 of cells after the scan swap plus 13,483 um2 of macros at
52% utilization: a core of 236.736 x 190.080 um (1.2455:1 after snapping the height to the
2.16 um row and track grid). The core is over 170 um tall, so the two-row bank field was
chosen, with 20 um crossbar channels. The one-row arrangement was also placed once as a
trial (66% utilization, 168 um tall); it placed cleanly and failed only the utilization
check.

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst setup slack (ideal clocks)
     - TNS
   * - global placement
     - +38.2 ps
     - 0
   * - detailed placement (with repair_design)
     - +30.8 ps
     - 0

The worst paths were logic, not wire: the decoder's reservation counter, a chain of seven
full-adder cells (960 ps of cells, 2 ps of wire), and the 32-bit next-block adder from the
intake's start field and the level base. Macro paths had room: stream-buffer read to head
+135 ps, bank inputs +272 ps. Global routing used 11.6% of M2-M7 with no overflow; the
tightest spot, 114%, lay beside the pin edge of one stream buffer and covered 0.1% of the
die.

The floorplan check passed all 16 items, and failed as it should on a copy with a bank
turned and on one with a pin moved. Not run: clock tree, hold repair, routing, IR drop.
