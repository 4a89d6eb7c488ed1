Bin list merger specification
=============================

The bin list merger (level ``blm``, top module ``blm``) reads the eight per-level primitive
lists of one screen tile from the shader core's L2, merges them into one stream in ascending
primitive sequence number, fetches the three vertex positions of each primitive through a
vertex-block cache, and hands the assembled primitive to triangle setup. There is one
instance in each of the twelve shader cores. The block is implemented flat on ASAP7 and
closed at the SS corner (0.63 V, 100 C) at 1,000 MHz. The same layout is signed off at
850 MHz as well, so a chip can run it at either speed grade.

What is seen at the ports and registers, with every data format, is given in the Interface
chapter, which is the reference for verification. This chapter gives the units, memories,
clocks and floorplan that implement it.

Clocks and domains
------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Registers
   * - ``clk_core``
     - 1.000 ns (1,000 MHz grade), 1.176 ns (850 MHz grade)
     - every unit except the ring node
   * - ``clk_ring``
     - 10 ns, asynchronous
     - ring node, configuration staging and holding, ring copy of the status

The constraints take the core period from ``CORE_PERIOD_PS`` (1000 by default, 1176 for the
850 MHz grade). The reset and crossing bounds equal one core period, and the scan ports'
delays are 30% of it. The port budgets keep their values in picoseconds at both grades,
because they follow the distance to each neighbour.

The modes are ``func`` and ``shift``. In ``shift`` both clock ports carry the 100 MHz shift
clock, and ``scan_en`` and ``test_mode`` are 1. No hold check applies between the two clocks
in ``shift``: no chain holds flops of both, every scan flop takes its scan input, and
``test_mode`` bypasses the synchronizers. Uncertainty is 35 ps for setup and 8 ps for
hold in both modes.

Each domain has a reset synchronizer, kept out of the scan chains, whose output drives a
synchronous reset into the domain's control registers. The core synchronizer asserts
asynchronously and releases after two ``clk_core`` edges. The ring synchronizer asserts and
releases after two ``clk_ring`` edges. The ring slot register selects between the incoming
slot and a response under this reset, and an asynchronous assertion could reach its 48 bits
at different times. In ``test_mode`` each synchronizer output is replaced by its port.

Four registers that drive handshake outputs take the core synchronizer's second stage as an
asynchronous clear instead: ``job_ready`` in the job intake, ``axi_arvalid`` and
``axi_rready`` in fetch, and ``tri_valid`` in primitive assembly. Under a synchronous reset
they would keep their values through the first ``clk_core`` edge after ``rst_core_n`` falls,
and a transfer could be made at that edge into logic that is already in reset. The clear is
not replaced in ``test_mode``, so that no path runs from the port to these registers.

Each domain also synchronizes the other's reset (asynchronous assertion, two-stage release)
and passes it through two more stages of its own clock before its logic acts on it, so that
its side of each crossing can hold its state while the other side is in reset. Datapath
registers have no reset and are qualified by valid bits.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 24 14 62

   * - Unit
     - Clock group
     - Function
   * - Job intake (``blm_job_intake``)
     - free
     - two-entry port skid buffer, admission, eight-entry tile FIFO, count of admitted tiles
   * - Fetch (``blm_fetch``)
     - fetch
     - AR arbiter over eight list requesters and the fill requester, AR register, R input
       register, beat routing by ``rid``, ``axi_rready``
   * - Stream decoder (``blm_stream_decoder``, x8)
     - level L
     - issues one list burst per block within reserved stream-buffer space, lands R beats in
       a four-beat landing buffer, unpacks two entries a beat, follows LINKs, writes one
       entry a cycle into its stream buffer
   * - Stream buffer (``blm_stream_buffer``, x8)
     - level L
     - 128x64 two-port SRAM, pointers, three-entry head prefetch, delta decode into the
       absolute sequence number
   * - Merge tree (``blm_merge_tree``, ``blm_merge_node``)
     - merge
     - seven compare-select nodes in three levels, each with a two-entry output buffer
   * - Vertex-cache tags (``blm_vcache_tags``)
     - vertex
     - ``VCACHE_TAGS`` fully associative tags in flops, pin counts, victim choice, fill
       requests, sequence check
   * - Lookahead queue (``blm_lookahead_queue``)
     - vertex
     - 16 entries between tag lookup and bank read
   * - Bank crossbar (``blm_bank_crossbar``)
     - vertex
     - eight 256x128 banks, three reads a cycle, conflict split, fill writes, output credits
   * - Primitive assembly (``blm_primitive_assembly``)
     - vertex
     - bus register, five-entry output FIFO with a registered head at the east edge,
       tile position, end-of-tile transfers, ``first_of_tile``
   * - Ring node (``blm_ring_node``)
     - ring
     - slot register, register decode, staging and holding registers, ring side of both
       crossings, ring copy of the status
   * - Core control (``blm_core_control``)
     - free
     - core side of both crossings, core copy of the configuration, counters
   * - Clock control (``blm_clock_control``)
     - free
     - gate-open condition and its 16-cycle hold

