r18: release 1.3, the metal-only revision on the spare cells
=============================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran on a fresh clone of commit 1b9209e, the
release commit of 1.3, with an empty build folder and the locked limits beside the clone. It
rebuilt release 1.2 from the frozen design, made revision 2 on 1.2's finished layout with the
stage in ``eco/``, and signed off the result with ``signoff/blm_rev2.toml``. The sign-off
command ended in SIGNOFF PASS, 29 checks passed, with ``frozen``, ``equiv`` and ``gatesim``
judged, and every one of the project's nine steps passed::

    eco-start: build/layout/final.def equals release 1.2's (run r16)
    PASS  equiv        6 of 6 items passed, 221 s
    PASS  frozen       17 of 17 items passed, 269 s
    PASS  gatesim      24 of 24 items passed, 993 s
    SIGNOFF PASS blm-rev2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    signoff: 0 of 9 steps failed

The run took 36 minutes: 10 for 1.2's flow to its views, 2 for the change and 1.3's views,
21 for the sign-off command and 3 for the project's steps. ``signoff/pending`` is empty.

The start
---------

1.2's finished DEF of this run has the SHA-256 that run r16 gave
(``1510659718...69c6b``, recorded in ``eco/start.sha256``), so the change starts from the
production database. The same comparison failed on a copy with one coordinate changed, as
``make eco-start`` requires in every run. The stage lines of 1.2 equal r16's (placement
139.6/-7.1 ps, tree 104.3/15.0, global route 125.5/15.0, routed 128.6/14.1, finished
128.6/14.1).

The change
----------

Eight spares are used, five of group 72 for ``first_of_tile`` and three of group 3 for ``ID``
(from ``make eco-report``, distances centre to centre)::

    instance              group cell                 drives                              um
    spare_g072_nand2x1_0     72 NAND2x1_ASAP7_75t_L  spare_g072_oai21x1_0/B             1.8
    spare_g072_oai21x1_0     72 OAI21x1_ASAP7_75t_L  spare_g072_nor2x1_0/B              1.5
    spare_g072_nor2x1_0      72 NOR2x1_ASAP7_75t_L   spare_g072_aoi21x1_0/B             0.8
    spare_g072_aoi21x1_0     72 AOI21x1_ASAP7_75t_L  spare_g072_nand2x1_1/B             2.6
    spare_g072_nand2x1_1     72 NAND2x1_ASAP7_75t_L  u_assembly.head[433]$_DFFE_PP_/D   4.8
    spare_g003_nor2x1_0       3 NOR2x1_ASAP7_75t_L   spare_g003_nor2x1_1/A              3.1
    spare_g003_nor2x1_1       3 NOR2x1_ASAP7_75t_L   u_ring.ring_out_data[0]$_DFF_P_/D  7.3
    spare_g003_oai21x1_0      3 OAI21x1_ASAP7_75t_L  u_ring.ring_out_data[1]$_DFF_P_/D  6.9

Their functions are in ``eco/spares.csv`` and in the specification (Revision 2). The edit
moved 30 pins and made 8 new nets. Ten existing nets gained pins and got branches from their
nearest pin, and six nets lost pins, all of whose wiring lay on M1 to M4: the tie nets of
group 72, which were routed again for the cells that stay tied, the high tie net of group 3,
and the three old D nets, which now have a driver alone. New wiring by layer, in um (a branch
counts its new wiring only)::

    net                 kind       M2     M3     M4   vias
    eco_valid_or_flag   route     0.1    0.2    1.5      6
    eco_free_value_n    route     0.0    0.0    1.4      6
    eco_free_value      route     0.5    0.0    0.0      2
    eco_flag_next_n     route     0.0    0.1    2.4      6
    eco_flag_next       route     0.0    4.4    0.5      5
    eco_id_read         route     0.0    0.0    2.8      6
    eco_id_bit0         route     0.1    5.3    2.6      7
    eco_id_bit1         route     0.1    4.6    2.9      7
    spare_g072_lo       route     0.8    1.5    5.1     28
    spare_g072_hi       route     0.1    0.0    1.6      7
    net2475             branch    0.1   47.8   53.9     32   not tri_valid, from 100.8 um
    _000450_            branch    0.0    3.8    5.0      5   not first_of_tile
    net2459             branch    0.3   54.5   30.4     30   end_of_tile, from 84.4 um
    net4749             branch    0.0    0.3    1.4      9   hold
    net6281             branch    0.0    4.0    2.8      6   first_of_tile
    net5185             branch    0.3   51.8   29.4     22   not reset, from 81.1 um
    net3211             branch    0.1   16.8    2.2     12   not (answered read)
    _034192_            branch    0.2    0.5    1.6      8   slot address nonzero
    _039896_            branch    0.0    1.5    1.6      6   old bit 0 inverted
    _039907_            branch    0.1    1.8    1.8      6   old bit 1 inverted
    all                           3.0  198.8  150.9

No wire is on M1 or above M4. In the scratch session 14,760 nets near the change were held as
special wiring and 57,718 others left out. Its global route reports 10 nets and 50 um: the
ten branch nets, which carry their own held wiring there, got no global route, and the router
routed them all the same. The router left 126 violations in the scratch session, all where
the pins that the session releases meet the held wiring of their own nets (shorts and minimum
area on M1). The rule check of the spliced block found 0, and so did the sign-off routing and
DRC checks.

