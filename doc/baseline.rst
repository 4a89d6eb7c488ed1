Production baseline
===================

The block's flow is handed on as the baseline for later ASAP7 blocks at the slow corner
(SS, 0.63 V, 100 C). Five parts of it carry over unchanged: the technology set-up, the cell
lists, the layer RC table, the stage margins and the spare-cell placer. Everything else in ``flow/`` belongs to
this block (outline, macro and pin placement, grid, clock structure) and is redone for each
new one.

Technology set-up
-----------------

``flow/kit/setup.py`` builds the kit's run-time copy in ``$(BUILD)/kit`` from the installed
ASAP7 platform: the technology and cell LEF of the LVT, RVT and SLVT flavours, the Liberty
of every flavour at SS, TT and FF, the two SRAM views, the platform's wire values
(``setRC.tcl``) and ``kit.tcl``, which every stage script sources for the file lists and the
cell lists. Every copied file is listed with its SHA-256 in ``manifest.sha256``, so a
change of the installed kit shows as a change of the set-up. The SRAMs have a typical view
only, which serves both corners; figures that depend on their timing or power are
estimates.

Cell lists
----------

.. list-table::
   :header-rows: 1

   * - List
     - Contents and derivation
   * - ``usable_lvt.txt``, ``usable_rvt.txt``, ``usable_slvt.txt``
     - The families that synthesis and repair may choose in each flavour. LVT is the main
       flavour, RVT serves paths with slack at the lowest leakage, and SLVT the latest paths
       only, under the 25% share of the specification.
   * - ``clock.txt``
     - LVT buffers and inverters for the tree (BUFx12, BUFx12f and BUFx16f in use), and the ICG that
       the RTL instantiates.
   * - ``hold.txt``
     - The HB delay cells and ``BUFx2`` in RVT first, for the least leakage per ps, then
       their LVT twins. Only hold repair may use them.
   * - ``dont_use.txt``
     - Each excluded family with its reason: fractional sizes, the SRAM flavour, flops
       without a scan twin, falling-edge flops, latches, ICGs outside the RTL, and the
       asynchronous-reset flop outside the reset synchronizers and the four handshake output
       registers.
   * - ``reset_sync.txt``
     - The asynchronous-reset flop, allowed in the reset synchronizers and in the four
       handshake output registers alone (Bin list merger specification, Clocks and domains).

``flow/cells/check.py`` reads a netlist and fails on any cell outside the lists, and on the
asynchronous-reset flop outside those registers.

Layer RC table
--------------