Job intake
~~~~~~~~~~

A job enters a two-entry skid buffer, so ``job_ready`` comes from a register. The head of the
buffer is admitted when the core holds a configuration, no copy is pending, every group gate
is open, all eight decoders are idle, and the tile FIFO has a free entry. Admission starts
the eight decoders with their list starts and pushes the tile position into the tile FIFO.
The FIFO entry is popped when the tile's end-of-tile transfer leaves the port. The number of
admitted tiles, which equals the FIFO's occupancy, keeps the group gates open and holds off
a configuration copy. The intake flags the cycle of admission to the entry gates
(``admitting``). Because a decoder is idle only once its list has ended, the lists of one
tile are all in the stream buffers before the next tile starts, and the tile FIFO bounds the
number of tiles in the block to eight.

Fetch
~~~~~

List requests use ``arid`` = level and fills ``arid`` = 8. Fills win arbitration, and levels
are served round robin. The AR register has a skid register behind it, and a requester is
granted while the skid register is empty, so ``axi_arready`` reaches only register enables.
The fill address (``VERTEX_BASE`` + handle) is summed a byte a cycle, so a fill is granted
from the second cycle after its request rises, or the third or fourth when a carry runs on. Beats are registered at the port with
``rid``, ``rresp`` and ``rlast``, and routed in the next cycle to their level's decoder or
to the fill writer. Fill beats carry the slot and beat index of the fill, taken from a
two-entry FIFO of outstanding fills. ``axi_rready`` is registered, and falls when any level's
landing buffer could not take two more beats. Fill beats are always accepted. For the
landing buffers' entry gates, ``list_beat_next`` flags each level whose beat the R register
takes at the next edge (``axi_rvalid``, ``axi_rready`` and ``axi_rid`` equal to the level).

Stream decoders
~~~~~~~~~~~~~~~

A decoder reads one list at a time. At the start it writes END at once for an empty list;
otherwise it requests the first block once its address (``LEVEL_BASE`` + start) has been
summed, which takes one to three cycles. It requests a block only when 32 entries of its
stream buffer are reserved for it, and only after the previous block's LINK has been read.
Landed beats are unpacked, entry 0 first, and written one entry a cycle. LINK gives the
next block's address, END is written and ends the list, and both discard the rest of the
block. A list error writes END with ``list_error`` set and pulses the level's error event. In the
stream buffer an END is stored with kind END and every other bit 0, except ``flags[0]``,
which holds ``list_error``.
The decoder is idle once it has written its END and the last beat of its burst has arrived.
Unused reserved entries are returned in the cycle after each burst ends, and each entry read
out of the SRAM returns one more a cycle after the read.

Stream buffers
~~~~~~~~~~~~~~

Each level has a 128x64 two-port register file written by its decoder and read by its
control. The control reads ahead into a three-entry head buffer, which covers the SRAM read
and the delta decode, so the leaf node can pop one head a cycle. The delta decode adds
``seq_delta`` to the list's running number, which returns to 0 after each END. A word is
never read in the cycle in which it is written.

Merge tree
~~~~~~~~~~

