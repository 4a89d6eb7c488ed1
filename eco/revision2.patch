diff -ruN a/model/blm_model.py b/model/blm_model.py
--- a/model/blm_model.py
+++ b/model/blm_model.py
@@ -82,11 +82,12 @@
 
 
 def tri_word(position=(0, 0, 0), seq=0, level=0, flags=0, tile_x=0, tile_y=0,
-             end_of_tile=0, fill_error=0, list_error=0, seq_error=0):
+             end_of_tile=0, fill_error=0, list_error=0, seq_error=0, first_of_tile=0):
     word = position[0] | position[1] << 128 | position[2] << 256
     word |= (seq & SEQ_MASK) << 384 | (level & 7) << 408 | (flags & 15) << 411
     word |= (tile_x & 127) << 415 | (tile_y & 127) << 422
     word |= end_of_tile << 429 | fill_error << 430 | list_error << 431 | seq_error << 432
+    word |= first_of_tile << 433
     return word
 
 
@@ -260,7 +261,11 @@
 
 
 def run_tile(memory, config, job):
-    """Expected transfers of one job, its exact counter increments and its cache lookups."""
+    """Expected transfers of one job, its exact counter increments and its cache lookups.
+
+    Jobs leave in order, each closed by its END, and a job cut off by a core reset is sent
+    again from its start, so the first transfer of a job is always the first of its tile.
+    """
     tile_x, tile_y, starts, level0_empty = job_fields(job)
     lists = []
     list_errors = 0
