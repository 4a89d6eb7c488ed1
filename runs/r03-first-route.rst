r03: clock tree, routing and the first sign-off checks
======================================================

The netlist of commit 162533e (16 tags) was placed and taken through the clock tree,
global and detailed routing, fill, GDS and the hand-off views. A rerun on the same placement
gave identical figures.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - Setup FF (ps)
     - Hold SS (ps)
     - Hold FF (ps)
     - Margin setup / hold (ps)
   * - placement, ideal clocks
     - 70.3
     - 366.2
     - -5.4
     - -6.2 (shift -7.3)
     - 25 / -20, met
   * - clock tree
     - 82.4
     - 336.6
     - 35.0
     - 15.0
     - 20 / 15, met
   * - global route (83.0 / -14.1 before repair)
     - 100.5
     - 323.2
     - 39.3
     - 10.1
     - 10 / 10, met
   * - routed, extracted
     - 104.7
     - 351.8
     - 39.6
     - 10.3
     - 0 / 0, met

Sign-off checks run on that layout: slack, electrical, clocks, routing, placement, macros,
grid, parasitics and lvs passed (setup 112 ps, hold 11.9 ps as sign-off reads them). drc
failed on two rules of the power grid's via stacks between M5 and M8: M6.W.2 (344
markers, M6 pads of 0.054 x 1.536 um) and V7.M7.EN.1 (39 markers); the deck ran on 100 of
500 windows.

Four faults were found on the way and fixed in the scripts:

* The router dropped vias onto the R0 stream buffers' pins that shorted to the SRAM's own
  supply stripes (312 shorts); M5 is now blocked over macro pins while routing.
* The timer did not take the extraction by itself, which showed a false -19 ps hold; the
  SPEF is now written and read back, and the SDC read after it, so each port's reference
  register is chosen as sign-off chooses it.
* The first sign-off failed shift-mode hold on 288 endpoints (ring-to-core crossings and
  reset removal); every stage now repairs and judges both modes.
* ``scan_en`` and ``test_mode`` are held by case analysis, so repair skipped their slews and
  23 pins broke the slew limit; repair now runs with the holds lifted.

The clock tree has 559 buffers. After routing, ``clk_core`` reaches the registers at 252 to
283 ps at SS, ``clk_ring`` at 139 to 146 ps. Each SRAM clock pin hangs on a buffer pair from
its gate's subtree, so the SRAMs are clocked 33 to 62 ps (SS) ahead of the registers that
drive them; 58 hold buffers sit at SRAM inputs, where an earlier try with the pins on the
tree's nets needed 1,214. Hold buffers in all: 5,234 cells, 3.1% of the cell area. SLVT:
2.0% of instances. No global-route overflow, no router violation, 552 mm of wire.