Four leaf nodes take the eight heads (level 2i on the left of leaf i), two middle nodes and
the root follow. Each node has a two-entry output buffer and accepts an entry while it holds
fewer than two, so no ready signal passes through a node in one cycle. In one cycle a node
compares the sequence numbers of its children's heads, moves the smaller into its buffer
and pops that child; on a tie it takes the left child. It moves an entry only when both
children show a head, or one shows END, which sorts above every number. When both show END,
the node passes one END, with the OR of their ``list_error`` bits, and pops both. The root's
END closes the tile. The next tile's entries already wait behind END in the stream buffers,
so the tree does not drain between tiles.

From the stream-buffer read to the root's output buffer an entry takes five cycles without
contention: the SRAM read, the delta decode into the head buffer, and one cycle in each of
the three node levels. The limit is seven.

Vertex cache
~~~~~~~~~~~~

Each tag entry names one 1 KB slot of the banks and holds a handle, a state (empty, filling,
ready), an error bit and a pin count. The lookup takes one tree output a cycle and updates
the tags in the same cycle, so the next lookup sees the change.

* A hit is a valid entry with the same handle, filling or ready, without its error bit. It
  increments the pin count.
* A miss takes the next entry in round-robin order that is unpinned and not filling,
  requests its fill and sets its pin count to 1. With no such entry, or a full fill request
  register, the lookup waits.
* The pin count falls when the bank reads of all three vertices of a primitive have been
  issued.
* A fill that ends with an error response makes its entry ready with the error bit set.
  Pinned primitives read the slot and carry ``fill_error``; no lookup matches it, and it
  becomes empty when its pin count reaches 0.
* A flush, issued by every configuration copy, empties every entry. No entry is pinned
  then, because a copy is taken only with no tile admitted.

The lookup stage also checks the order of sequence numbers within the tile and sets
``seq_error``. END entries pass through the lookup without touching the tags.

A primitive leaves the lookahead queue for the banks only once its slot is ready.

Banks and crossbar
~~~~~~~~~~~~~~~~~~

Vertex v of slot s is in bank ``v mod 8`` at address ``8s + v / 8``, so a slot takes eight
rows of every bank. At 16 tags the slot index has four bits and the addresses reach rows 0 to
127 only. The upper 128 rows of every bank are never addressed, and half of the 32 KB vertex
data array holds nothing. The 32-tag derivative uses every row (see 32-tag derivative).

Two reads of one vertex are one read. Reads of one bank at different addresses are issued in
successive cycles, and each lost cycle is a conflict event. A fill beat writes its bank in the
cycle after it arrives at the fill register, and a read of that bank in that cycle waits one
cycle. The fill write data comes from one register per bit ahead of the eightfold fan-out.

A single-port bank cannot hold its read data, so no stage after the bank read stalls. A
primitive's first read is issued only against a credit for a free entry of the output FIFO.
Five credits cover the issue, the bank read, the crossbar register, the bus register and the
credit return. END takes a credit and no read.

Primitive assembly
~~~~~~~~~~~~~~~~~~

The bus register, near the east edge, adds the tile position and writes the output FIFO.
The tile FIFO has two read pointers: the assembly pointer, which moves when an END enters
the bus register and gives the position of the tile that the bus register is processing,
and the head, which frees the entry when the end-of-tile transfer leaves the port. The FIFO's head is a register that drives ``tri_valid`` and
``tri_data``. Each pop returns a credit. The end-of-tile transfer pops the tile FIFO when it
leaves the port.

Bit 433 of the head register is ``first_of_tile``. The core reset sets it, every accepted
transfer (``tri_valid`` and ``tri_ready``) loads it with the head's own ``end_of_tile``, and
it holds otherwise, so the flag of the entry in the head tells whether the transfer before
it ended a tile. The flag does not follow the head's load enable, so a core reset under a
held transfer also sets it. Bit 433 of the bus register and of the four store entries is
never read, so synthesis leaves it out. The reserved bits 447:434 stay in the bus, store and
head registers, which load them with 0 like every other field. They are kept so that every
bit of ``tri_data`` leaves the block from the head register, with one clock-to-output delay
against the port budget, and so that a later revision can give them a meaning without a new
path to the port.

Ring node and crossings
~~~~~~~~~~~~~~~~~~~~~~~

The slot register has no reset and always forwards. It takes the response when the node
answers, and the incoming slot otherwise. While the internal ring reset is asserted the
node decodes nothing.

