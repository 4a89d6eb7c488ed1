Interface
=========

This chapter gives what is seen at the ports and registers of the bin list merger (``blm``).
It is complete enough to verify the block from its ports. Internal structure is in the
specification and is not needed here, with one exception: the peak rate and the latency
figures name the conditions under which they hold.

Ports
-----

Every output is driven by a register, except the AXI attribute outputs, which are constant.
Every input goes to a register, or through shallow logic to one.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Use
   * - ``clk_core``
     - in
     - 1
     - core clock, 1,000 MHz or 850 MHz (speed grade)
   * - ``clk_ring``
     - in
     - 1
     - register ring clock, 100 MHz, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - core domain reset, active low, asynchronous; also ARESETn of the AXI port
   * - ``rst_ring_n``
     - in
     - 1
     - ring domain reset, active low
   * - ``scan_en``
     - in
     - 1
     - scan shift enable; 0 in functional operation
   * - ``test_mode``
     - in
     - 1
     - test mode; 0 in functional operation
   * - ``scan_in``
     - in
     - 32
     - scan chain inputs
   * - ``scan_out``
     - out
     - 32
     - scan chain outputs
   * - ``job_valid``, ``job_ready``
     - in, out
     - 1, 1
     - tile job handshake
   * - ``job_data``
     - in
     - 128
     - tile job
   * - ``axi_ar*``
     - out
     -
     - AXI4 read address channel: ``araddr[39:0]``, ``arlen[7:0]``, ``arsize[2:0]``,
       ``arburst[1:0]``, ``arid[3:0]``, ``arcache[3:0]``, ``arprot[2:0]``, ``arvalid``;
       ``axi_arready`` is an input
   * - ``axi_r*``
     - in
     -
     - AXI4 read data channel: ``rdata[127:0]``, ``rresp[1:0]``, ``rlast``, ``rid[3:0]``,
       ``rvalid``; ``axi_rready`` is an output
   * - ``tri_valid``, ``tri_ready``
     - out, in
     - 1, 1
     - primitive handshake to triangle setup
   * - ``tri_data``
     - out
     - 448
     - primitive or end-of-tile transfer
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 48
     - ring slot arriving at the node
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 48
     - ring slot leaving the node
   * - ``ring_node_id``
     - in
     - 4
     - the node's number on the ring; static while ``rst_ring_n`` is high

All handshakes follow the AXI rules: a transfer takes place at a rising edge of ``clk_core``
where valid and ready are both high, and a valid that has risen stays high with stable data
until its transfer.

Clocks and resets
-----------------

``clk_core`` and ``clk_ring`` are independent and must run while either reset is low.
Outside resets either clock may stop and restart, and the block keeps its state meanwhile.
Each reset may be asserted alone or together with the other, at any time.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Internal assertion
     - Internal release
   * - ``rst_core_n``
     - 4 ``clk_ring`` cycles (40 ns)
     - immediately (asynchronous)
     - at the second rising ``clk_core`` edge after ``rst_core_n`` rises
   * - ``rst_ring_n``
     - 4 ``clk_ring`` cycles (40 ns)
     - at the second rising ``clk_ring`` edge after ``rst_ring_n`` falls
     - at the second rising ``clk_ring`` edge after ``rst_ring_n`` rises

The minimum lengths let each domain see the other's reset through its own two-stage
synchronizer, and let every core pipeline clear. A shorter reset is not supported.

From the fall of ``rst_core_n`` until the third rising ``clk_core`` edge after it rises,
``job_ready``, ``axi_arvalid``, ``axi_rready`` and ``tri_valid`` are low.

A core reset alone has these results:

* Every job in the block and every transfer in flight is dropped. The AXI port is reset
  with the core, so the L2 must drop the block's outstanding bursts too.
* The core copy of the configuration is lost. The ring domain sends the last committed
  configuration again after the core reset ends, and no tile is admitted until that copy
  has been taken. Jobs may be accepted into the port buffer before then, and wait.
* The counters restart from 0.
* The ring node keeps answering slots. The ring side acts on a core reset from the fourth
  rising ``clk_ring`` edge after ``rst_core_n`` falls. A slot that enters the node before then
  is handled as before the reset, so ``COPY_BUSY`` can read 0 and a commit can be answered,
  which is then the copy repeated. From that edge ``STATUS`` shows ``COPY_BUSY`` until the copy
  has been taken again.

