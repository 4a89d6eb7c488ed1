Design review
=============

The plan was reviewed against the requirements before design work, by working concrete
cases through it. A second review of the plan added cases S1 to S6. Each row gives the case
that failed, its severity, the fix that the specification now carries (or the reason for
none), and the test or run that covers it. Rows C1 to C9 came up while the block was closed,
rows E1 to E6 while the spare cells were designed and first built (run sp1), and rows F1
to F3 when release 1.1 missed the layer RC arrivals (runs r12, r14, t9, t10 and r16), and
rows ECO1 to ECO3 from the review of the plan for the metal-only revision of release 1.3
(run r18), rows P1 to P5 from the review of the plan for the power recovery of release
1.4 (runs r20 and r22), and rows G1 to G4 from the review of the plan for the 1,000 MHz
speed grade of release 1.5, where that review numbered them S1 to S4 (runs r24 to r27). The metal-only stage that rows ECO1 to ECO3 name lives at release 1.3's commit
(1b9209e), where ``make rev2-mutants`` ran the mutants that ``make revision2-mutants`` now runs.
The last column says what the covering test or run has shown: bench results on the frozen RTL
(ceb838a) and its bench, layout results on run r08 unless another run is named. The rows of the
32-tag derivative of release 1.6 have a section of their own.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 30 15 10

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Outcome
   * - R1
     - The gates close 16 cycles after the last accepted job. With 20 cycles of L2 latency the
       merge and cache groups close before the first entry arrives, and a list longer than
       128 entries never drains.
     - high
     - Every gate stays open while a tile is admitted or a burst is outstanding, and closes
       16 cycles after both end.
     - bench run ``latency``
     - passes
   * - R2
     - ``tri_ready`` falls while bank reads are in flight. A single-port bank cannot hold its
       read data, and the pin count has already fallen, so the primitive is lost.
     - high
     - Bank reads are issued only against a credit for a free entry of a five-entry output
       FIFO at the east edge; nothing after the bank read stalls.
     - bench run ``backpressure``
     - passes
   * - R3
     - A long level-0 tile followed by many empty tiles lets about 100 tiles into the stream
       buffers, and their entries carry no tile position.
     - medium
     - An eight-entry tile FIFO from intake to assembly; a tile is admitted only with a free
       entry.
     - bench run ``backpressure``
     - passes
   * - R4
     - A new ``VERTEX_BASE``, or new vertex data at the same address in the next frame, hits
       stale tags.
     - medium
     - Every configuration copy empties the tags; ``FLUSH`` forces a copy between frames.
     - bench run ``config``
     - passes
   * - R5
     - Each END costs one cycle in every node and one output transfer, so a peak window that
       spans short tiles reads below 1,000.
     - medium
     - Kept as the cost of the tile delimiter and stated in the interface; the peak is
       measured inside one tile.
     - bench runs ``workload`` (peak inside one tile) and ``errors`` (short tiles)
     - passes
   * - R6
     - The ring node is in synchronous reset when the first slot after ``rst_ring_n`` rises
       arrives, and the ring has no ready, so the slot is lost; slots for other nodes are
       lost during the reset.
     - high
     - The slot register has no reset and always forwards; in reset the node answers
       nothing and passes every slot on.
     - bench run ``ring_reset``
     - passes
   * - R7
     - A gated group that is closed when ``rst_core_n`` falls gets no edge, so its synchronous
       reset never acts.
     - medium
     - The gate enable registers reset to open.
     - four-state run ``xcheck``; bench run ``reset_min``
     - passes
   * - R8
     - The core copies a half-written configuration, or never idles between back-to-back
       jobs, so a new frame runs with the old configuration.
     - medium
     - Staging registers, a commit that loads a holding register, admission stopped while a
       copy is pending, and a fresh copy after a core reset.
     - bench runs ``config`` and ``core_reset``
     - passes
   * - R9
     - A fill returns SLVERR; an empty slot hangs the queue, and a ready slot passes bad data
       without a flag.
     - medium
     - An error bit per tag: pinned primitives carry ``fill_error``, no lookup matches the
       entry, and it empties at pin count 0.
     - bench run ``errors``
     - passes
   * - R10
     - At about 1.6 W/mm\ :sup:`2` a single feed point per bump at 50 um pitch gives 2.9 to
       3.2% static drop against the 3% limit.
     - high
     - Bumps at 50 um pitch or less per rail, each feeding the M9 straps under a pad of
       16 um or more; stated in the integration notes.
     - sign-off ``ir`` on the routed block
     - passes: 1.81% (12.7 mV) with the bumps of the floorplan
   * - R11
     - The two-row bank field needs a core at least 170 um tall, which holds only while the
       standard cells exceed about 5,300 um\ :sup:`2`.
     - medium
     - Utilization counted after the scan swap; both arrangements scripted, chosen by the
       measured area.
     - floorplan check in CI
     - passes (two-row field chosen)
   * - R12
     - About 1,700 macro inputs need some 50 ps of hold each, which at three or more buffers a
       pin exceeds the cell and hold-area budgets.
     - medium
     - Shared bank write-data registers ahead of the fan-out, HB cells in the hold-fix list,
       macro clocks taken from the register tree (see S6).
     - hold-buffer area script after CTS and routing
     - passes: hold-fix buffers 2.39% of the cell area, 48 of them in front of macro inputs
   * - R13
     - The tag count moves only about 1,500 cells over 16 to 32, so it cannot bring the block
       to 50,000 cells.
     - medium
     - Synthesize at 16 and 32 tags and record both; correct the planned size from the first
       count after CTS; pad nothing.
     - first synthesis record
     - done: 58,378 and 61,258 cells, 16 tags set (run r01)
   * - S1
     - A job in the port skid buffer is counted as a tile in flight, and the copy waits for
       that count to reach 0 while the job waits for the copy: after a core reset, or a
       commit with a job waiting, the block hangs.
     - high
     - The copy waits only for tiles admitted to the decoders; a waiting job keeps the gates
       open but does not hold off the copy.
     - bench runs ``config`` and ``core_reset``
     - passes
   * - S2
     - A copy taken after the vertex-cache gate has closed pulses the flush into an unclocked
       group, so old tags hit in the next frame.
     - high
     - A pending copy keeps every gate open, and the copy is taken only with every enable
       register at 1.
     - bench run ``config``
     - passes
   * - S3
     - The empty-list code 0x3FFF is also the level-0 start of tile (127,127) on a full
       2048 x 2048 screen, whose primitives would be dropped without an error.
     - medium
     - Job bit 126 marks level 0 empty; 0x3FFF is an ordinary level-0 block index. Levels 1
       to 7 keep the code.
     - bench run ``backpressure``
     - passes
   * - S4
     - A second commit during a copy sets a resend flag; the resend later loads staging
       registers that already hold part of a third configuration, and a job sent after the
       second commit's answer can run with the first.
     - medium
     - No resend flag: a commit while a copy is pending is not answered and has no effect,
       so the master retries it; admission stops within 3 core cycles of the answer.
     - bench run ``config``
     - passes
   * - S5
     - An asynchronously asserted ring reset can switch the slot register's select while its
       48 bits are captured, and a read can leave with a mixed response.
     - medium
     - The ring domain's reset asserts and releases synchronously to ``clk_ring``; one signal
       drives the resets, the decode and the slot select.
     - RTL structure (``blm_reset_sync_ring``); bench run ``ring_reset``
     - passes
   * - S6
     - Added insertion delay at the macro clock pins makes the macros sample later, which
       widens the hold requirement at their inputs instead of covering it.
     - medium
     - No added insertion. The macro clock pins are taken from the register tree nearer the
       root, so the macros are clocked slightly earlier than the registers that drive them,
       within their input setup slack; the hold-buffer budget is recomputed from the tree.
     - clock tree script; hold-buffer area script
     - passes: SRAM clock pins 21 to 70 ps ahead of their registers; hold-fix buffers 2.39% of the cell area
   * - C1
     - The limits gave no functional-mode entry for the clock, reset, test and scan ports, so
       the sign-off ``sdc`` check could not judge their drivers, loads and budgets.
     - low
     - The limits now carry them. The SDC was left as it was: ``BUFx2_ASAP7_75t_L`` on every
       input, 10 fF on every output, 30% of the period for ``scan_*``.
     - sign-off ``sdc``
     - passes (25 of 25 items on the full2 layout, run sdc_new)
   * - C2
     - The global router put the clock trunks on M4 and M5 while the detailed router laid
       them on M6 and M7, so every estimate read the tree's wire delays about 40% slow and
       the layer RC arrival check failed on the clock paths.
     - medium
     - The trunk nets (those with the tree's spacing rule) are held to M6-M7 from the tree
       onwards (``CLK_TRUNK_LAYERS``).
     - ``make rc-check``; run record r07
     - passes: the clock's share of the arrival difference fell from +23.7 to +2.6 ps a path
       (run r07, trial t1)
   * - C3
     - Port nets ran up to 90 um along the strip between the rows and the die's edge, where
       extraction reads half the layer capacitance; the estimate then read their paths too
       slow for setup and too slow for hold, and routed hold fell 16.6 ps below the
       global-route figure at the ``scan_in`` ports.
     - medium
     - Routing blockages along the margins for the layers that run along them, with a
       0.3 um gap at each pin and a layer spacing clear of the rows; removed after detailed
       routing.
     - ``make rc-check``; stage lines; run record r07
     - passes: margin wire 1,977 to 315 um, arrivals beyond 5% from 4 to 1, hold drop from
       global route 3.4 ps (run r07, trial t4)
   * - C4
     - A routed block that misses hold by a few ps had no stage that could mend it.
     - medium
     - A repair stage on the routed database (``flow/eco.tcl``) that acts only on a miss, and
       a global-route hold margin of 15 ps.
     - stage line ``eco``
     - passes: on run r07's trial t2, hold -1.3 to +12.6 ps with 56 hold buffers; no repair needed on
       r07
   * - C5
     - The layer RC measurement stopped on an endpoint that heads a path in two groups (a
       crossing's max delay and its own clock).
     - low
     - The measurement takes the endpoint's worst path.
     - ``make rc-check``
     - passes (run r07's trial t2 onwards)
   * - C6
     - The merge latency of 5 cycles had no run behind it.
     - low
     - A unit bench of the eight stream buffers and the merge tree measures each level with no
       other traffic and fails above 7 cycles; a copy with three stages added behind the root
       (8 cycles) must fail it.
     - ``make check-merge-latency``
     - passes: 5 cycles at every level
   * - C7
     - The interface left the cache replacement order to timing, so a search that never
       reaches the last entry, or never reuses entry 0, changed only the split of hits and
       misses and passed every port check (mutants 14 and 21).
     - medium
     - Interface, Vertex cache: first in, first out over 16 entries, the search position
       reset by a core reset and kept by a copy, entries in use passed over. The fill count is
       fixed for up to 16 blocks between copies and for a 17-block cycle with ``tri_ready``
       high.
     - bench run ``cache``; fill counts in ``backpressure``
     - passes; mutants 14 and 21 caught (run h1_mut)
   * - C8
     - The conflict counter was described as timing-dependent, so a counter that counts one
       pattern twice passed (mutant 102).
     - low
     - Each primitive adds the number of different indices in its fullest bank minus one
       (0, 1 or 2); fill writes add nothing.
     - every bench run checks register 0x27 exactly; ``cache`` covers each pattern
     - passes; mutant 102 caught (run h1_mut)
   * - C9
     - The interface let the core take a pending copy whose request it had seen before a ring
       reset, so a core that never sees the ring reset passed (mutant 13).
     - medium
     - A copy not taken by the second ``clk_core`` edge after ``rst_ring_n`` falls is dropped;
       the core keeps its configuration and waiting jobs run with it. A status copy in flight
       is abandoned.
     - bench run ``reset_ring``
     - passes; mutant 13 caught (run h1_mut)
   * - D1
     - The timing views' setup and hold arcs leave out the clock uncertainty, so they read
       input setup 35 ps and input hold 8 ps easier than flat timing of the same ports.
     - medium
     - None in the views, since the uncertainty belongs to the chip's own clocks. The
       integration notes tell the chip to apply its uncertainty to the block's ports.
     - ``make check-abstract``
     - without the uncertainty, views and flat timing agree within 0 to 6 ps (run r08)
   * - D2
     - The views' clock-to-output arcs carry no derate, so they read output delay up to
       29.8 ps (4.7%, ``tri_data[429]`` at SS) earlier than flat timing.
     - medium
     - None in the views. The integration notes tell the chip to apply a 5% cell derate to
       the block's arcs.
     - ``make check-abstract``
     - without the derates, within 1.3 ps (run r08)
   * - D3
     - The views read input setup up to 6 ps harder than flat timing on the inputs of the
       largest fan-out (``job_valid``, ``axi_rvalid``, ``axi_arready``).
     - low
     - None: the error is on the safe side, and its cause was not found.
     - ``make check-abstract``
     - open, listed in the integration notes
   * - D4
     - A new user's ``make check-tools`` passed with ``signoff`` and OpenROAD missing, since
       it checks only the team's four tools.
     - low
     - ``make check-setup`` checks every tool, NumPy and the ASAP7 platform, and prints one
       line when all are found; seen to fail on a missing platform and a short path.
     - new-user trial of the README
     - passes
   * - D5
     - The README gave ``make ci`` as 15 minutes on 8 threads and through global placement;
       it runs about 6 minutes at the default 4 threads and through detailed placement. It
       said nothing of the expected SIGNOFF PARTIAL and negative-run lines, of ``make
       picture`` needing ``make final`` and overwriting the committed picture, of
       ``make signoff`` deleting earlier build stages, or of ``make -n`` running the
       targets that call make again.
     - low
     - The Verification chapter, Running the flow and the checks, says each of these.
     - new-user trial of the README
     - passes
   * - D6
     - Documents named run folders (h1_mut, sdc_new, full2, trials t1 to t4) that a clone does
       not have and the run table did not list.
     - low
     - The run table lists h1_mut and sdc_new; the trials are named as parts of run r07.
     - new-user trial of the README
     - passes
   * - E1
     - A spare flip-flop left without a clock must be joined to a tree by the ECO, which
       changes the tree in a metal-only change. One marked do-not-touch stops the tree
       builder, which must connect it.
     - medium
     - Each spare flip-flop is clocked from the ungated ``clk_core`` root before the tree
       is built, fixed in place but not marked, so the tree balances it and an ECO joins
       data only.
     - ``make check-spares`` (``spare_flops``, ``spare_fixed``), sign-off ``clocks``
     - passes (r14)
   * - E2
     - A spare's tie net holds up to 20 pins, which the repairs treat as a fanout to split or
       buffer (the tree stage reports the 192 tie outputs and leaves them).
     - low
     - The gates, ties and tie nets are marked do-not-touch. Each group has its own ties.
     - ``make check-spares`` (``spare_tied``, ``spare_groups``)
     - passes (r14)
   * - E3
     - The scan-shift check and the floorplan check required every scan flip-flop on a chain
       and failed on the 192 spare flip-flops (run sp1).
     - low
     - Both checks count the spare flip-flops apart, and fail if a chain runs through one.
     - ``make check-scan``, ``make check-floorplan``
     - passes (r14)
   * - E4
     - The spare flip-flops on the ungated root toggle while the block is idle. Idle power
       rose from 9.33% to 11.18% of full load on the first build (run sp1).
     - low
     - Accepted, within the 15% limit. Gating them would tie every spare flip-flop to one
       unit's clock gate.
     - ``make check-idle-power``
     - 11.18% (r14)
   * - E5
     - A spare flip-flop that an ECO uses is not on a scan chain, so faults tested only
       through it drop out of the scan coverage.
     - medium
     - The specification gives the metal-only restitch (``SE`` to ``scan_en``, ``SI`` and
       ``QN`` spliced into a chain) for an ECO that must keep coverage.
     - not covered: the project has no fault simulation of the scan patterns
     - open
   * - E6
     - An even lattice of 20 um, moved onto free row sites, leaves sites in the cut rows
       around the macros beyond 20 um from a group (29 such places on the first trial of the
       placer), and gives the channels no more groups than the empty corners.
     - low
     - Groups first cover every row site within 20 um, then follow the placed logic by an
       area-weighted k-means; the placer fails if a site is beyond reach.
     - ``make check-spares`` (``spare_reach``), ``flow/spares.py``
     - 19.3 um (r14)
   * - F1
     - Every scan pin sits on one stretch of the north edge, west of the bank field, while the
       chains are strips from west to east. The chains of the east field reach their pins by
       nets of 80 um and more from x1 drivers, which the global route lays on M3 and M4 and
       the router on M5 and M6 over the banks: ``scan_out[29]`` +7.67% and ``scan_out[28]``
       +6.98% in the layer RC arrival check (r14).
     - high
     - Pins kept at release 1.1's places by the pin table. Each chain starts and ends at the
       slack-rich flops nearest its pins, with no bank between, and runs out to its strip and
       back. The wire from each scan pin to its end flop is cut by repeaters into pieces of
       at most 20 um.
     - ``make check-floorplan`` and ``check-floorplan-final`` (``scan_ends``), ``make rc-check``
     - longest piece 18.3 um; no scan port among the 200 worst setup endpoints (r16)
   * - F2
     - Timing repair leaves the triangle-setup output paths, which have 100 ps of slack or
       more, with x1 cells at the ports, whose 10 fF they drive at 160 to 210 ps. The
       estimate's small excess of wire capacitance on these nets, over and beside the banks,
       then reads 15 to 20 ps a stage late: ``tri_data[146]`` +7.00% and ``tri_data[203]``
       +5.05% (r14), ``tri_data[140]`` +4.93% once F1 and F3 were fixed (t9).
     - medium
     - The flow's repairs hold every output port to 80 ps of slew at the slow corner.
     - ``make rc-check``, ``make rc-trace``
     - largest arrival difference +3.98%, at ``tri_data[153]``, none beyond 4% (r16)
   * - F3
     - Only the tree's nets with the spacing rule are held to M6 and M7. The upper nets of
       the gated subtrees, up to 245 um long, are laid on M3 to M5 by the global route and
       on M6 and M7 by the router, so the estimate puts 10 to 13 ps too much on every clock
       path below a gate (``g_gate[10]``, r14).
     - medium
     - Every clock net that drives only tree buffers, inverters and clock gates is held to
       M6 and M7 in every global route and estimate.
     - ``make rc-trace``, ``make rc-check``
     - clock share of the worst arrival differences 2 to 4 ps (t9)
   * - ECO1
     - The plan put ``first_of_tile`` in a spare flip-flop on the ungated ``clk_core`` root,
       while the patched RTL's register sits in the assembly unit on the gated clock of
       ``g_gate[10]``. From a start state with the gate's enable at 0, an accepted END at the
       port and the flag at 0, the RTL holds 0 and such a netlist loads 1, so equivalence
       fails register by register, and the held clock tree cannot move the flop. The plan
       also took ``tri_data[433]`` for a constant, while synthesis keeps ``head[433]`` behind
       the port driver.
     - high
     - ``head[433]`` is reused: only its D input is rewired, through five gates of group 72,
       and the patched RTL computes the flag in that bit of the head register. No spare
       flip-flop, scan splice or tree change. The unread bit 433 of the bus and store
       registers is kept by the patched RTL, as the layout keeps its cells.
     - sign-off ``equiv`` and ``gatesim`` on the ECO netlist, ``frozen`` (clock tree,
       placement), ``make rev2-mutants``
     - equiv and gatesim passed, frozen 17 of 17, 44 of 44 mutants caught (r18)
   * - ECO2
     - Nets that the change touches carry 1.2 wiring on M5 and M6 (r16's trace shows 20 to
       24 um on M6 on the head register's nets). An incremental round deletes and reroutes
       each touched net and moves neighbours and clock trunks, so M5 and M6 change and the
       revision pays for extra reticles.
     - high
     - Routing in a scratch session from the patched DEF, with every other net held as
       special wiring; each touched net keeps its wiring and gets a branch on M2 to M4 from
       its nearest pin; only nets whose wiring lies on M1 to M4 lose it; the result is
       spliced into the patched DEF. The freeze check holds V4 to M9.
     - sign-off ``frozen`` (layers V4 to M9), ``make eco-report`` (GDS layers that differ)
     - V4 to M9 unchanged; the GDS differs on M1 to M4 and V1 to V3 alone (r18)
   * - ECO3
     - ``check-spares`` fails ``spare_tied`` and ``spare_outputs_open`` on every used spare,
       so ``make signoff`` cannot pass its own steps on the ECO database while the scripts
       stay frozen.
     - medium
     - ``eco/spares.csv`` lists the spares that the change uses. The spare check reads it on
       the ECO database, leaves those cells out, checks every other spare as before, and
       fails a listed spare that is still tied.
     - ``make checks`` in ``make signoff`` (``check-spares`` with the list, and its negative
       run with one used spare left off the list)
     - 7 of 7 items passed; the list without ``spare_g072_nand2x1_0`` fails on
       ``spare_tied`` (r18)
   * - P1
     - In the full-load window ``tri_ready`` is high and one primitive leaves per cycle, so the
       assembly unit's bus and head registers and the root node's slots load on every edge,
       and the store's write depends on the same cycle's ``tri_ready``, which an enable
       computed a cycle ahead cannot see. Gating them, or data-gating comparators of idle
       slots, saves nothing there and adds gates and enable flops.
     - high
     - Candidates ranked by their load rate in the full-load window (``make load-rates``) and
       their share of the power table (``make power-table``). Entry gates only where the write
       index is known a cycle ahead: the landing-buffer beats (load rate 1.5 to 1.7%), the
       store entries (0% at full load; the write slot opens behind a busy head, since
       ``tri_ready`` is not known a cycle ahead), and rarely loaded wide registers of the
       core control and job intake. The head, bus, root slots and lookahead entries (load
       rate 1.0) stay on their group gates. The tag array stays ungated (see P5).
     - the run record's power table by unit, class and register group, before and after
       (baseline t12, gates t14, release r22)
     - standard cells 28.45 mW on the folded baseline, 19.95 mW with the gates, 20.14 mW in
       release 1.4 (r22)
   * - P2
     - The worst layer RC arrival of 1.3 is +3.98% against 5% (``tri_data[153]``, about 6 ps of
       room). Downsizing brings weak cells onto long nets among the 200 worst paths; one INVx1
       stage on a 5 to 12 fF net reads about 17 ps late under the estimate (1.1's layout).
     - high
     - No recovery by downsizing or threshold swap after routing in release 1.4: the goal was
       met by the entry gates alone, so no cell was weakened. Run r20 still failed the check on
       two output arrivals (+8.69% at ``tri_data[433]``, +7.70% at ``tri_valid``) behind x1 and
       x2 cells that repair had left on long nets, so every cell between a register and an
       output port is now sized at global route until its slew at SS is within 60 ps (336
       cells). The layer RC check runs on every kept layout.
     - ``make rc-check`` in ``make signoff``; trials t15 to t17 (80, 60 and 50 ps)
     - r20 failed (2 of 200 beyond 5%); r22 passed, every layer within 4.4%, largest arrival
       +3.80%
   * - P3
     - Removing a tree stage moves the block's insertion delay, which the chip balances its
       own tree against; the AXI and tile-job neighbours then launch late into their budgets
       and the triangle-setup receivers lose hold, while the LEF is unchanged. Port registers
       also sit in sign-off's window around the mean insertion.
     - medium
     - The entry gates changed the tree's depth from one build to the next (mean at SS from
       277.5 to 332.9 ps over twelve trials of the tree's cells and cluster size on one
       placement). The kept setting (60 sinks a leaf cluster, the same cells) lands within
       5 ps of the published 285.1 and 175.9 ps. A buffer between the port and the root was
       tried as a fine trim and rejected: one stage moved the mean by 21 to 30 ps at SS.
     - the flow's insertion report (FLW-0961) on the clean run, sign-off ``clocks``
     - mean 284.0 ps at SS and 175.5 ps at FF (flow), 286.8 and 177.9 ps (sign-off); sign-off
       ``clocks`` passed (r22)
   * - P4
     - The idle check divides by its own full-load figure (29.86 mW on 1.3), so with idle at
       3.26 mW it fails below about 21.7 mW of full load. Gating the landing buffers alone
       removes about 4 mW at full load and nothing in idle.
     - medium
     - Both figures tracked on each kept layout. The configuration copy, the counters' upper
       halves, the status holding register and the job intake's entries are gated as well,
       which cuts power on the free clock in idle.
     - ``make check-idle-power`` on each kept layout and in the clean run
     - 11.85% on the folded baseline (3.45 of 29.15 mW), 9.93% with the gates (2.00 of
       20.13 mW, t13), 10.37% in release 1.4 (2.13 of 20.51 mW, r22)
   * - P5
     - A FLUSH written at a frame boundary is taken while the block is idle. A new tag-array
       gate whose enable follows lookups and fills is closed then, so the tags get no edge and
       stay valid, and the next frame hits a stale handle.
     - medium
     - Every new enable is also true during reset, while a copy is pending and while a tile
       is admitted (``gates_force_open``), as the group enables are. The tag array itself
       stays ungated, because its allocation cannot be predicted a cycle ahead.
     - the locked bench's configuration and cache runs, the four-state reset check,
       ``make check-gates`` (every gate against its specification, the forced opening
       included), ``make gate-mutants``
     - bench 16 of 16 (r22); check-gates 12 of 12 runs; 13 of 13 gate mutants caught, the
       lost and inverted forced openings among them
   * - G1
     - Sign-off gives each bench run the period of the first clock in the design file
       (1.176 ns), not the limits'. Under the 1,000 MHz configuration the workload would run
       ``clk_core`` at 1.176 ns against an SDC of 1.000 ns, the power check would fail, and
       power and IR would rest on 850 MHz activity. The idle check read a literal period from
       the SDC, which has none once the period is a variable.
     - high
     - The 1,000 MHz grade has its own design file (``designs/blm_1000.json``, 1.000 ns), and
       ``design.json`` keeps 1.176 ns. The idle check and the power tables take the period from
       the design file of the grade that they judge, pass it to every run, and read it back.
     - sign-off's power check at both grades, ``make check-idle-power GRADE=1000`` and
       ``GRADE=850``, ``make power-table`` at both grades
     - both grades' power checks passed (r27, r30); the idle check failed on the 1.4 SDC with its
       literal 1176 ps under the 1,000 MHz design file ("+17.6% off")
   * - G2
     - The plan let the mean insertion move and only published new figures. The tree settings
       of 1.4 moved it by up to 55 ps between trials, and a chip balanced to 285.1 ps would have
       to rebalance to take the new layout.
     - medium
     - The mean stays within 5 ps of 285.1 ps (SS) and 175.9 ps (FF). The routed block's clock
       trunk (the buffer levels that every register's clock passes, up to three) takes the
       threshold flavours that land nearest the published figures; the root alone spanned
       11 ps, and a new netlist moved the mean by up to 15 ps (trial t20: 12.3 ps off).
       ``make check-insertion`` holds the flow's mean to the figures in the integration notes.
     - ``make check-insertion`` on each kept layout and in the clean run, sign-off ``clocks``
     - 282.4 and 179.6 ps (r30, trunk L/SL, 3.7 ps off); 287.0 and 173.1 ps (r27, root RVT);
       the check failed on a copy of the notes with 295.1 ps (-11.1 ps). Sign-off's mean at the
       port registers at FF reads 182.0 ps in r30 (open, Integration notes)
   * - G3
     - A register stage in the output credit loop makes it six cycles for five FIFO entries,
       and the peak rate falls to 833 per 1,000 cycles. A stage after the fill register moves
       the bank write past the cycle that the read interlock blocks.
     - medium
     - A stage in the credit loop comes with one more entry and credit, a fill-path stage goes
       ahead of the fill register, and none goes into the merge-node or tag-lookup loops.
       Release 1.5 needed no new stage, since no path class failed at 1.000 ns.
     - the locked bench's peak rate and its fill and conflict runs, ``make check-merge-latency``
     - peak 1,000 per 1,000 cycles and merge latency 5 cycles, RTL unchanged (r27, r30)
   * - G4
     - The plan took the AXI deficit from release 1.3's slack. In 1.4 the worst path is
       ``tri_ready`` at +170.7 ps, so ranking AXI first would misdirect the first fixes.
     - low
     - Carried-over slacks only bound the problem. The classes are ranked from the baseline
       run at 1.000 ns.
     - the baseline's table of worst slack and failing endpoints by path class
       (``make path-classes``)
     - r24: no class fails at placement or global route, the tag lookup is worst at global
       route (+28.0 ps); the tree stage missed its margin on the configuration copy (0.0 ps)

32-tag derivative
-----------------

Rows D1 to D5 of this section come from the review of the plan for the 32-tag derivative
(``blm_t32``) of release 1.6, and row U1 records the unused bank rows of the 16-tag block. They
are numbered apart from rows D1 to D6 of the table above and are cited with this section's
title. The last column gives the derivative's first CI run (on 41e2683), its clean runs r33
(on 41e2683) and r39 (on f5bc31d) and the released block's clean runs r34 and r40 of release
1.6.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 30 15 10

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Outcome
   * - D1
     - A make variable that moved only the build folder would build a 16-tag block.
       Synthesis, equivalence and simulation take their files and defines from
       ``design.json``, which has no tag define, so CI would pass on a 16-tag netlist proved
       equivalent to 16-tag RTL. With the define in synthesis alone, the 10,014 um\ :sup:`2`
       netlist would start at about 53.2% in the frozen outline of release 1.5. A new outline
       would also rewrite the bump file that the released configurations include.
     - high
     - One variable, ``DESIGN`` (``blm`` by default, or ``blm_t32``), selects everything that
       defines a design: the design file of every synthesis, equivalence, simulation and power
       step, the build folder (``build/`` or ``build/t32/``), the outline, the pin table, the
       bump file, the sign-off configurations with their locked limits, the LEF base of
       ``check-abstract``, the power scripts' entry-width table and the insertion figures. The
       16-tag build reads the files that it read before and gives the same netlist byte for
       byte.
     - ``make check-tags`` in CI on the derivative's placed netlist (512 handle flip-flops);
       the released block's clean run of release 1.6, with its ``record`` check against
       ``runs/signoff.csv``
     - ``check-tags`` fails with the wrong count on either netlist; CI on 41e2683 passed it
       (512); r34 and r40 passed their record check at both grades, equal to r30
   * - D2
     - The planned case with every cache entry pinned cannot be built at 32 tags. At most 18
       primitives hold pins at once (the lookup register, the 16 lookahead queue entries and
       the unpin register), and a filling entry is pinned by the miss that took it, so a
       victim is always found.
     - low
     - The case is dropped for the derivative, and the specification states that the wait is
       reachable at 16 tags only (Bin list merger specification, 32-tag derivative). The
       16-tag bench keeps the wait. A mutant of the victim-found term that survives in the
       derivative is expected and is listed with this reason (Verification, Coverage and
       mutants).
     - the derivative's coverage and mutant runs; the 16-tag ``cache`` run
     - r33 and r39 (the same draw): coverage 100%, 29 of 30 and 19 of 20; no victim-found
       mutant drawn; the 16-tag ``cache`` run passed in r34 and r40
   * - D3
     - The locked bench reads its cases from ``../tests/cases/`` beside its own folder
       (``__FILE__``), so it cannot read a folder under ``tests/cases/``. Named directly, it
       gives the derivative the 16-tag cases, and the derivative's ``cache`` run fails ("pass
       2 read 1 vertex blocks, expected 2 fills").
     - medium
     - Make builds a byte-equal copy of the bench at ``build/t32/tb/blm_tb.sv``, beside
       ``build/t32/tests/cases/``, which holds the cases with the derivative's own laid over
       them. ``check-bench-copy`` compares the copy with ``tb/blm_tb.sv`` before every use.
     - the derivative's bench run in CI; ``make check-bench-copy`` on a changed copy
     - ``check-bench-copy`` fails on a changed copy; the derivative's bench passed in CI and
       r33 and r39 (16 of 16)
   * - D4
     - The pin table holds the places of release 1.1. On the derivative's die the east pins
       would sit 2.6 um and the north pins 2.2 um inside their edges.
     - high
     - ``flow/derive_pins.py`` writes ``flow/pins_t32.csv`` from ``flow/pins.csv``. The 450
       east pins move out by 2.592 um (72 M4 track steps) and the 66 north pins by 2.160 um
       (45 M5 track steps), and every pin keeps its edge, layer, order and place along the
       edge.
     - ``make check-floorplan`` on the derivative's placed block, in CI
     - passed in CI and in r33 and r39 (955 pins on their edges and layers)
   * - D5
     - The model fixed 16 tags, the generator's self-test asserted facts of 16 entries, and the
       cache case was written with passes of 16 and 17 blocks.
     - medium
     - The model and the generator take ``--tags`` (16 to 32), and the self-test and the cache
       case follow it. The cases that differ at 32 tags are kept in ``tests/cases/t32/``.
     - case generation at both tag counts (``make_cases.py --check`` and ``--check --tags 32``)
     - 16-tag cases unchanged byte for byte; at 32 tags only ``cache`` differs
   * - U1
     - At 16 tags the bank addresses reach rows 0 to 127 only. The upper half of every bank is
       never addressed, so half of the 32 KB vertex data array holds nothing, and the
       specification did not say so.
     - medium
     - The specification states it (Bin list merger specification, Banks and crossbar). The
       derivative uses every row, 32 slots of eight rows, and caches 32 vertex blocks in the same macros.
     - the derivative's ``cache`` case (32 blocks resident in pass 1, eviction at 33 blocks
       in pass 3)
     - the model gives 32, 0, 2, 99 and 0 fills; the ``cache`` run passed in r33 and r39