The configuration crossing is a four-phase request and acknowledge. A commit loads the
holding register, which has no reset and changes only at a commit, and raises the request.
The core synchronizes the request, waits until no tile is admitted, no burst is outstanding,
and every group gate and the copy's own entry gate are open, then loads its copy from the
holding register, pulses the cache flush and raises the acknowledge. The request falls when
the ring domain sees the acknowledge, and the acknowledge falls when the core sees the
request low. A commit is refused while the request or the acknowledge is still high as seen
by the ring domain.

The status crossing runs the other way, continually: the core loads a holding register with
the counters and status bits and raises its request, the ring domain copies the holding
register when it sees the request and acknowledges. Each counter is kept as two 16-bit
halves with a registered carry, and the holding register is not loaded while a carry is
pending, so it never holds the halves apart.

Each side holds its state while the other domain is in reset. After a core reset, the ring
side drops its request, waits for the reset to end, and repeats the last answered commit if
there was one. After a ring reset, the core side drops its acknowledge and its status
request and starts again.

Clock gating
------------

Integrated clock gates (``ICGx2_ASAP7_75t_L`` in ``blm_clock_gate``) cut the clock in two
ways, with 61 gates in all. Eleven group gates near the clock root cut off whole groups:
fetch, each level's decoder and stream buffer, the merge tree, and the vertex cache with the
crossbar and assembly. Fifty entry gates each cut off one register group or buffer entry
that holds its value in most cycles even at full load. Job intake, core control and clock
control have no group gate.

Every gate uses the same wrapper. Its enable is computed one cycle ahead and loaded into a
register inside the wrapper, placed beside the gate. The enable registers reset to open, so
every gated register sees clock edges during a synchronous reset. The test enable of each
gate is ``scan_en``.

Group gates
~~~~~~~~~~~

Every group gate is open while a tile is admitted, a job waits in the skid buffer, a burst is
outstanding, or a configuration copy is pending, and closes 16 cycles after all four end.

Admission waits until every group enable register is 1, so the decoders' start and every
later event reach clocked registers. The configuration copy waits for the same, so that the
cache flush is clocked, and also for the enable of its own entry gate, so that ``config_core``
is clocked when it loads.

Entry gates
~~~~~~~~~~~

An entry gate takes the free ``clk_core``, not its group's gated clock, so its registers see
an edge only when its own enable register is 1. The enable is computed in the cycle before
the registers can load, from signals known in that cycle. The registers keep their load
conditions, so an edge without a load leaves them unchanged.

.. list-table::
   :header-rows: 1
   :widths: 16 26 8 50

   * - Unit
     - Registers
     - Gates
     - Enable a cycle ahead
   * - Stream decoder
     - one landing-buffer beat: data (128 bits), error and last
     - 4 per level, 32 in all
     - a beat of the level is taken into the fetch R register at the next edge
       (``list_beat_next``) or is held there now (``list_beat_valid``), and the beat's index
       equals the next value of the landing write pointer
   * - Primitive assembly
     - one output-store entry (448 bits)
     - 4
     - the bus register will be valid in the next cycle (``in_valid``), the head will be valid
       or the store will hold an entry in the next cycle, and the next value of the write
       pointer selects the entry
   * - Core control
     - configuration copy ``config_core`` (286 bits)
     - 1
     - a configuration copy is pending
   * - Core control
     - upper halves of the eight counters (8 x 16 bits)
     - 1
     - a lower half carries out, so its registered carry reaches the upper half in the next
       cycle
   * - Core control
     - status holding register (272 bits)
     - 1
     - the status request will be low, the only state in which the register can load
   * - Job intake
     - one skid entry (127 bits)
     - 2
     - the skid buffer will have room, and the entry is the next write slot
   * - Job intake
     - one tile FIFO entry (14 bits)
     - 8
     - a job will wait for admission, and the entry is the next write slot
   * - Job intake
     - start block register with the empty flags (``start_block``, ``start_empty``,
       120 bits)
     - 1
     - a job will wait for admission

Every entry enable is also 1 during reset, while a configuration copy is pending
(``copy_pending``) and in the cycle in which a tile is admitted (``admitting``). The top
level forms ``gates_force_open`` as the OR of the last two and passes it to the decoders and
the assembly. A flush taken while the block is idle, and every start, therefore find their
registers clocked, as they find the groups.