A ring reset alone has these results:

* The configuration registers and the commit state return to 0. The core keeps its
  configuration and goes on processing tiles.
* A slot that enters the node at a rising ``clk_ring`` edge while the internal ring reset
  is asserted passes on unchanged. A slot addressed to the node is then unanswered, and
  the ring master retries it. The slot that enters at the second rising ``clk_ring`` edge
  after ``rst_ring_n`` falls is still answered, and the first slot answered after the
  release is the one at the third edge after ``rst_ring_n`` rises.
* A configuration copy that the core has not taken by the second rising ``clk_core`` edge
  after ``rst_ring_n`` falls is dropped. The core keeps the configuration it holds, and
  jobs that waited for the copy are admitted with it, including jobs accepted after the
  commit was answered. The commit is not repeated after the ring reset.
* A status copy in flight is abandoned. The counters and the status bits that come from
  the core read 0 after the ring reset until the first status copy after the internal
  release, which arrives within 8 ``clk_ring`` cycles. The counters in the core are kept.

Tile jobs
---------

A tile job is one 128-bit transfer on ``job_data``. ``job_ready`` is 1 while the port buffer
(two jobs) has room, outside the core reset window given under Clocks and resets.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 6:0
     - ``tile_x``
     - tile column, in 16-pixel tiles
   * - 13:7
     - ``tile_y``
     - tile row
   * - 14+14L+13 : 14+14L
     - ``start[L]``
     - first list block of level L (L = 0 to 7), relative to ``LEVEL_BASE[L]``
   * - 126
     - ``level0_empty``
     - level 0 has no list for this tile
   * - 127
     - reserved
     - must be 0; ignored

For levels 1 to 7, ``start[L]`` = 0x3FFF marks an empty list. For level 0 the value 0x3FFF
is an ordinary block index, because a 2048 x 2048 screen has 16,384 level-0 tiles, and
``level0_empty`` marks an empty level-0 list instead. An empty list is not fetched.

The first block of level L is at byte address ``(LEVEL_BASE[L] + start[L]) x 256``, where the
sum is taken over 32 bits and gives address bits 39:8.

Lists
-----

A list is a chain of 256-byte list blocks. A block holds 16 beats of 128 bits, and each beat
holds two 64-bit entries, the entry in bits 63:0 first. Entries are read in address order.

.. list-table::
   :header-rows: 1

   * - Bits
     - Primitive entry
     - LINK entry
     - END entry
   * - 23:0
     - ``seq_delta``
     - 31:0 ``next_block``: address bits 39:8 of the next block
     - ignored
   * - 29:24
     - ``vertex0``
     - ``next_block``
     - ignored
   * - 35:30
     - ``vertex1``
     - 31:30 ``next_block``, 35:32 ignored
     - ignored
   * - 41:36
     - ``vertex2``
     - ignored
     - ignored
   * - 57:42
     - ``handle``
     - ignored
     - ignored
   * - 59:58
     - ``kind`` = 0
     - ``kind`` = 1
     - ``kind`` = 2
   * - 63:60
     - ``flags``, passed to ``tri_data``
     - ignored
     - ignored

A LINK continues the list at the first entry of ``next_block``. An END ends the list.
Entries after a LINK or an END in the same block are ignored. The list ends with an error
(a list error) when:

* a beat that holds an entry still to be read arrives with ``rresp`` other than OKAY; the
  entries of that beat and all later ones are dropped,
* an entry has ``kind`` = 3, which is dropped, or
* the last entry of a block is a primitive, which is dropped.

The sequence number of a primitive is the previous primitive's number in the same list plus
its ``seq_delta``, modulo 2\ :sup:`24`. The first primitive of each list in each tile starts
from 0, so its number equals its ``seq_delta``. A correct list is strictly ascending, and
numbers are unique across the eight lists of a tile.

Vertex blocks
-------------

A vertex block holds 64 vertices of 128 bits and lies at byte address
``(VERTEX_BASE + handle) x 1024``, the sum taken over 30 bits. Vertex i of a block is the
16 bytes at offset 16i. The block assumes that vertex blocks do not change between two
configuration copies. Every copy empties the vertex cache, so data written before a copy is
read afresh after it.

Vertex cache
------------