``flow/rc/layer_rc.tcl`` gives resistance and capacitance per micron of M2 to M7. It is a
least-squares fit of OpenRCX extraction (the platform's ``rcx_patterns.rules``) against each
net's detailed-routed length on every layer, over all routed nets of a finished layout,
with a resistance per via beside it. The current table is the fit of run r07's layout. The
estimate makes from it the global-route parasitics that placement, the tree and global
routing repair against. On run r08 (release 1.0), built with it, every layer lay within
1.8% of extraction, and none of the 200 worst setup arrivals more than 5% from extracted
(mean +0.67%, largest +4.44%). On run r16 (release 1.2) every layer lay within 3.6% and the
largest arrival difference was +3.98% (mean +0.55%).

To re-run the fit on another block, route it with this flow and run::

    make rc-fit RC_DATABASE=build/layout/final.odb
    make rc-check RC_DATABASE=build/layout/final.odb RC_TABLE=build/rc/fit/layer_rc.tcl
    make rc-table

``rc-fit`` writes the table into the build folder with the commit in its header,
``rc-check`` compares a table with extraction on the layout (each layer within 5%, and the
arrival of the 200 worst setup endpoints under the global-route estimate within 5% of
extracted), and ``rc-table`` makes the fitted table the flow's. Because the flow uses the
table, a new table changes the next layout a little, so the table should be checked again
on the layout built with it. Between layouts of one flow the fit of a single layer moved
by up to 5% (run r07), far more than its standard error of 0.2%, because neighbouring
layers share most nets and trade their coefficients. The sum over the layers is stable.
Against the same table, the fits of the layouts of releases 1.0, 1.1 and 1.2 (runs r08,
r14, r16) differed by at most 3.0 points in resistance (M2) and 3.9 points in capacitance
(M6); ``runs/r16-release-1.2.rst`` gives the table.

The estimate that ``rc-check`` compares is the flow's own: a global route on a routed
database routes no net, so the check reads the guides that the global-route stage stored.
A setting made only in the check therefore changes nothing, and an arrival miss must be
fixed in the flow. ``make rc-trace`` sets a missed path under extraction beside the same path
under the estimate, stage by stage, with each net's layers in both routes, to find whether
the clock, a layer shift between the routers, or a weak driver carries the difference.

Short nets are not a weakness of the table. An earlier reading (run r05) blamed the arrival
misses on short nets at high-slew outputs, but the estimate reads nets under 1 um only 6.6%
above extraction in capacitance, and the misses came from the clock trunks' layers and from
lone wires (run r07). The table is not good for:

* lone wires, without neighbours on the same layer: along the die's margin, in channels
  between macros, and over macros. Extraction read such nets at 40% to 75% of the
  estimate's capacitance (run r07). The flow blocks the margins, with gaps at the pins, but channels and
  the area over macros are open;
* the clock trunks, whose double spacing lowers their capacitance by about 18% against the
  table, so the estimate reads their cell delays a little late;
* the fast corner's hold on port paths, which follows the same lone wires;
* layers other than M2 to M7, and any rules file but the platform's.

The trunks are held to M6 and M7 (``CLK_TRUNK_LAYERS``) in every stage, because left free the
global router put them on M4 and M5 while the detailed router laid them higher, and the
estimate then read the tree 40% slow (run r07). The hold covers every clock net that drives
only tree buffers, inverters and clock gates, not only those with the spacing rule: the
upper nets of the gated subtrees, left free, put 8 to 13 ps of estimate error on every path
below their gate (run r16's record). A block that keeps its trunks elsewhere must check that
the global and detailed routes agree on their layers.

Weak drivers magnify the small differences that remain. The flow's repairs therefore hold
every output port to 80 ps of slew at SS (``OUTPUT_SLEW_PS``), because timing repair leaves
x1 cells on output paths with slack, and those stages read 15 to 20 ps late (run r16's
record). The port limit alone does not reach the cells further back on the path: release
1.4's first clean run read two output arrivals 7.7 and 8.7% late behind x1 and x2 cells on
8 to 12 fF nets. Every cell between a register and an output port is therefore sized at
global route, one size at a time, until its slew at SS is within 60 ps
(``OUTPUT_PATH_SLEW_PS``); at 80 ps one arrival stayed beyond 5%, and 50 ps changed three
times as many cells for no gain (run r22's record).

With clock gates at the root of many small branches, the tree's depth and its mean insertion
delay move by tens of picoseconds with its cells and leaf cluster size (``CTS_BUF_LIST``,
``CTS_ROOT_BUF``, ``CTS_CLUSTER_SIZE``). A block whose chip balances against a published
insertion delay reads the flow's report (FLW-0961) after every change and sets the cluster
size for it, as release 1.4 did (run r22's record).

A new netlist moves the routed mean by up to 15 ps as well. The ECO stage (``flow/eco.tcl``)
therefore gives the clock trunk, the buffer levels that every register's clock passes (up to
three), the threshold flavours whose means lie nearest the published figures
(``CLOCK_MEAN_SS_PS``, ``CLOCK_MEAN_FF_PS``); flavours share a footprint, so no wire moves.
On release 1.5's block this spanned 276.9 to 314.1 ps at SS and left the mean 3.7 ps from the
published figures, where the root alone spanned 11 ps (run r30's record).

The outline is frozen for the netlist of the RTL freeze. A synthesis at a shorter period
grows the cells: at 1.000 ns the medium effort gave 1.3% more cell area than at freeze and
broke the starting utilization, and high effort kept it (run r30's record).

Scan chain ends
---------------

``flow/scan_stitch.tcl`` and ``flow/scan_ends.tcl`` end each chain at flops near its own
pins and cut the wire from each scan pin to its end flop into pieces of at most
``SCAN_END_REACH_UM`` with repeaters (``SCAN_END_BUFFER``, ``SCAN_END_STEP_UM`` apart). End
flops need ``SCAN_END_SLACK_PS`` of slack with ideal clocks, because they are held in place
through the timing-driven placement, and no macro wider than a piece with its halos may
stand between a pin and its flop. The pins come from ``flow/pins.csv``, which
``flow/pin_table.py`` writes from a finished DEF. A new block places its pins with
``place_pins`` until they are settled, as the flow of release 1.1 (commit e19a652) did, and
then writes its own table. ``make check-floorplan``
and ``make check-floorplan-final`` hold each piece to the reach.

Stage margins
-------------

``flow/margins.tcl`` gives the setup and hold margin of every stage, in ps, with its reason.
Each stage repairs to its own margin and reports whether it ends at or above it (message
FLW-0960, one line a stage in each stage's log):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup
     - Hold
     - Reason
   * - Placement
     - 25
     - -20
     - Ideal clocks; room for the tree's 25 ps skew bound. Hold screens gross misses only.
   * - Clock tree
     - 20
     - 15
     - Global routing still adds detours. Hold covers estimated to routed wires at FF and
       the 4 to 6 ps that flat timing at the top reads worse than the block alone.
   * - Global route
     - 10
     - 15
     - Routed wires and extraction move setup by about 1% of the period. Hold at FF fell
       3.4 to 16.6 ps from the global routes to the routed block in the trials of run r07,
       the most where port nets ran along the die's margin, and 3.6 ps in run r08.
   * - Routed block, repair on it, finished block
     - 0
     - 0
     - The block closes at zero. The repair stage on the routed database runs only where
       routing left a miss.

``make check-margins`` reads the FLW-0960 line of every stage and fails if any stage says
``verdict=missed`` or has no line, so ``make signoff`` fails on a missed margin. Every
stage must say ``verdict=met`` in one clean run, and the routed and finished stages must
close at zero without the repair stage having to act. The margins were set on this block's
runs r03 to r07 and met in run r08; a block with a different share of port paths or of
macros should re-derive the global-route hold margin from its own drop between the global
routes and the routed block.

Spare cells
-----------

``flow/spares.tcl`` and ``flow/spares.py`` place spare-cell groups on any block of the
flow, after global placement and before the first repair. Three settings in
``flow/config.mk`` describe the fabric: ``SPARE_CELLS`` (one group, left to right),
``SPARE_GROUPS`` and ``SPARE_REACH_UM``. The placer covers every row site within the reach
first and gives the rest of the groups to the placed logic, and it stops the flow when the
count cannot cover the rows. On another block, start from the reach that one ECO net may
cost against the tree stage's setup margin (20 um here, see the specification's floorplan
chapter), run the placement once, and read the placer's line (message FLW-0944) for the
number of covering groups, then add about a third for the logic. ``make check-spares`` holds
the result to the settings.

Metal-only changes
------------------

The stage in ``eco/`` of release 1.3 (commit 1b9209e) carries over as the way to change a
finished block in metal; the main line dropped it with release 1.4, whose layers are all new. Its
splice (``eco/splice.py``) and finishing session (``eco/finish.tcl``) work on any block, and
the scratch routing session (``eco/route.tcl``) needs only the route list that an edit
writes. The edit (``eco/edit.tcl``) and the used-spare list are the block's own. A later
block starts the stage from its own finished DEF, recorded by checksum, and keeps the rules
that release 1.3 of this block followed: no cell added, removed, moved or resized, every net
that the change does not route held as special wiring, branches of touched nets from their
nearest pin on M2 to M4, and wiring removed only where it lies on M1 to M4. A database read
from the spliced DEF has no global routes, so the layer RC check of such a release runs on
its base database.

Derivatives
-----------

A derivative is the block's RTL built with another parameter, beside a released block that
stays exactly as it is. The 32-tag derivative (``blm_t32``) needs the following of its own:

* design files for both speed grades that set its define (``designs/blm_t32.json`` and
  ``designs/blm_t32_1000.json`` with ``BLM_VCACHE_TAGS=32``), since the RTL's default is the
  released block
* an outline frozen from its own first synthesis, derived as the released one was
  (``flow/outline_t32.json``)
* a pin table derived from the released one by ``flow/derive_pins.py``, which moves the pins
  of the east and north edges out by the growth of the die and stops unless that growth is a
  whole number of track steps on the pins' layer (``flow/pins_t32.csv``)
* a supply-bump file, written by the floorplan script (``signoff/power_sources_t32.toml``)
* sign-off configurations at both grades that include its own locked limits
* a bench copy with the cases that differ at its parameter (Verification, 32-tag derivative)
* a LEF base for ``check-abstract``, and the power scripts' table of entry widths
* the flow settings that its own layout needed, set for it alone in ``flow/config.mk``: the
  scan end flops' slack (150 ps against 250) and the buffer beside a register whose output
  net reaches more than 20 um toward an output port, which the layer RC arrivals needed in
  release 1.6 (runs r33 and r39)

The make variable ``DESIGN`` (``designs/designs.mk``) selects all of these and the build
folder (``build/t32/``), so the two designs never share a stage or a file that either one
writes. A new derivative adds its entries there. The released block's build must read the
files that it read before and give the same netlist byte for byte, and ``make check-tags``
shows from the placed netlist that the derivative was built with its own tag count.