Whether the entry in the bus register goes to the store or straight to the head depends on
``tri_ready`` in the cycle in which it is held there, and the store's enable, set a cycle
earlier, cannot see it. The write slot therefore opens whenever the bus register is loaded
behind a busy head. The copy's gate opens in the cycle after the pending request is seen, so
a copy is taken at most one cycle later than with the group gates alone.

The gated registers were chosen from the sign-off power of the block without entry gates, at
full load (TT, extracted), where the standard cells took 28.45 mW:

.. list-table::
   :header-rows: 1

   * - Registers
     - Power (mW)
     - Load rate at full load
   * - Landing-buffer beats
     - 4.06
     - 1.5 to 1.7% of cycles, about once in 60
   * - Output-store entries
     - 1.84
     - no load in the full-load window
   * - ``config_core``
     - 0.30
     - rare
   * - Status holding register
     - 0.28
     - rare
   * - Skid entries
     - 0.26
     - rare
   * - Counter upper halves
     - 0.13
     - rare
   * - Start block register
     - 0.12
     - rare
   * - Tile FIFO entries
     - 0.12
     - rare

Registers that load in nearly every cycle at full load are not gated, because a gate saves
nothing there: the assembly's head and bus registers, the merge nodes' slots and the
lookahead queue entries, which shift. The tag array (0.26 mW) is not gated either. Its
handles hold, but an allocation cannot be predicted a cycle ahead.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Organization
     - Wrapper
   * - Stream buffer
     - ``fakeregfile_128x64``
     - 8
     - 128 x 64, one write and one read port
     - ``blm_sram_list``
   * - Vertex bank
     - ``fakeram_256x128``
     - 8
     - 256 x 128, one port
     - ``blm_sram_bank``

The kit gives typical-only timing for both (clock to output 218 ps, setup 50 ps), so
sign-off derates them by 10%, and every figure that rests on them is an estimate. The kit's
models do not fit the ports, so the project has its own in ``models/``. Static IR drop is
computed with 1.5 mW per stream buffer and 3 mW per bank.

Scan
----

Every register is a mux-D scan flop, except the reset and crossing synchronizers and the
four handshake output registers with an asynchronous reset, whose flip-flop has no scan
twin. There are 32 chains (``scan_in[31:0]``, ``scan_out[31:0]``), stitched by location
after the first global placement, each of at most about 600 flops. Chains 0 to 29 hold the
``clk_core`` flops and chains 30 and 31 the ``clk_ring`` flops, and no chain mixes the two.
The spare flip-flops are on no chain.

Each chain has three parts. Its first flop is the flop of its clock nearest its ``scan_in``
pin and its last flop the one nearest its ``scan_out`` pin. Only flops whose data input and
output both have 250 ps of setup slack with ideal clocks may end a chain, and no bank may
stand between the flop and its pin. The rest of the chain is a vertical strip of its clock's
flops, taken west to east in chain order, which runs down the strip's west half and up its
east half. A chain whose strip lies in the bank field therefore runs out from its first flop
near the north-west pins to the strip and back to its last flop. Since all scan pins stay in
one stretch of the north edge, only the wire to the strip is long, and that wire is a
flop-to-flop scan path, which is timed only in shift mode.

The wire between a scan pin and its chain's end flop may be at most 20 um long in each
piece, counted from pin or cell centre to the next cell centre. A 20 um piece is short
enough that the two routers' choice of layers moves its delay by about a picosecond, while
the 84 um net from an x1 driver that ended a chain of release 1.1 was estimated 17.7 ps late
(run r12). No flop lies within 20 um of the north edge, and the ring domain's flops lie at
the south edge, so each of these wires is cut into pieces by repeaters (``BUFx2``) placed
at most 18 um apart on the straight line between pin and flop, moved round the halos of the
stream buffers, with 2 um of each piece left for legalization. The ``scan_in`` port buffer
stands next to its pin. The repeaters and the end flops are fixed through the timing-driven
placement, and the repeaters are marked do-not-touch. ``make check-floorplan`` checks every
piece on the placed block and ``make check-floorplan-final`` on the finished one.