The block keeps up to T vertex blocks in a cache of T entries, where T is the tag count,
16 in ``blm`` and 32 in the derivative ``blm_t32``. Primitives are looked up in
output order. A primitive whose block is in the cache, or is being read into it, is a hit.
Any other primitive is a miss, and its block is read with one fill into an entry chosen by
the rules below. A block read with an error response is never found by a later lookup.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Event
     - Effect on the entries
   * - core reset
     - Every entry is emptied, and the search starts at the first entry.
   * - configuration copy
     - Every entry is emptied. The search position is kept.
   * - miss
     - The search takes the first entry, in circular order from the search position, that
       is not in use, and moves the search position to the entry after it.
   * - hit
     - No change. A hit does not protect its block from replacement.

An entry is in use while its fill is outstanding, and from the lookup of a primitive in it
until the cycle after that primitive's three vertices have been read. At most 18 primitives
hold entries in this way. An entry is therefore free at a miss if its last primitive was looked up before the
last time that no tile was admitted, or more than 18 primitives earlier. While ``tri_ready``
is held high, it is also free if at least six other misses came between.

When every entry is free at its turn, the replacement is first in, first out: the block
replaced is the one read T misses earlier. Two results follow that fix the number of fills:

* The first T misses after a core reset or a configuration copy take the T entries in
  turn, all empty. Between two copies, a stream that uses at most T vertex blocks, none of
  them read with an error response, reads each block once whatever the timing.
* With ``tri_ready`` held high, a stream that cycles through T + 1 vertex blocks from a copy
  misses on every primitive.

Output order
------------

Tiles are processed in the order in which their jobs were accepted, and the transfers of
one tile all come before those of the next. For each tile the block sends its primitives,
then exactly one end-of-tile transfer, also for a tile whose eight lists are all empty.

The primitives of a tile are sent in the order of a fixed tree of two-way merges:

``M(M(M(L0, L1), M(L2, L3)), M(M(L4, L5), M(L6, L7)))``

where ``M(A, B)`` repeatedly sends the head of A or B with the smaller sequence number, the
head of A on a tie, and the other list's remaining entries once one list has ended. For
correct lists this is ascending sequence number. For lists that are not ascending, or that
repeat a number, the tree still defines the order, and the error is flagged.

A primitive whose sequence number is not greater than that of the tile's previous primitive
has ``seq_error`` set and is counted. The first primitive of a tile never has it.

Triangle setup transfers
------------------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Primitive
     - End of tile
   * - 127:0
     - ``position0``
     - vertex ``vertex0`` of block ``handle``
     - 0
   * - 255:128
     - ``position1``
     - vertex ``vertex1``
     - 0
   * - 383:256
     - ``position2``
     - vertex ``vertex2``
     - 0
   * - 407:384
     - ``seq``
     - sequence number
     - 0
   * - 410:408
     - ``level``
     - level of the primitive's list
     - 0
   * - 414:411
     - ``flags``
     - entry flags
     - 0
   * - 421:415
     - ``tile_x``
     - tile column
     - tile column
   * - 428:422
     - ``tile_y``
     - tile row
     - tile row
   * - 429
     - ``end_of_tile``
     - 0
     - 1
   * - 430
     - ``fill_error``
     - the vertex block was read with an error response
     - 0
   * - 431
     - ``list_error``
     - 0
     - a list of the tile ended with a list error
   * - 432
     - ``seq_error``
     - see Output order
     - 0
   * - 433
     - ``first_of_tile``
     - 1 on the tile's first transfer, else 0
     - 1 for a tile with no primitives, else 0
   * - 447:434
     - reserved
     - 0
     - 0

``first_of_tile`` is 1 on the first transfer after a core reset and on the first transfer
after each end-of-tile transfer, and 0 on every other transfer. A tile with no primitives
sends only its END, which is then the tile's first transfer and carries 1 together with
``end_of_tile``. Like the rest of ``tri_data``, the bit is stable while ``tri_valid`` is high
and ``tri_ready`` is low. A core reset while a transfer waits drops that transfer, and the
next transfer carries 1.

When ``fill_error`` is set the three positions are undefined. A fill with an error response
on any beat marks the whole vertex block. The cache never keeps such a block, so every
primitive that uses it reads it again, and is flagged again while the error persists.

