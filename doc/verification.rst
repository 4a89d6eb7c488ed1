Verification
============

The block is verified from its ports by a self-checking testbench (``tb/blm_tb.sv``) written
from the Interface chapter. A Python reference model (``model/blm_model.py``) turns each case
(configuration, memory image, jobs, error responses, configuration changes between passes)
into the expected transfer stream and the exact counters, and ``tests/make_cases.py`` writes
the cases into ``tests/cases/``. The bench drives an AXI L2 model with configurable latency,
gaps, ID interleaving and error responses, a ring master that retries unanswered slots, a job
driver and random ``tri_ready`` back-pressure, and compares every transfer.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Covers
   * - ``workload``
     - idle window, a peak window of over 2,000 cycles inside one tile (``FIGURE
       peak_prims_per_kcycle``), realistic tiles with misses and conflicts; its windows give
       idle and full-load power
   * - ``latency``
     - 200-cycle L2 latency, lists over 128 entries, gates closing between tiles
   * - ``backpressure``
     - back-pressure during fills, exact fill counts from reset, a long level-0 tile then
       empty tiles, all-empty tiles, tile (127, 127) with level-0 start 0x3FFF and
       ``level0_empty``, address carries, counters past 2\ :sup:`16`
   * - ``config``
     - ``VERTEX_BASE`` and vertex data changes by ``COMMIT`` and ``FLUSH``, commits during
       traffic, refused commits retried, jobs waiting in the port buffer across commits
   * - ``errors``
     - error responses on fills and list bursts, kind 3, a block ending in a primitive,
       sequence errors, back-to-back short tiles, over 2\ :sup:`16` tiles
   * - ``reset_core``, ``reset_ring``, ``reset_min``
     - each reset alone in mid-traffic, the first access after each reset, both resets at
       their minimum length alone and together, test mode after a ring reset
   * - ``sweep`` (core, ring, both)
     - a reset started in each cycle of the configuration and status handshakes

All eleven runs pass in Verilator and in the four-state simulator (``make bench``,
``make bench-sim``). ``make xcheck`` runs a short four-state simulation from a random start
with the clock gates closed, and checks that no control output is unknown after reset; it
was seen to fail on a copy with an output register left without reset.

Coverage and mutants
--------------------

Run with the sign-off command (``--only coverage,mutants``) on the frozen RTL: 100% of lines
and of branches, 27 of 30 mutants over all modules and 19 of 20 in control logic caught.
The survivors change nothing that the Interface chapter specifies:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why no port check catches it
   * - 13
     - the core never sees the ring reset
     - the core may then take a copy whose request it had seen, an outcome the interface
       allows
   * - 14
     - cache replacement order
     - changes only the split of hits and misses and the timing
   * - 21
     - cache entry 0 never replaced
     - as 14; the number of entries is not specified at the ports
   * - 102
     - conflict counter over-counts one pattern
     - the interface leaves the conflict count timing-dependent

They stay listed here until the interface specifies the replacement order and an exact
conflict count, which a test could then hold.

Own checks
----------

The sign-off command covers the rest of the function. The project's own scripts cover what
it does not measure: scan shift through every chain of the netlist (``make check-scan``),
the SLVT share (``make check-vt``), the hold-buffer area (``make check-hold-area``), idle
against full-load power of the standard cells (``make check-idle-power``), the floorplan and
scan targets (``make check-floorplan``) and the layer RC fit (``make rc-check``). Each was
seen to fail once on a broken input.
