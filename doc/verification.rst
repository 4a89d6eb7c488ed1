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
       ``level0_empty``, address carries, counters past 2\ :sup:`16`, ``tri_ready`` held
       low on a waiting END and after each accepted END, so that the next tile's first
       transfer waits across the boundary (case setting ``boundary_hold``)
   * - ``config``
     - ``VERTEX_BASE`` and vertex data changes by ``COMMIT`` and ``FLUSH``, commits during
       traffic, refused commits retried, jobs waiting in the port buffer across commits
   * - ``errors``
     - error responses on fills and list bursts, kind 3, a block ending in a primitive,
       sequence errors, back-to-back short tiles (a first transfer accepted in the cycle
       after an END), an empty tile, over 2\ :sup:`16` tiles
   * - ``reset_core``, ``reset_ring``, ``reset_min``
     - each reset alone in mid-traffic, the first access after each reset, both resets at
       their minimum length alone and together, test mode after a ring reset; in
       ``reset_core`` also three core resets while triangle setup holds a transfer (on a
       primitive with eight more transfers of its tile behind it, on a tile's first
       transfer, and on the END of a tile with primitives); in ``reset_ring`` also a commit
       held behind a tile that ``tri_ready`` holds until three core cycles into a ring
       reset, which drops the copy, and the waiting job run with the old configuration
   * - ``sweep`` (core, ring, both)
     - a reset started in each cycle of the configuration and status handshakes
   * - ``cache``
     - with ``tri_ready`` held high: 16 vertex blocks cycled from reset, a 17th block that
       replaces the first block read although that block was used last, 17 blocks cycled
       after a ``FLUSH``, and the bank conflict patterns of three indices on cached blocks
       (32 and 33 blocks in the 32-tag derivative's case)

Every run checks the counters of tiles, primitives, sequence errors, list errors and conflict
cycles exactly, and hits plus misses against the primitives. A pass of a case may also give
its number of fills, which the bench counts at the AXI port. The model derives it from the
replacement rules of the Interface chapter, and the generator refuses a pass where those
rules leave it to timing. Every pass of ``cache`` gives one, and so that run also checks the
miss counter.

All twelve runs pass in Verilator and in the four-state simulator (``make bench``,
``make bench-sim``). In Verilator the twelve runs take about 7 s together in ``make bench``
on this machine, after about a minute to build the bench, against a budget of 40 s. ``make xcheck`` runs a short
four-state simulation from a random start with the clock gates closed, and checks that no
control output is unknown after reset. It was seen to fail on a copy with an output register
left without reset. It is a step of ``make ci`` and of ``make signoff`` for each design.

Tile boundaries and ID
----------------------

The model sets ``first_of_tile`` on the first transfer of every tile, and the bench compares
it, with bits 447:434 at 0, on every transfer of every run. Every read of ``ID`` expects
0x424C4D02, which is written out in the bench rather than taken from the package, so a
wrong ``BLOCK_ID`` fails. The runs ``reset_core``, ``backpressure`` and ``errors`` hold the
cases aimed at the flag (see Runs), and each fails if its case did not happen. When
revision 2 was made for release 1.3, the bench was seen to fail all twelve runs on revision
1's RTL (``ID`` reads 0x424c4d01) and on revision 1's RTL with only ``BLOCK_ID`` raised
(``first_of_tile`` 0 on the first transfer).

``make revision2-mutants``, a step of ``make signoff``, applies 44 hand-written mutants of this
logic, one at a time, to copies of ``rtl/`` and runs the bench on each until a run fails or
times out (120 s), with ``reset_core``, ``backpressure`` and ``errors`` first. Twelve
mutants change the flag: the reset value and the lost reset, the flag loaded on
``tri_valid`` alone, on ``tri_ready`` alone or on the head's load enable, the load inverted,
stuck at 0 or 1 or taken from the entry that comes in, the hold cleared or set, and the
flag moved to bit 447. The other 32 each invert one bit of ``ID``. The target fails unless
every mutant is caught, and a mutant whose edit changes nothing or that does not build
counts as not caught. In release 1.3 all 44 were caught, most by ``reset_core``.

Coverage and mutants
--------------------

Run with the sign-off command, first alone (``--only bench,coverage,mutants``, run h1_mut in
the run table) and then in the whole runs r08 and r09, on the frozen RTL with the twelve
runs: 100% of lines (767) and of branches (339), 30 of 30 mutants over all modules and 20 of
20 in control logic caught, with one more control mutant proved equivalent. No mutant
survives. These figures were taken on interface revision 1. Every whole sign-off run
measures coverage and runs the mutants again on the design as it stands.

On the derivative, runs r33 and r39 (sign-off at 1,000 MHz) drew the same mutants, and each
reached 100% of lines and branches and
caught 29 of 30 mutants over all modules (5 of them by a hang) and 19 of 20 in control logic,
with four more proved equivalent. Its two survivors are the forced openings of the entry clock
gates (``admitting`` inverted in ``rtl/blm.sv`` line 105 and in ``blm_core_control``), the same
kind that release 1.5's draw leaves and that the gate mutants catch. No mutant of the
victim-found term (``victim_found`` in ``blm_vcache_tags``) was drawn. A victim is always found
at 32 tags (Bin list merger specification, 32-tag derivative), so the stuck-at-1 mutant of that
term changes no output of the derivative and would survive for that reason. The wait that the
term controls is reachable at 16 tags, and the 16-tag bench keeps it.

The entry clock gates were added after those runs. A mutant of their enables that opens a
gate too often changes no output and passes the bench, and the mutant check of the sign-off
command listed survivors of this kind in the enables. Its prover could not model the design,
so they were left in the list. The gate mutants (Own checks) are written for this class.

The earlier whole run r06 (full2, eleven runs) left four survivors, because the
interface then left the replacement order and the conflict count to timing and allowed a
core to take a copy during a ring reset. Each now fails a run, which was repeated from its
command file in run h1_mut:

.. list-table::
   :header-rows: 1
   :widths: 10 40 15 35

   * - Mutant
     - Change
     - Run
     - Failure
   * - 13
     - the core never sees the ring reset
     - ``reset_ring``
     - the job behind the dropped copy runs with the new ``VERTEX_BASE``
   * - 14
     - the search position never reaches the last cache entry
     - ``cache``
     - 64 fills for 16 blocks cycled, 16 expected
   * - 21
     - cache entry 0 never replaced
     - ``cache``
     - 64 fills for 16 blocks cycled, 16 expected
   * - 102
     - conflict counter counts a second cycle for indices such as (2, 10, 2)
     - ``cache``
     - conflict counter 126, 99 expected

Own checks
----------

The sign-off command covers the rest of the function. The project's own scripts cover what
it does not measure: scan shift through every chain of the netlist (``make check-scan``),
the SLVT share (``make check-vt``), the hold-buffer area (``make check-hold-area``), idle
against full-load power of the standard cells (``make check-idle-power``), the floorplan and
scan targets (``make check-floorplan``), the layer RC fit (``make rc-check``) and the timing
views against flat timing of the ports (``make check-abstract``). Each was seen to fail once
on a broken input. ``make signoff`` runs all of them on the layout that it builds. There
``make check-abstract`` also compares the LEF with that of release 1.3 pin by pin, and
requires a copy with one pin moved to fail. The derivative's LEF is compared with its own
base, which ``DESIGN`` selects.

The idle power check and the power tables judge one speed grade at a time. ``GRADE=1000``
(the default) selects ``designs/blm_1000.json``, ``GRADE=850`` selects ``design.json``, and
``DESIGN_FILE=`` names any other design file. With ``DESIGN=blm_t32`` the two grades select
``designs/blm_t32_1000.json`` and ``designs/blm_t32.json``. The period of the first clock in
that file, ``clk_core``, is used throughout: the simulator gets it as ``+period_ns`` and the
power run as ``CORE_PERIOD_PS`` (in ps), which the functional constraints take. The idle check reads
the period back from each of its three simulations, measured over 100 clock edges at the
block's port, and from the power tool's ``clk_core`` after the constraints are read. It fails
if any of them differs from the design file's by more than 1%, the bound of the sign-off
command's power check. It was seen to fail at the 1,000 MHz grade with release 1.4's
functional constraints in place of the current ones (``CHECK_SDC=``), whose literal period
of 1,176 ps ignores ``CORE_PERIOD_PS``. The power run then timed ``clk_core`` at 1.176 ns,
17.6% off. ``make power-table`` fails likewise on a sign-off run whose ``clk_core`` period
differs from the design file's, and ``make load-rates`` on a trace whose clock does, which
was seen with a 1.000 ns trace judged at 850 MHz and a sign-off run at 1.176 ns judged at
1,000 MHz.

On release 1.4's finished layout (run r22) the idle check passes at both grades:

.. list-table::
   :header-rows: 1

   * - Grade
     - ``clk_core`` (ns)
     - Idle (mW)
     - Full load (mW)
     - Idle share
   * - 1,000 MHz
     - 1.000
     - 2.45
     - 24.07
     - 10.20%
   * - 850 MHz
     - 1.176
     - 2.13
     - 20.51
     - 10.37%

The figures are standard-cell power at TT on the extracted parasitics, and the limit is 15%.

``make check-insertion`` holds the mean insertion delay of ``clk_core`` at SS and FF to the
published figures (Integration notes, Clocks). It reads the flow's register report
(FLW-0961) in ``build/layout/final.log``, or in the log that ``INSERTION_LOG`` names, such as
the tree stage's ``cts.log``. It fails when either mean differs from the published one by
more than 5 ps, when a corner's report is missing, cannot be parsed or appears more than once,
and when the published table or one of its figures cannot be read. On run r22's final log it
passes (284.0 ps at SS and 175.5 ps at FF, 1.1 and 0.4 ps under the published figures), and it
failed on a copy of the notes with 295.1 ps at SS. It is one of ``make checks``.

``make check-margins`` holds each layout stage to its margin (Integration notes, stage
margins). Each stage writes one margin line (FLW-0960) into its log: placement
(``place_detailed.log``), clock tree (``cts.log``), global route (``route_global.log``),
detailed route (``route_detailed.log``), ECO (``route_eco.log``) and finish (``final.log``).
The check fails when a stage's verdict is ``missed``, when a log or its line is missing, and
when a line cannot be read. A miss listed in ``signoff/pending`` as
``check-margins.DESIGN.STAGE`` is reported as open. With one stage's verdict set to
``missed`` and the finish log removed, it ended "4 met, 0 open, 2 failed" and failed. It is
one of ``make checks``, so ``make signoff`` fails on a missed stage margin.

The merge latency is measured by ``make check-merge-latency``, a short Verilator testbench of
the eight stream buffers and the merge tree. One entry is sent from each level in turn while
every other level shows END, and the cycles from its stream-buffer read to the root's output
must not exceed 7. Every level takes 5 cycles. The check passes only when a copy of the tree
with three stages added behind the root (8 cycles) fails the same testbench; one or two added
stages (6 and 7 cycles) stay within the limit.

The entry clock gates are checked by ``make check-gates``. It builds the testbench, unchanged,
inside a wrapper (``scripts/gates/gate_check.sv``) that compares, in every cycle after the
first reset, the enable register of each entry gate with the value that the Entry gates
section of the Bin list merger specification gives from the cycle before, forced opening
included. Every one of the twelve runs must end with ``BENCH PASS`` and ``GATE PASS``, and a
run in which no cycle was compared fails.

``make gate-mutants`` runs the gate check and then thirteen mutants of the enables. Each is an
edit of one RTL file, applied to a copy of ``rtl/`` and built with the wrapper. The runs
``workload``, ``config`` and ``reset_core`` go first and the other nine follow. A mutant is
caught by the first run that fails the bench or the gate check or exceeds 120 s. A mutant
whose edit changes nothing or does not build counts as not caught, and the target fails
unless all thirteen are caught. It is a step of ``make signoff``.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
   * - ``force_admit_inverted``
     - ``admitting`` inverted in ``gates_force_open``
   * - ``store_valid_stuck``
     - the store enables take the head as valid in the next cycle whenever it is free
   * - ``tile_force_lost``
     - the tile FIFO entries lose the forced opening
   * - ``beat_valid_inverted``
     - the landing enables take ``list_beat_valid`` inverted
   * - ``landing_always_open``
     - every landing gate held open
   * - ``landing_write_off``
     - the landing enables select the beat by the write pointer instead of its next value
   * - ``store_pointer_off``
     - the store enables select the entry by the write pointer instead of its next value
   * - ``config_force_lost``
     - the configuration gate does not open on admission
   * - ``high_carry_lost``
     - the counter gate ignores the carry
   * - ``status_request_ignored``
     - the status gate ignores the request and is held open
   * - ``skid_ready_ignored``
     - the skid enables ignore whether the skid buffer will have room
   * - ``start_always_open``
     - the start block gate held open
   * - ``config_admit_inverted``
     - ``admitting`` inverted in the configuration gate's enable

In a trial all thirteen were caught, twelve by ``workload`` and one by ``backpressure``. The
mutants ``force_admit_inverted`` and ``config_admit_inverted`` answer the two survivors that sign-off's mutant check left in the
forced opening in run r20.

The spare cells are checked by ``make check-spares`` on the finished layout (in ``make
checks``) and by ``make check-spares-placed`` on the placed block (in ``make ci``). It reads
the DEF and the flow's spare settings and requires the set number of groups, each with the
full mix, every spare fixed, every input on its own group's tie net at the specified level,
no spare output on a net with a load, each spare flip-flop clocked from the ``clk_core``
port through buffers alone with no clock gate, and every row site within the reach of a
group. Each run also writes two faulty copies of the DEF, one with group 0 removed and one
with an input of a spare NAND2 taken off its tie net, and passes only when the check fails
on each of them at the item that it breaks. The floorplan and scan-shift checks count the
spare flip-flops apart from the chain flops, and fail if a chain runs through a spare.

The floorplan check's ``scan_ends`` item follows each scan pin's net through buffers and
inverters to the chain's first or last flop and requires every piece of wire, from pin or
cell centre to the next cell centre, to be at most 20 um (``SCAN_END_REACH_UM``). It runs on
the placed block (``make check-floorplan``, in ``make ci``) and on the finished block
(``make check-floorplan-final``, in ``make signoff``), where the hold buffers have been
added. It was seen to fail on release 1.1's finished layout, whose chains reach their pins
in single pieces of 37 to 46 um (scan_in[0] 43.2 um, scan_out[0] 45.7 um), and to pass on
trial t10 (longest piece 18.3 um). On the finished block the placed-utilization item counts
filler cells as free sites.

``make rc-trace RC_DATABASE=... RC_TRACE_ENDPOINTS="..."`` sets the worst setup path to each
named endpoint under extraction beside the same path under the global-route estimate, stage
by stage, with each net's length by layer in the global and the detailed route. It reads the
extraction of the last ``rc-check`` on the same database. The delay of a stage includes the
wire delay from the net before it, so a late wire shows on the stage after its net.

32-tag derivative
-----------------

The derivative (``blm_t32``, selected by ``DESIGN=blm_t32``) is verified with the same
twelve runs, model and bench as the released block. The model and the case generator take
the tag count (``--tags``, 16 to 32, where 32 is the 256 bank rows over the eight rows of an
entry). ``python3 tests/make_cases.py --tags 32`` writes into ``tests/cases/t32/`` only the
cases whose text differs at 32 tags, which is ``cache.case`` alone. ``--check`` compares the
16-tag cases with the generator's output, and every one of them comes out unchanged byte for
byte. ``--check --tags 32`` does the same for the derivative's folder.

.. list-table::
   :header-rows: 1

   * - ``cache`` pass
     - Blocks
     - Fills at 16 tags
     - Fills at 32 tags
   * - 0
     - one block for each tag, cycled from reset
     - 16
     - 32
   * - 1
     - the same blocks in another order
     - 0
     - 0
   * - 2
     - one block more, which replaces the first block read, and the first block again, which
       replaces the second
     - 2
     - 2
   * - 3
     - one block more than the tags, cycled three times after a ``FLUSH``
     - 51
     - 99
   * - 4
     - bank conflict patterns on cached blocks
     - 0
     - 0

Pass 1 needs all 32 blocks of pass 0 resident, which the released block cannot hold, and
pass 3 touches 33 distinct blocks, so the derivative's cache evicts. The 16-tag case run on
the 32-tag build fails ("pass 2 read 1 vertex blocks, expected 2 fills"), so the derivative
needs its own case.

The locked bench (``tb/blm_tb.sv``) reads its cases from ``../tests/cases/`` beside its own
folder (it uses ``__FILE__``), so it cannot read a folder under ``tests/cases/``. For the
derivative, make builds a byte-equal copy of the bench at ``build/t32/tb/blm_tb.sv``, beside
``build/t32/tests/cases/``, which holds ``tests/cases/*.case`` with ``tests/cases/t32/``
laid over them (target ``bench-copy``). ``make check-bench-copy`` compares the copy with
``tb/blm_tb.sv`` before every use and fails if they differ, which was seen on a changed copy.
The derivative's design files and every project step that runs the bench name the copy: the
bench, the gate check and gate mutants, the revision-2 mutants, the load trace and the idle
power check. The merge latency check, the four-state check and the scan shift check use
their own testbenches, built with the derivative's define.

``make check-tags`` counts the handle flip-flops of the design's netlist after global
placement (``scripts/check_tags.py``) and requires 16 for each tag entry, 256 for ``blm``
and 512 for the derivative. Run with the wrong count on either netlist it fails.

``make ci`` runs these steps on the derivative beside those on the released block:

* sign-off's lock, design and bench at 850 MHz (``signoff/blm_t32.toml``)
* the flow through global placement, equivalence of the placed netlist and sign-off's
  early check
* detailed placement and the floorplan and scan check (``check-floorplan``)
* ``check-tags``

The derivative's sign-off configurations (``signoff/blm_t32.toml`` and
``signoff/blm_t32_1000.toml``) include its locked limits (``blm_t32.limits.toml`` and
``blm_t32_1000.limits.toml``). Its whole sign-off is still to come.

Running the flow and the checks
-------------------------------

``make help`` lists every target by group. Every target writes into ``build/``, which may
be a link to a scratch disk, and ``THREADS`` sets the threads of every tool (default 4).
``DESIGN=blm_t32`` selects the 32-tag derivative for every target, which then writes into
``build/t32/`` (``designs/designs.mk`` lists what the variable selects).
``make picture`` is the one target that writes into the repository. It needs a finished
layout (``make final``) and overwrites the committed picture.

.. list-table::
   :header-rows: 1

   * - Command
     - Does
   * - ``make check-setup``
     - reports each tool, NumPy or platform that is missing, and prints one line when all
       are found
   * - ``make ci``
     - the test command that CI runs, its steps side by side within ``THREADS``: sign-off's
       source checks, bench, coverage and mutants at 1,000 MHz, its lock, design and bench
       at 850 MHz, the merge latency check, the flow through detailed placement,
       equivalence of the globally placed netlist, the early sign-off checks, the floorplan
       check and the spare-cell check on the placed block. Each step's log is in
       ``build/ci``. Its last line gives the steps passed and failed. On a clean clone of
       4fa80f1 with an empty HOME it ended "9 passed, 0 failed" after 665 s, and after 685 s on
       598b046 (.ci/run, release 1.5), both before the derivative's steps were added. With
       them (16 steps) it ended "16 passed, 0 failed" after 905 s on c45fb68 (release 1.6,
       idle cores). With the four-state check of each design (18 steps) it ended "18 passed,
       0 failed" after 548 s on 9b46d21 (release 1.7, idle cores); the longest steps are
       ``ci-signoff`` (351 s) and the early checks (202 and 196 s). The
       steps of the derivative are listed under 32-tag derivative. The two mutant
       sets (``revision2-mutants``, ``gate-mutants``) are steps of ``make signoff``.
   * - ``make check-tags``, ``make check-bench-copy``
     - the tag entries of the placed netlist, and the derivative's bench copy against
       ``tb/blm_tb.sv`` (``make bench-copy`` builds the copy and its cases)
   * - ``make bench``, ``make bench-sim``
     - every bench run, in Verilator and in the four-state simulator (about a minute to
       build the Verilator bench, then a few seconds)
   * - ``make check-gates``, ``make gate-mutants``
     - every bench run with each entry clock gate compared, cycle by cycle, with its
       specification, then the mutants of the enables, each of which must be caught
   * - ``make synth``, ``make place``, ``make route``, ``make final``
     - synthesis, floorplan and placement, routing, the finished block (``make final``
       after ``make ci`` takes about 4 minutes)
   * - ``make views``
     - the hand-off views in ``build/views`` (GDS, LEF, Liberty and SPEF for SS, TT and FF,
       routed netlist, SDC for each mode)
   * - ``make power-run``, ``make power-table``, ``make load-rates``
     - sign-off's power check alone into ``build/signoff/power``, its figures by share, cell
       class, unit and register group (``POWER_RUNS=NAME=RUN=NETLIST ...`` sets several
       layouts side by side), and the load rate of each register group in the workload's
       full-load window, from a trace of the RTL
   * - ``make rc-check RC_DATABASE=build/layout/final.odb``
     - the layer RC table against extraction on a routed layout. After it, ``make rc-trace
       RC_DATABASE=... RC_TRACE_ENDPOINTS="tri_data[153]"`` sets a path under extraction
       beside the same path under the estimate, stage by stage.
   * - ``make check-floorplan-final``
     - the floorplan and scan targets, chain ends included, on ``build/layout/final.def``
       (``check-floorplan`` checks the placed block, in ``make ci``)
   * - ``make check-spares``
     - the spare-cell groups of ``build/layout/final.def`` against the flow's settings, then
       two faulty copies that must fail (``check-spares-placed`` does the same on the placed
       block, in ``make ci``)
   * - ``make check-abstract``
     - the timing views against flat timing of the ports at SS and FF. In ``make signoff``
       it also compares the LEF with release 1.3's (``scripts/abstract/release-1.3.lef``)
       pin by pin, and requires a copy with one pin moved to fail.
   * - ``make report-paths``
     - after a sign-off run, the worst paths of each mode at SS and FF and the worst
       register-to-register paths of ``clk_core``
   * - ``make signoff THREADS=8``
     - first deletes the kit, synthesis, layout, views, checks and RC results in
       ``build/``, then builds the block to GDS and views, and runs the whole sign-off and
       every project check on the same layout. ``SIGNOFF_ARGS=--record`` writes the run's
       figures into ``runs/signoff.csv``.
   * - ``make picture``
     - a picture of ``build/layout/final.def`` into ``doc/images/layout.png``

Some lines in the output of ``make ci`` are expected: SIGNOFF PARTIAL (only some checks
run), ``lock`` not applicable in a clone without the locked limits beside it, ``added
stages: BENCH FAIL`` (the merge latency check's copy that must fail), the mutants' verdict
lines ``caught by ...: BENCH FAIL`` or ``GATE FAIL`` (each mutant must fail), and the
router's warnings about the kit's SRAM-flavour cells, which the flow does not use, and
about grid vias at the ends of the rows (excerpts in ``tools/logs``).

``make -n`` is not a dry run for ``signoff``, ``ci``, ``checks`` and
``check-merge-latency``, because their recipes call make again, so make runs them.

``make signoff`` builds the layout once at 1,000 MHz, signs it off for ``blm_1000`` and then
for ``blm``, the second beside the project's checks, and ends with the power tables of both
grades. That of release 1.7 for ``blm`` (run r51, 74 minutes) and for ``DESIGN=blm_t32`` (run
r52, 73 minutes, side by side) each end with ``signoff: 0 of 15 steps failed``; the first
runs of 1.7's RTL, r49 and r50, ended with ``signoff: 1 of 15 steps failed`` (the gate check's
own core and both-reset sweeps). That of release 1.6 for ``DESIGN=blm_t32`` (run r39, 140 minutes) and for ``blm`` (run r40,
137 minutes, side by side) each end with ``signoff: 0 of 14 steps failed``; the first cut of
1.6, r33, ended with ``signoff: 1 of 14 steps failed`` (layer RC arrivals). That of release 1.5 (run r30, 124 minutes) ends with ``signoff: 0 of 14 steps
failed`` and SIGNOFF PASS at both grades; its first run, r27, ended with ``signoff: 3 of 14
steps failed`` (starting utilization twice, layer RC on M6). ``make signoff`` of release 1.4 ends with ``signoff: 0 of 8 steps failed``, that of release
1.3 (at its commit) with ``signoff: 0 of 9 steps failed``, and that of release 1.2 with
``signoff: 0 of 8 steps failed``. That of release 1.1 ends with ``signoff: 1 of 7 steps
failed``, the layer RC arrivals of ``rc-check``.

The release run is ``signoff run signoff/NAME.toml --release`` for each grade, with an
``--out`` folder of its own, on the build of the signed-off run and from a commit that carries that run's figures in
``runs/signoff.csv``. Run r23 was made that way on r22's build, from 6059179, and runs r31
and r32 on r30's build, from 2667928; for release 1.6, runs r41 to r44 on r39's and r40's
builds, from d96509e; for release 1.7, runs r53 to r56 on r52's and r51's builds, from
a643225.

To rebuild an earlier release, clone the repository, check out the release's commit, point
``build`` at an empty folder and run ``make signoff THREADS=8``. At release 1.3's commit
(1b9209e) that target rebuilds 1.2, applies the metal-only change and signs off 1.3, and
``make signoff-1.2`` signs off release 1.2 itself. The main line no longer carries that
stage. At eight threads the flow repeats exactly, so the figures equal the release's own,
and the ``record`` check of the sign-off command compares them with that commit's
``runs/signoff.csv`` within 2%. Run r10 rebuilt 1.0 that way, and r14 repeated r12's layout.

The recorded runs used ``THREADS=8``. A trial of release 1.0 at ``THREADS=4`` gave the same
stage figures as r08. Release 1.2's flow at ``THREADS=4`` (trial t11, from r16's netlist)
gave a finished DEF byte for byte equal to r16's. Release 1.1 was not tried at four threads.