@@ -295,9 +300,10 @@
             position = tuple(memory.read(base + vertex) for vertex in primitive["vertices"])
         transfers.append(tri_word(position, primitive["seq"], primitive["level"],
                                   primitive["flags"], tile_x, tile_y,
-                                  fill_error=fill_error, seq_error=seq_error))
+                                  fill_error=fill_error, seq_error=seq_error,
+                                  first_of_tile=int(not transfers)))
     transfers.append(tri_word(tile_x=tile_x, tile_y=tile_y, end_of_tile=1,
-                              list_error=int(list_errors > 0)))
+                              list_error=int(list_errors > 0), first_of_tile=int(not transfers)))
     counts = {
         COUNT_TILES: 1,
         COUNT_PRIMITIVES: len(transfers) - 1,
diff -ruN a/rtl/blm_pkg.sv b/rtl/blm_pkg.sv
--- a/rtl/blm_pkg.sv
+++ b/rtl/blm_pkg.sv
@@ -59,7 +59,7 @@
   localparam logic [7:0] REG_LEVEL_BASE = 8'h10;
   localparam logic [7:0] REG_VERTEX_BASE = 8'h18;
   localparam logic [7:0] REG_COUNTER = 8'h20;
-  localparam logic [31:0] BLOCK_ID = 32'h424c_4d01;
+  localparam logic [31:0] BLOCK_ID = 32'h424c_4d02;
 
   // counter numbers
   localparam int COUNT_TILES = 0;
@@ -122,7 +122,8 @@
 
   // tri_data fields
   typedef struct packed {
-    logic [14:0] reserved;
+    logic [13:0] reserved;
+    logic first_of_tile;
     logic seq_error;
     logic list_error;
     logic fill_error;
diff -ruN a/rtl/blm_primitive_assembly.sv b/rtl/blm_primitive_assembly.sv
--- a/rtl/blm_primitive_assembly.sv
+++ b/rtl/blm_primitive_assembly.sv
@@ -22,8 +22,10 @@
 
   // bus register, with the position of the tile that the entry belongs to; an END that
   // enters it moves the tile FIFO's assembly pointer to the next tile
+  // bit 433 of the bus and store is no longer read, but a metal-only revision keeps its cells,
+  // so the registers stay for equivalence with the layout
   logic bus_valid;
-  primitive_t bus;
+  (* keep *) primitive_t bus;
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -44,7 +46,7 @@
   assign tile_advance = in_valid && in_primitive.end_of_tile;
 
   // output FIFO: four stored entries behind the head register
-  primitive_t [STORE_DEPTH-1:0] store;
+  (* keep *) primitive_t [STORE_DEPTH-1:0] store;
   logic [POINTER_BITS-1:0] write_pointer;
   logic [POINTER_BITS-1:0] read_pointer;
   logic [COUNT_BITS-1:0] stored;
@@ -94,10 +96,17 @@
     end
   end
 
+  // first_of_tile is set by reset and takes the end_of_tile of each transfer as it leaves;
+  // its hold is written out, since the load above would take the bit from the store or bus
   always_ff @(posedge clk) begin
     if (head_free) begin
       head <= stored != '0 ? store[read_pointer] : bus;
     end
+    if (rst) begin
+      head.first_of_tile <= 1'b1;
+    end else begin
+      head.first_of_tile <= pop ? head.end_of_tile : head.first_of_tile;
+    end
   end
 
   assign tri_data = head;
diff -ruN a/tb/blm_tb.sv b/tb/blm_tb.sv
--- a/tb/blm_tb.sv
+++ b/tb/blm_tb.sv
@@ -10,6 +10,9 @@
   localparam int STATUS_BURST = 7;
   localparam int STATUS_GATES_OPEN = 8;
 
+  // written out rather than taken from the package, which it checks
+  localparam logic [31:0] REVISION_ID = 32'h424c_4d02;
+
   // clocks
   real period_ns = 1.176;
   logic clk_core = 1'b0;
@@ -182,7 +185,9 @@
   int job_gap = 3;
   int tile_gap = 0;
   int tri_stall = 0;
+  int boundary_hold = 0;
   bit tri_hold = 1'b0;
+  bit tri_release = 1'b0;
 
   task automatic load_case(input string path);
     int fd;
@@ -310,6 +315,7 @@
         "job_gap": job_gap = setting_value[i];
         "tile_gap": tile_gap = setting_value[i];
         "tri_stall": tri_stall = setting_value[i];
+        "boundary_hold": boundary_hold = setting_value[i];
         default: fail($sformatf("unknown setting %s", setting_name[i]));
       endcase
     end
@@ -387,14 +393,15 @@
   logic [31:0] count_conflicts = 0;
   bit in_reset_core = 1'b0;
   bit tri_pending = 1'b0;
+  int boundary_left = 0;
   logic [TRI_BITS-1:0] tri_held;
   bit job_pending = 1'b0;
 
   function automatic string describe(input logic [TRI_BITS-1:0] word);
-    return $sformatf("tile (%0d,%0d) eot %b seq 0x%06h level %0d flags %h fill_error %b list_error %b seq_error %b reserved %h p0 %h p1 %h p2 %h",
-                     word[421:415], word[428:422], word[429], word[407:384], word[410:408],
-                     word[414:411], word[430], word[431], word[432], word[447:433],
-                     word[127:0], word[255:128], word[383:256]);
+    return $sformatf("tile (%0d,%0d) first %b eot %b seq 0x%06h level %0d flags %h fill_error %b list_error %b seq_error %b reserved %h p0 %h p1 %h p2 %h",
+                     word[421:415], word[428:422], word[433], word[429], word[407:384],
+                     word[410:408], word[414:411], word[430], word[431], word[432],
+                     word[447:434], word[127:0], word[255:128], word[383:256]);
   endfunction
 
   function automatic bit same(input logic [TRI_BITS-1:0] actual,
@@ -437,6 +444,26 @@
     end
   endtask
 
+  // tile boundaries as first_of_tile meets them
+  bit since_reset = 1'b1;
+  int firsts_after_reset = 0;
+  int firsts_after_end = 0;
+  int empty_ends = 0;
+  int back_to_back = 0;
+  int held_ends = 0;
+  int held_firsts = 0;
+  int held_resets = 0;
+
+  task automatic count_boundary(input logic [TRI_BITS-1:0] actual);
+    if (tile_position == 0 && since_reset) firsts_after_reset++;
+    if (tile_position == 0 && !since_reset) firsts_after_end++;
+    if (tile_position == 0 && !since_reset && tri_pending) held_firsts++;
+    if (tile_position == 0 && !since_reset && cycle == last_end_cycle + 1) back_to_back++;
+    if (tile_position == 0 && actual[429]) empty_ends++;
+    if (tile_position != 0 && actual[429] && tri_pending) held_ends++;
+    since_reset = 1'b0;
+  endtask
+
   task automatic check_transfer(input logic [TRI_BITS-1:0] actual);
     int job;
     int alive;
@@ -444,7 +471,23 @@
 
     if (check_pointer >= record_job.size())
       fail($sformatf("transfer beyond the expected stream: %s", describe(actual)));
+    if (actual[TRI_BITS-1:434] !== '0)
+      fail($sformatf("reserved bits 447:434 are %h: %s", actual[TRI_BITS-1:434], describe(actual)));
     if (tile_position == 0) start_candidates();
+
+    // every candidate has the flag at the same place, so the first that has this transfer
+    // gives it
+    foreach (candidate[i]) begin
+      job = candidate[i];
+      if (candidate_alive[i] && tile_position < job_transfers[job]) begin
+        if (actual[433] !== expected[job_first[job] + tile_position][433])
+          fail($sformatf("first_of_tile %b on transfer %0d of tile %0d, the model gives %b: %s",
+                         actual[433], tile_position, check_pointer,
+                         expected[job_first[job] + tile_position][433], describe(actual)));
+        break;
+      end
+    end
+    count_boundary(actual);
     alive = 0;
     chosen = -1;
     foreach (candidate[i]) begin
@@ -514,6 +557,8 @@
         count_conflicts = 0;
       end
       in_reset_core = 1'b1;
+      since_reset = 1'b1;
+      boundary_left = 0;
       tile_position = 0;
       send_pointer = check_pointer;
       job_pending = 1'b0;
@@ -527,17 +572,25 @@
       if (tri_pending && (tri_valid !== 1'b1 || tri_data !== tri_held))
         fail("tri_valid fell or tri_data changed before its transfer");
       if (tri_valid === 1'b1 && tri_ready) begin
+        if (tri_data[429]) boundary_left = boundary_hold;
         check_transfer(tri_data);
         tri_pending = 1'b0;
       end else begin
+        if (tri_valid === 1'b1 && !tri_pending && tri_data[429]) boundary_left = boundary_hold;
         tri_pending = tri_valid === 1'b1;
         tri_held = tri_data;
       end
-      // a stall holds tri_ready low from the start of its pass, so the block fills up behind it
+      // a stall holds tri_ready low from the start of its pass, so the block fills up behind it;
+      // a boundary hold keeps it low on an END that waits and after each END, so that the next
+      // tile's first transfer waits too
       if (tri_stall > 0) begin
         tri_stall--;
         tri_ready <= 1'b0;
       end else if (tri_hold) begin
+        tri_ready <= tri_release;
+        tri_release = 1'b0;
+      end else if (boundary_left > 0) begin
+        boundary_left--;
         tri_ready <= 1'b0;
       end else begin
         tri_ready <= chance(seed_driver, tri_pct);
@@ -958,10 +1011,20 @@
     return low + next_random(seed_test) % (high - low + 1);
   endfunction
 
+  // the cases lie beside the bench's own folder, so that a patched copy reads its own
+  function automatic string case_folder();
+    string source;
+    int slash;
+    source = `__FILE__;
+    slash = -1;
+    for (int i = 0; i < source.len(); i++) if (source[i] == "/") slash = i;
+    return {source.substr(0, slash), "../tests/cases/"};
+  endfunction
+
   // scenarios
   task automatic startup();
     string path;
-    path = {"tests/cases/", test_name, ".case"};
+    path = {case_folder(), test_name, ".case"};
     load_case(path);
     rst_core_n = 1'b0;
     rst_ring_n = 1'b0;
@@ -970,7 +1033,7 @@
     rst_ring_n = 1'b1;
     rst_core_n = 1'b1;
     wait_ring(4);
-    check_register(REG_ID, BLOCK_ID);
+    check_register(REG_ID, REVISION_ID);
   endtask
 
   // a pass gives its fill count where the replacement order fixes it
@@ -1159,12 +1222,12 @@
     wait_drained(30000);
 
     // register map
-    check_register(REG_ID, BLOCK_ID);
+    check_register(REG_ID, REVISION_ID);
     check_register(REG_CONTROL, 0);
     check_register(8'h30, 0);
     check_register(8'h03, 0);
     ring_write(REG_ID, 32'h0);
-    check_register(REG_ID, BLOCK_ID);
+    check_register(REG_ID, REVISION_ID);
     ring_write(8'h30, 32'hffff_ffff);
     check_register(8'h30, 0);
     ring_write(REG_VERTEX_BASE, 32'hffff_ffff);
@@ -1215,12 +1278,53 @@
       fail($sformatf("STATUS 0x%03h right after a core reset: COPY_BUSY is low", status[8:0]));
   endtask
 
+  // kind 0 is a primitive with more of its tile behind it, so that the bus holds no END,
+  // kind 1 a tile's first transfer and kind 2 the END of a tile with primitives
+  function automatic bit held_kind(input int kind);
+    int job;
+    if (tri_valid !== 1'b1 || check_pointer >= record_job.size()) return 1'b0;
+    job = record_job[check_pointer];
+    case (kind)
+      0: return tile_position != 0 && job_transfers[job] - tile_position > 8;
+      1: return tile_position == 0;
+      default: return tile_position != 0 && tri_data[429] === 1'b1;
+    endcase
+  endfunction
+
+  // triangle setup holds transfers one at a time until one of the kind waits, and the core is
+  // reset under it
+  task automatic reset_while_held(input int kind);
+    int steps;
+    tri_hold = 1'b1;
+    steps = 0;
+    off_edge();
+    off_edge();
+    while (!held_kind(kind)) begin
+      if (tri_valid === 1'b1) begin
+        tri_release = 1'b1;
+        off_edge();
+      end
+      off_edge();
+      steps++;
+      if (steps > 20000) fail($sformatf("no transfer of kind %0d came to hold", kind));
+    end
+    wait_core(random_range(1, 12));
+    off_edge();
+    if (!held_kind(kind) || tri_ready) fail($sformatf("held transfer of kind %0d let go", kind));
+    held_resets++;
+    core_reset(40.0);
+    tri_hold = 1'b0;
+    probe_status_after_core_reset();
+    wait_config_valid(4000);
+  endtask
+
   task automatic test_reset_core();
     logic [31:0] status;
     startup();
     start_pass(0);
     wait_config_valid(4000);
     queue_pass(0);
+    for (int kind = 0; kind < 3; kind++) reset_while_held(kind);
     for (int i = 0; i < 3; i++) begin
       wait_core(random_range(300, 900));
       off_edge();
@@ -1261,7 +1365,7 @@
         ring_read(REG_ID, value);
       join
       ring_read(REG_ID, value);
-      if (value !== BLOCK_ID) fail("ID after a ring reset");
+      if (value !== REVISION_ID) fail("ID after a ring reset");
       check_ring_cleared();
     end
     wait_drained(60000);
@@ -1278,7 +1382,7 @@
     // test mode takes the reset ports past their synchronizers; the tiles run as before
     off_edge();
     test_mode = 1'b1;
-    check_register(REG_ID, BLOCK_ID);
+    check_register(REG_ID, REVISION_ID);
     queue_pass(1);
     wait_tiles(2);
     @(posedge clk_ring);
@@ -1293,7 +1397,7 @@
     wait_ring(3);
     off_edge();
     test_mode = 1'b0;
-    check_register(REG_ID, BLOCK_ID);
+    check_register(REG_ID, REVISION_ID);
     test_dropped_copy();
   endtask
 
@@ -1452,6 +1556,22 @@
              taken);
   endtask
 
+  // each run that is meant to reach a boundary case must have met it
+  task automatic check_boundaries();
+    $display("first_of_tile: %0d first after reset, %0d after an END, %0d empty tiles, %0d back to back, held %0d ENDs and %0d first transfers, %0d core resets under a held transfer",
+             firsts_after_reset, firsts_after_end, empty_ends, back_to_back, held_ends,
+             held_firsts, held_resets);
+    case (test_name)
+      "backpressure": if (held_ends == 0 || held_firsts == 0 || empty_ends == 0)
+        fail("backpressure run: no held END, held first transfer or empty tile");
+      "errors": if (back_to_back == 0 || empty_ends == 0)
+        fail("errors run: no tiles back to back or no empty tile");
+      "reset_core": if (held_resets != 3 || firsts_after_reset < 4)
+        fail("reset_core run: the core resets under held transfers were not all met");
+      default: ;
+    endcase
+  endtask
+
   // watchdog
   real watchdog_ns = 400000.0;
 
@@ -1491,6 +1611,7 @@
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
+    check_boundaries();
     $display("checked %0d tiles, %0d primitives, %0d bursts (%0d fills), %0d ring slots, %0d cycles",
              tiles_seen, primitives_seen, bursts_accepted, fills_accepted, slots_checked, cycle);
     $display("FIGURE cycles %0d", cycle);
diff -ruN a/tests/make_cases.py b/tests/make_cases.py
--- a/tests/make_cases.py
+++ b/tests/make_cases.py
@@ -327,19 +327,20 @@
         case.tile(cfg, index, 12, case.spread(case.rng.randint(4, 12), case.rng.sample(range(8), 3),
                                               [0x400 + index]))
 
-    # every primitive misses, so fills run under back-pressure
-    case.new_pass(settings={"tri_pct": 30, "arready_pct": 60, "tile_gap": 0})
+    # every primitive misses, so fills run under back-pressure; tri_ready stays low a while on
+    # an END that waits and after every END
+    case.new_pass(settings={"tri_pct": 30, "arready_pct": 60, "tile_gap": 0, "boundary_hold": 5})
     case.tile(cfg, 0, 0, case.spread(90, list(range(8)), list(range(0x200, 0x260))))
     case.random_tile(cfg, 1, 0, list(range(0x260, 0x290)), max_primitives=100)
 
     # a long level-0 tile, then empty tiles
-    case.new_pass(settings={"tri_pct": 60, "arready_pct": 80})
+    case.new_pass(settings={"tri_pct": 60, "arready_pct": 80, "boundary_hold": 3})
     case.tile(cfg, 2, 0, case.spread(420, [0], list(range(0x300, 0x320))))
     for index in range(50):
         case.tile(cfg, index, 9, {}, level0_empty=True)
 
     # eight lists that hold only END
-    case.new_pass(settings={"tri_pct": 100})
+    case.new_pass(settings={"tri_pct": 100, "boundary_hold": 0})
     for index in range(4):
         case.tile(cfg, index, 10, {level: [] for level in range(8)})
 
@@ -714,12 +715,14 @@
     assert fill_errors == [(12, 1, 1, 1)], fill_errors
     assert counts[model.COUNT_LIST_ERRORS] == 4, counts
     assert transfers[-1] >> 429 & 7 == 0b101
+    assert [t >> 433 & 1 for t in transfers] == [1] + [0] * (len(transfers) - 1)
+    assert all(t >> 434 == 0 for t in transfers)
     first = transfers[0]
     assert first & ((1 << 128) - 1) == 1 << 8 | 1 and first >> 256 & 0xFF == 3
 
     empty = model.job_word(127, 127, [0x3FFF] * 8, level0_empty=True)
     transfers, counts, _ = model.run_tile(memory, cfg, empty)
-    assert transfers == [model.tri_word(tile_x=127, tile_y=127, end_of_tile=1)]
+    assert transfers == [model.tri_word(tile_x=127, tile_y=127, end_of_tile=1, first_of_tile=1)]
     assert counts[model.COUNT_TILES] == 1 and counts[model.COUNT_PRIMITIVES] == 0
 
     # bank conflicts