Floorplan
---------

Data flows west to east. The AXI pins lie on the west edge (M4), with the fetch unit and the
decoders behind them. The eight stream buffers form a cluster west of centre, two columns of
four mirrored to face one channel, which holds the decoders' write side, the heads and the
leaf nodes. The merge tree lies east of them, then the tags and the lookahead queue. The
banks fill the east part as two rows of four, flush with the north and south core edges. A
bank's pins all lie on one vertical edge, so the banks stand in mirrored pairs (MY, R0) that
face two crossbar channels of 20 um, wide enough for their rows to get taps. A strip of
10 um along the east edge holds the output register, the port buffers and the triangle setup
pins (M4). The tile job, ring, clock and reset pins are on the south edge and the scan pins
on the north edge, all on M5. Every signal pin is placed from the pin table
(``flow/pins.csv``), which was written from the layout of release 1.1, so that the block
keeps the abstract of releases 1.0 and 1.1.

The flow's repairs hold every output port to 80 ps of slew at the slow corner, into the
port's 10 fF. Timing repair otherwise leaves the output paths, which have 100 ps or more of
slack, with x1 cells at the port. An ``INVx1`` drives the 10 fF at 160 to 210 ps, and the
global-route estimate of such a stage read 15 to 20 ps slower than extraction (runs r14 and
t9). The limit is a setting of the flow, not of the block's constraints.

The core is a rectangle of 1.25:1 (width to height). Its area is the standard-cell area of
the netlist after the scan swap plus the macros (13,483 um\ :sup:`2`), over the starting
utilization of 52%. Two banks stacked take 168 um, so the two-row bank field needs a core
at least 170 um tall, which holds while the standard cells take at least about
5,300 um\ :sup:`2`. The floorplan script also holds a second arrangement for a smaller
netlist: the banks as one row of eight along the north edge, in mirrored pairs facing four
channels with the crossbar below them, and the stream buffers as four columns of two in the
south-west. It chooses by the measured area.

Signal routing uses M2 to M7, and the cells' pins lie on M1. The power grid has rails on M1 and M2, straps on M5 that also
meet the SRAM supply stripes on M4, and a mesh on M8 and M9 that carries the current. The
supplies are fed on M9 at bump positions, 50 um apart for each rail, each feeding the M9
straps under a pad of 16 um. While the block is routed, the strips between the rows and
the die's edge are blocked for the layers that run along them, with a gap at each pin, so
that no wire runs there without neighbours.

Spare cells
~~~~~~~~~~~

The block carries groups of spare cells so that a late functional fix can be made in the
metal layers alone. Every group holds the same fifteen cells in one row, 6.75 um wide and
1.82 um\ :sup:`2` in area.

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Use
   * - ``SDFHx1_ASAP7_75t_R``
     - 2
     - scan flip-flop, the block's register type
   * - ``NAND2x1_ASAP7_75t_L``, ``NOR2x1_ASAP7_75t_L``
     - 2 each
     - two-input gates
   * - ``INVx1_ASAP7_75t_L``
     - 2
     - inverters
   * - ``BUFx2_ASAP7_75t_L``, ``BUFx4_ASAP7_75t_L``
     - 1 each
     - buffers of two strengths
   * - ``AOI21x1_ASAP7_75t_L``, ``OAI21x1_ASAP7_75t_L``
     - 1 each
     - complex gates
   * - ``XOR2x2_ASAP7_75t_L``
     - 1
     - exclusive OR, also a controlled inverter
   * - ``TIEHIx1_ASAP7_75t_R``, ``TIELOx1_ASAP7_75t_R``
     - 1 each
     - constants for the group's inputs

Gates and buffers come from the LVT list, the block's main flavour, without the fractional
sizes that the flow bars. The flip-flops are RVT like 15,313 of the block's 15,339 scan
flops, and the ties are RVT, the only tie flavour that the block uses. The XOR2 is the x2
size because it is narrower than the x1.