AXI read manager
----------------

.. list-table::
   :header-rows: 1

   * - Request
     - ``arid``
     - ``araddr``
     - ``arlen``
     - Outstanding
   * - list burst
     - level, 0 to 7
     - a list block, 256-byte aligned
     - 15 (16 beats)
     - at most one for each level
   * - vertex fill
     - 8
     - a vertex block, 1024-byte aligned
     - 63 (64 beats)
     - at most two

Every request has ``arsize`` = 4 (16 bytes), ``arburst`` = INCR, ``arcache`` = 0011 and
``arprot`` = 000. A list burst always reads a whole block, even when it ends early.

The L2 must return the beats of one ID in order, and may interleave different IDs in any
way. The block accepts any such order. ``axi_rready`` may be low for some cycles while a
level's landing buffer is full. The order in which pending requests are issued is free;
fills are issued ahead of list bursts, and levels take turns.

An error response on a list beat ends that list as given under Lists. An error response on
any beat of a fill sets ``fill_error`` on the primitives that use that block. Neither stalls
the block.

Register ring
-------------

A ring slot is 48 bits, qualified by its valid bit.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 47:46
     - ``op``: 0 idle, 1 read, 2 write, 3 response
   * - 45:44
     - reserved, 0
   * - 43:40
     - ``node``
   * - 39:32
     - ``address``
   * - 31:0
     - ``data``

Every slot passes the node with one ``clk_ring`` cycle of latency: the slot at
``ring_in_*`` on one rising edge of ``clk_ring`` leaves on ``ring_out_*`` from the next
edge. A valid read or write whose ``node`` equals ``ring_node_id`` is answered in its own
slot: ``op`` becomes 3, ``node`` and ``address`` are kept, and ``data`` carries the register
value for a read, or the written value for a write. Every other slot passes unchanged,
including an invalid one. The exceptions are the reset case above, and a commit that is
refused as given under Configuration.

.. list-table::
   :header-rows: 1
   :widths: 12 18 8 62

   * - Address
     - Register
     - Access
     - Contents
   * - 0x00
     - ``ID``
     - RO
     - 0x424C4D02; the low byte is the interface revision
   * - 0x01
     - ``CONTROL``
     - RW
     - bit 0 ``COMMIT`` and bit 1 ``FLUSH``: writing 1 to either starts a configuration
       copy. Both read as 0.
   * - 0x02
     - ``STATUS``
     - RO
     - bit 0 ``CONFIG_VALID`` (the core holds a configuration), bit 1 ``COPY_BUSY`` (a copy
       is pending), bits 5:2 tiles admitted and not yet ended, bit 6 a job waits in the port
       buffer, bit 7 a burst is outstanding, bit 8 all clock gates open
   * - 0x10 + L
     - ``LEVEL_BASE[L]``
     - RW
     - address bits 39:8 of level L's list area
   * - 0x18
     - ``VERTEX_BASE``
     - RW
     - bits 29:0: address bits 39:10 of the vertex area; bits 31:30 read as 0
   * - 0x20 to 0x27
     - counters
     - RO
     - 32-bit counts that wrap: tiles ended (0x20), primitives sent (0x21), sequence
       errors (0x22), list errors (0x23), fills with an error response (0x24), cache hits
       (0x25), cache misses (0x26), cycles lost to bank conflicts (0x27)

A write to a read-only or unmapped address is answered and has no effect. A read of an
unmapped address returns 0. Bits that the table does not name read as 0. ``STATUS`` bit 1 is
the ring side's own state; the other status bits and the counters come from the latest
status copy, which is at most 8 ``clk_ring`` cycles old. A counter includes an event at most
5 ``clk_core`` cycles after the transfer at the ports that carries it, which for a fill with
an error response is the fill's last beat. Hits, misses, conflict cycles and sequence and
list errors can be counted before it. The counters are reset with the core domain, and their
ring copy with the ring domain.

The counts of tiles, primitives, sequence errors, list errors and conflict cycles are exact.
Hits plus misses equals the number of primitives looked up. Misses equal fills once the
block is idle. While it runs, the miss count can lead the fills requested on AR by at most
three. The split follows the replacement rules under Vertex cache, and depends on timing
only where an entry in use is passed over. The number of fills with an error response
depends on timing.