The freeze check's figures: 0 cells added, 0 removed, 0 resized, 0 moved, and 24 nets
rerouted (the 8 new, the 10 with branches and the 6 that lost pins). Every kept item and
layer passed::

    ports, placement, base_layers, clock_tree, pins, pin_order, outline: 0 changes
    layer/V4 ... layer/M9: 0 changes

The GDS of 1.3 differs from 1.2's on M1 (0.027 um\ :sup:`2`), M2 (0.238), M3 (3.750), M4
(3.679), V1 (0.022), V2 (0.023) and V3 (0.050), with the same cell instances in the same
places. The mask list of the revision is therefore M1 to M4 and V1 to V3; V0 and V4 to M9
are unchanged.

The new paths
-------------

From the finishing session's report (``reports/eco_paths.rpt``, extracted, func mode), in ps:

.. list-table::
   :header-rows: 1

   * - Path
     - Setup SS
     - Setup FF
     - Hold SS
     - Hold FF
   * - ``tri_ready`` to ``head[433]`` (through the hold net)
     - +306.7
     - +486.9
     - +133.9
     - +59.2
   * - ``head[433]`` to ``tri_data[433]``, 420 ps output budget
     - +469.7
     - +593.1
     - +130.0
     - +61.2
   * - ring read into ``ring_out_data[0]``
     - +4,389.3
     - +5,207.7
     - +126.4
     - +56.2
   * - ring read into ``ring_out_data[1]``
     - +4,448.6
     - +5,218.4
     - +85.7
     - +37.3

Sign-off's worst endpoints are those of 1.2 in every mode and corner but the shift mode at
SS, whose worst setup endpoint moved to ``ring_out_data[0]`` (+5.107 ns, 1.2: +5.111 ns at
``ring_out_data[30]``).

1.3 against 1.2
---------------

Sign-off figures of this run against r16:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2 (r16)
     - 1.3 (r18)
     - Change
   * - setup func SS / TT / FF (ps)
     - +141.5 / +287.4 / +364.7
     - +141.5 / +287.5 / +364.6
     - 0.0%, +0.02%, -0.03%
   * - setup shift SS / TT / FF (ns)
     - +5.111 / +5.718 / +6.059
     - +5.107 / +5.718 / +6.057
     - -0.09%, 0.0%, -0.02%
   * - hold SS / TT / FF, both modes (ps)
     - +36.3 / +22.8 / +13.5
     - +36.7 / +22.9 / +13.5
     - +1.1%, +0.2%, +0.1%
   * - output setup func SS / TT / FF (ps), at ``tri_data[429]``
     - +325.0 / +457.3 / +530.7
     - +268.4 / +420.9 / +506.6
     - -17.4%, -8.0%, -4.5%
   * - power, workload at TT (mW)
     - 123.18
     - 123.18
     - +0.001%
   * - static IR drop
     - 1.81%
     - 1.81%
     - 0
   * - wire length (um)
     - 557,636
     - 557,968
     - +0.06% (M3 +0.15%, M4 +0.15%, M5 to M7 0)
   * - synthesized cells
     - 59,733
     - 59,119
     - -1.0%
   * - placed cells, cell area
     - 71,539, 10,743.3 um\ :sup:`2`
     - 71,539, 10,743.3 um\ :sup:`2`
     - 0

The only change beyond 2% is the output setup slack of the triangle-setup port, whose worst
endpoint at every corner is ``tri_data[429]``. Its path starts at ``head[429]``, whose
``end_of_tile`` net (``net2459``, driven by the INVx2 ``rebuffer2459``) now carries the
84 um branch to group 72, about 13 fF more, ahead of the port driver. The slack stays at
+268 ps at SS. A spare buffer at the branch's root would have kept the port path as it was;
it was not needed for any limit, so none was used.

The patched RTL synthesizes to 614 cells fewer than the frozen RTL. That netlist serves only
as the equivalence reference and is not laid out, and the difference was not traced; the head's
load path of bit 433, which the patched RTL no longer has, accounts for a few cells of it.

The project's steps
-------------------

On the ECO database, with the used-spare list: scan shift through all 32 chains; SLVT 0.90%;
hold buffers 2.37%; idle power 10.90% of full load; merge latency 5 cycles and the copy with
three added stages failing; the spare check 7 of 7 items (``spare_used``: 8 listed spares in
use) and its three negative runs, among them ``spare_g072_nand2x1_0`` left off the list,
which fails on ``spare_tied``; the floorplan and scan targets on the placed block and on the
finished ECO block (17 of 17, longest scan-end piece 18.3 um); the timing views against flat
timing; and the LEF, equal to 1.2's pin by pin (957 pins), with a copy with one pin moved
failing. The layer RC fit and check ran on 1.2's database, since the spliced database has no
global routes to estimate from (largest arrival difference +3.98%, as in r16).

Not checked
-----------

* The lock check of ``blm_rev2.toml`` compares the locked limits file and passes, but shows
  no item for limits files included under its name, as that of ``blm.toml`` does; the
  configuration's include line names the locked file.
* The bench does not test a spare-cell fault or the unread store and bus bits, which no
  output shows.
* Scan coverage of the five gates of group 72 is that of the logic they feed: their inputs
  come from scanned flops and their output is captured by ``head[433]``, which is on a chain.
  No fault simulation measured it.