There are 96 groups (1,440 cells, 175.0 um\ :sup:`2`), 1.63% of the 10,719 um\ :sup:`2`
of standard cells of the finished block (run r14). The count follows from the reach. Every row site must lie within 20 um (Manhattan
distance) of a group's outline. An ECO net of 20 um on M3 (0.158 fF and 32 ohm a micron)
driven by a spare gate's x1 output (about 5.1 ps a femtofarad at SS) adds about 17 ps, which
is within the 20 ps of setup margin that the tree stage keeps for routing. A spare
flip-flop's output is weaker (6.6 ps a femtofarad, 22 ps over the same net), but it starts a
path of its own. An ECO keeps its new nets on M2 to M4, so that the M5 straps and the
clock trunks on M6 and M7 keep their place. Covering the cut rows between the banks and
stream buffers to 20 um takes 71 groups, and the 25 others follow the logic. The largest
distance from a site to a group is 19.3 um (run r14).

The groups are placed by ``flow/spares.py`` after global placement and before the first
repair. A 45 degree lattice of 20 um pitch, whose diamonds tile the core, is moved onto
free row sites and completed until every site is within 19 um of a group. Each group is then
moved to the middle of the sites that it serves, and groups that are not needed are dropped.
The remaining groups go to the centres of an area-weighted k-means of the placed cells, with
the covering groups held, so they fall in the channels and the stream-buffer field. Each
group takes the free run of sites nearest its point, and the script fails if any site is
farther than 20 um from a group.

Every spare instance and tie net is named ``spare_gNNN_*`` (``spare_g017_nand2x1_1``,
``spare_g017_lo``). All spares are fixed, and the gates, ties and tie nets are marked
do-not-touch, so that placement, repair and the clock tree neither move, resize nor remove
them. The flip-flops are not marked, because the tree builder stops on a sink that it may
not touch. They have no timing path, so repair has nothing to change on them. Each group's
tie cells drive all its inputs. NOR2 and OAI21 inputs are tied high and every other input
low, which leaves each cell with stacked transistors that are off and the least leakage.
Every spare output is left open.

The spare flip-flops take their clock from the ungated ``clk_core`` root, so the tree builds
and balances them like the block's registers, and an ECO that uses one connects data only,
with no change to the tree. ``D``, ``SI`` and ``SE`` are tied low and the flip-flops sit on
no scan chain. In shift mode they capture 0 on each clock and take no part in the chains. A
spare flip-flop that an ECO uses is therefore not scanned. Its output cannot be set by the
scan patterns and its input is not observed, so faults that are tested only through it are
lost from the scan coverage. The ECO can restore coverage in metal by joining ``SE`` to the
``scan_en`` net and splicing ``SI`` and ``QN`` into a chain, which lengthens that chain by
one stage and changes its inversion count. The ring domain has no spare flip-flops, so an
ECO that needs a ``clk_ring`` register must also join a spare to the ring tree.

Clock structure
---------------

The eleven group gates sit near the root of ``clk_core``, each with its enable register
beside it, and the tree of each gated group is built below its gate. The entry gates are
driven from the ungated ``clk_core`` tree, and their enable registers are also placed beside
them. The SRAM clock pins are taken from the register tree nearer the root than the
registers that drive the SRAM inputs,
so that an SRAM is clocked slightly earlier than its drivers. An SRAM input needs about
50 ps of hold. Clocking the SRAM later than its drivers would widen that window by the same
amount, while clocking it earlier narrows it at the cost of input setup slack, of which the
SRAM inputs have more than 250 ps after placement. The upper levels of the tree carry a
double-spacing rule and, with every other clock net that drives only tree buffers, inverters
and clock gates, are routed on M6 and M7 in every stage. ``scan_en`` has a buffer tree
of its own.

RTL freeze
----------

The RTL was frozen at commit ceb838a, with ``VCACHE_TAGS`` = 16. Synthesis of that RTL at SS
gave 59,749 cells, of which 15,359 are registers, and 9,683 um\ :sup:`2` of standard cells
after the scan swap, with 13,483 um\ :sup:`2` of macros. At 52% that sets the core to
235.008 x 187.920 um (1.2506:1, 52.5% as snapped to the row and track grid), with a die of
239.328 x 192.240 um. The outline is fixed in ``flow/outline.json``. Later RTL changes
need a reason from a report, a review or a failing test.