The conflict count grows by the cycles that each primitive's vertex reads lose to bank
conflicts among themselves. Vertex v is in bank ``v mod 8``, equal indices are one read, and
a bank reads one index a cycle, so the count depends only on the three indices:

.. list-table::
   :header-rows: 1
   :widths: 50 15 35

   * - Vertex indices of a primitive
     - Count
     - Examples
   * - in three different banks, or equal where they share a bank
     - 0
     - (1, 2, 3), (7, 7, 7)
   * - two different indices in one bank
     - 1
     - (3, 11, 5), (4, 4, 12), (2, 10, 2)
   * - three different indices in one bank
     - 2
     - (5, 13, 21)

A fill write that delays a read adds nothing, nor does an end-of-tile transfer.

Configuration
-------------

``LEVEL_BASE[0..7]`` and ``VERTEX_BASE`` are staging registers. A write of 1 to ``COMMIT``
or ``FLUSH`` takes a copy of them into the core:

1. The node loads the staging registers into a holding register and raises a copy request.
   The write is answered. ``COPY_BUSY`` reads 1.
2. Within 3 ``clk_core`` cycles of the answer leaving the node, the core admits no further
   tile. Jobs already admitted run to their end with the old configuration. A job still in
   the port buffer, or accepted later, waits and runs with the new one.
3. Once no admitted tile remains and no burst is outstanding, the core takes the copy and
   empties the vertex cache. Tiles are then admitted again.
4. The acknowledge returns to the ring domain, and ``COPY_BUSY`` falls.

While ``COPY_BUSY`` is 1, a write to ``CONTROL`` with ``COMMIT`` or ``FLUSH`` set is not
answered: its slot passes on unchanged and has no effect, and the ring master retries it.
Writes to the staging registers are answered and take effect at any time, and are copied by
the next commit. Each answered commit is therefore taken whole, and applies to every job
accepted after its answer, unless a ring reset drops it as given under Clocks and resets.

After a reset of the core domain alone, the ring domain repeats the copy of the last
answered commit, if there was one since the last ring reset. Until a copy has been taken
after a core reset, ``CONFIG_VALID`` is 0 and no tile is admitted.

Peak rate and latency
---------------------

The block sends one primitive per ``clk_core`` cycle while the next primitives of the tile
have their list entries in the block, their vertex blocks in the cache, three vertex indices
that fall in three different banks (``vertex mod 8`` distinct, or equal indices), and
``tri_ready`` is high. The end-of-tile transfer takes one cycle of its own, so a tile of n
primitives passes at n/(n+1) of the peak rate.

Indices in one bank at different addresses cost one extra cycle each in the bank reads. The
output buffer hides the cycles of primitives read while ``tri_ready`` is low. A fill beat that
writes the bank of a vertex read in the same cycle costs one cycle.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Two lists of a tile hold equal sequence numbers
     - The lower level's entry is sent first (at the node where they meet, the left list);
       the second is flagged with ``seq_error``.
   * - A ring write to a staging register in the same cycle as a copy is taken
     - The copy holds the holding register, loaded at the commit; the write goes to staging
       and is copied by the next commit.
   * - A commit while a copy is pending
     - Not answered, no effect; the master retries.
   * - A job arrives while a copy is pending
     - Accepted into the port buffer while there is room; admitted after the copy.
   * - Fill data for a bank and a vertex read of the same bank in one cycle
     - The fill write goes first; the read follows one cycle later. Order of outputs is
       unchanged.
   * - Several primitives miss on the same handle
     - One fill; the others wait for it, as a hit on a block being filled.
   * - Fill and list requests pending together
     - The fill is issued first. The issue order is otherwise free, and the output does not
       depend on it.
   * - Core reset during a configuration copy
     - The copy is repeated after the reset.
   * - Ring reset during a configuration copy
     - Taken whole or dropped, as given under Clocks and resets, never a mixture.
       ``COPY_BUSY`` reads 0 after the ring reset.

Revision 1
----------

This chapter describes interface revision 2. Releases 1.0 to 1.2 carry revision 1, which
differs in two places only: ``tri_data[433]`` is reserved and 0, and ``ID`` reads
0x424C4D01. Release 1.3 carried revision 2 as a change in the metal layers on eight spare
gates. Software that must serve both revisions reads ``ID`` before it relies on
``first_of_tile``.