The only change since is interface revision 2 (``first_of_tile`` and the ``ID`` value
0x424C4D02). Release 1.3 made it in the metal layers alone on release 1.2's base layers,
with five spare gates of group 72 for the flag and three of group 3 for the low bits of
``ID``. It is now part of the RTL and is built from synthesis on like the rest of the
block, so no spare is in use.

Planned size
------------

The plan estimated about 35,000 cells after synthesis and 42,000 to 46,000 placed. The first
synthesis gave 58,378 cells at 16 tags and 61,258 at 32, so the tag count, set to 16 to come
nearest the planned 50,000, cannot bring the block there. The largest contributors are the
eight decoders (about 2,100 cells each with their four-beat landing buffers), the assembly's
five-entry 448-bit output FIFO with its bus register (about 8,500 cells) and the tags. The
placed count after the clock tree and repair is the planned size from here on; the routed
block of run r03 holds about 67,000 placed cells including 5,234 hold buffers. Nothing is
padded.

32-tag derivative
-----------------

The derivative ``blm_t32`` is the same RTL built with 32 vertex-cache tags. Its design files
(``designs/blm_t32.json`` at 850 MHz and ``designs/blm_t32_1000.json`` at 1,000 MHz) set the
define ``BLM_VCACHE_TAGS=32``, and ``rtl/blm_pkg.sv`` takes 16 without it, so the released
block ``blm`` is built from the same files as before and gives the same netlist byte for
byte. With 32 slots of eight rows the bank addresses cover all 256 rows of each bank, and the
cache holds 32 vertex blocks (2,048 vertices) in the same macros. The macros, clocks,
interfaces, port budgets, speed grades (850 MHz at 1.176 ns and 1,000 MHz at 1.000 ns), the
32 scan chains and the spare groups are those of the released block, and the derivative aims
at the released block's published insertion delay.

.. list-table::
   :header-rows: 1

   * - Item
     - ``blm``
     - ``blm_t32``
   * - Vertex-cache tags (``VCACHE_TAGS``)
     - 16
     - 32
   * - Slot index (``SLOT_BITS``)
     - 4 bits
     - 5 bits
   * - Bank address
     - 8 bits, rows 0 to 127 reached
     - 8 bits, rows 0 to 255 reached
   * - Vertex blocks cached
     - 16 (1,024 vertices)
     - 32 (2,048 vertices)
   * - Lookahead queue entry
     - 72 bits
     - 73 bits
   * - Handle flip-flops (16-bit handles)
     - 256
     - 512
   * - Cells after synthesis
     - 58,314
     - 60,553
   * - Standard cells after the scan swap
     - 9,683 um\ :sup:`2`
     - 10,014 um\ :sup:`2`
   * - Core
     - 235.008 x 187.920 um, 87 rows
     - 237.600 x 190.080 um, 88 rows
   * - Die
     - 239.328 x 192.240 um (46,008 um\ :sup:`2`)
     - 241.920 x 194.400 um (47,029 um\ :sup:`2`)
   * - Starting utilization
     - 52.5%
     - 52.0%

The lookahead queue entry carries the slot, so it grows with the slot index. The derivative's
outline is derived like the released one, from its own first synthesis and the same
13,483 um\ :sup:`2` of macros, at 1.25:1 and 52%, snapped to rows of 2.16 um. It is fixed in
``flow/outline_t32.json``, and the floorplan script writes its supply bumps into
``signoff/power_sources_t32.toml``, so the bump file of the released configurations is left
as it is.

The pins keep the edges, layers, order and places along each edge of the released block.
The core grows by 2.592 um in width, 72 track steps of 0.036 um on M4, and by 2.160 um in
height, 45 track steps of 0.048 um on M5. The 450 east pins therefore move out by 2.592 um
and the 66 north pins by 2.160 um, while the west and south pins keep their coordinates.
``flow/derive_pins.py`` writes the derivative's pin table (``flow/pins_t32.csv``) from
``flow/pins.csv`` in this way.

A lookup miss needs an entry that is neither pinned nor filling. At most 18 primitives hold
pins at once (the lookup register, the 16 lookahead queue entries and the unpin register),
and a filling entry is pinned by the miss that took it. With 32 entries a victim is always
found, and a miss waits only for the fill request register or the queue. The wait with every
entry in use can be reached at 16 tags only.
