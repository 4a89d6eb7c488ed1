`timescale 1ns / 1ps

module blm_tb;
  import blm_pkg::*;

  localparam logic [3:0] NODE_ID = 4'd5;
  localparam int STATUS_CONFIG_VALID = 0;
  localparam int STATUS_COPY_BUSY = 1;
  localparam int STATUS_JOB_WAITING = 6;
  localparam int STATUS_BURST = 7;
  localparam int STATUS_GATES_OPEN = 8;

  // written out rather than taken from the package, which it checks
  localparam logic [31:0] REVISION_ID = 32'h424c_4d02;

  // clocks
  real period_ns = 1.176;
  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  longint unsigned cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    #0.3;
    forever begin
      clk_core = 1'b1;
      #(period_ns / 2.0);
      clk_core = 1'b0;
      #(period_ns / 2.0);
    end
  end

  // the odd phase keeps ring edges away from core edges
  initial begin
    #3.217;
    forever begin
      clk_ring = 1'b1;
      #5.0;
      clk_ring = 1'b0;
      #5.0;
    end
  end

  always @(posedge clk_core) cycle <= cycle + 1;

  // design
  logic rst_core_n = 1'b0;
  logic rst_ring_n = 1'b0;
  logic test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic job_valid = 1'b0;
  logic job_ready;
  logic [127:0] job_data = '0;
  logic [ADDR_BITS-1:0] axi_araddr;
  logic [7:0] axi_arlen;
  logic [2:0] axi_arsize;
  logic [1:0] axi_arburst;
  logic [3:0] axi_arid;
  logic [3:0] axi_arcache;
  logic [2:0] axi_arprot;
  logic axi_arvalid;
  logic axi_arready = 1'b0;
  logic [BEAT_BITS-1:0] axi_rdata = '0;
  logic [1:0] axi_rresp = '0;
  logic axi_rlast = 1'b0;
  logic [3:0] axi_rid = '0;
  logic axi_rvalid = 1'b0;
  logic axi_rready;
  logic tri_valid;
  logic tri_ready = 1'b0;
  logic [TRI_BITS-1:0] tri_data;
  logic ring_in_valid = 1'b0;
  logic [47:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [47:0] ring_out_data;

  blm dut (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .rst_core_n     (rst_core_n),
    .rst_ring_n     (rst_ring_n),
    .scan_en        (1'b0),
    .test_mode      (test_mode),
    .scan_in        ('0),
    .scan_out       (scan_out),
    .job_valid      (job_valid),
    .job_ready      (job_ready),
    .job_data       (job_data),
    .axi_araddr     (axi_araddr),
    .axi_arlen      (axi_arlen),
    .axi_arsize     (axi_arsize),
    .axi_arburst    (axi_arburst),
    .axi_arid       (axi_arid),
    .axi_arcache    (axi_arcache),
    .axi_arprot     (axi_arprot),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .axi_rlast      (axi_rlast),
    .axi_rid        (axi_rid),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .tri_valid      (tri_valid),
    .tri_ready      (tri_ready),
    .tri_data       (tri_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_node_id   (NODE_ID)
  );

  // failures
  string test_name = "workload";
  int failures = 0;

  task automatic fail(input string message);
    $display("BENCH FAIL %0.3f ns: %s", $realtime, message);
    failures++;
    $finish;
  endtask

  // random numbers, one stream for each process
  function automatic logic [31:0] next_random(inout logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic bit chance(inout logic [31:0] state, input int percent);
    return (next_random(state) % 100) < percent;
  endfunction

  logic [31:0] seed_l2 = 32'h1234_5677;
  logic [31:0] seed_ring = 32'h2468_ace1;
  logic [31:0] seed_driver = 32'h1357_9bdf;
  logic [31:0] seed_test = 32'h0f0f_1e1d;

  // case data
  int pass_first_job [$];
  int pass_job_count [$];
  int pass_alt [$];
  int pass_commit [$];
  int pass_repeat [$];
  int pass_fills [$];
  int setting_pass [$];
  string setting_name [$];
  int setting_value [$];
  int register_pass [$];
  logic [7:0] register_address [$];
  logic [31:0] register_value [$];
  int memory_pass [$];
  logic [35:0] memory_beat [$];
  logic [127:0] memory_data [$];
  int error_pass [$];
  logic [35:0] error_beat_address [$];
  bit error_set [$];
  logic [127:0] job_word [$];
  int job_pass [$];
  int job_first [$];
  int job_transfers [$];
  int job_primitives [$];
  int job_seq_errors [$];
  int job_list_errors [$];
  int job_conflicts [$];
  logic [TRI_BITS-1:0] expected [$];

  // the miss counter is checked when every pass of the case gives its fill count, and the
  // core has not been reset since the start
  bit misses_known = 1'b0;
  logic [31:0] misses_expected = 0;

  // memory image seen by the L2
  logic [127:0] memory [logic [35:0]];
  bit slave_error [logic [35:0]];

  // settings
  int latency = 20;
  int jitter = 4;
  int arready_pct = 75;
  int rgap_pct = 10;
  int tri_pct = 100;
  int job_gap = 3;
  int tile_gap = 0;
  int tri_stall = 0;
  int boundary_hold = 0;
  bit tri_hold = 1'b0;
  bit tri_release = 1'b0;

  task automatic load_case(input string path);
    int fd;
    int items;
    int current;
    int number;
    int value0;
    int value1;
    int value2;
    int value3;
    string line;
    string word;
    string name;
    logic [35:0] beat;
    logic [127:0] data;
    logic [31:0] word32;
    logic [TRI_BITS-1:0] wide;
    bit complete;

    fd = $fopen(path, "r");
    if (fd == 0) fail($sformatf("cannot open %s", path));
    current = -1;
    complete = 0;
    while (!$feof(fd)) begin
      line = "";
      if ($fgets(line, fd) == 0) break;
      if (line.len() < 2 || line.substr(0, 1) == "//") continue;
      word = "";
      items = $sscanf(line, "%s", word);
      if (word == "case") begin
      end else if (word == "pass") begin
        items = $sscanf(line, "pass %d", number);
        if (items != 1 || number != current + 1) fail($sformatf("%s: bad line %s", path, line));
        current = number;
        pass_first_job.push_back(job_word.size());
        pass_job_count.push_back(0);
        pass_alt.push_back(-1);
        pass_commit.push_back(0);
        pass_repeat.push_back(1);
        pass_fills.push_back(-1);
      end else if (current < 0) begin
        fail($sformatf("%s: line before the first pass: %s", path, line));
      end else if (word == "alt") begin
        items = $sscanf(line, "alt %d", value0);
        pass_alt[current] = value0;
      end else if (word == "repeat") begin
        items = $sscanf(line, "repeat %d", value0);
        if (items != 1 || value0 < 1) fail($sformatf("%s: bad line %s", path, line));
        pass_repeat[current] = value0;
      end else if (word == "fills") begin
        items = $sscanf(line, "fills %d", value0);
        if (items != 1 || value0 < 0) fail($sformatf("%s: bad line %s", path, line));
        pass_fills[current] = value0;
      end else if (word == "set") begin
        items = $sscanf(line, "set %s %d", name, value0);
        if (items != 2) fail($sformatf("%s: bad line %s", path, line));
        setting_pass.push_back(current);
        setting_name.push_back(name);
        setting_value.push_back(value0);
      end else if (word == "reg") begin
        items = $sscanf(line, "reg %h %h", value0, word32);
        if (items != 2) fail($sformatf("%s: bad line %s", path, line));
        register_pass.push_back(current);
        register_address.push_back(value0[7:0]);
        register_value.push_back(word32);
      end else if (word == "commit") begin
        items = $sscanf(line, "commit %d", value0);
        pass_commit[current] = value0;
      end else if (word == "mem") begin
        items = $sscanf(line, "mem %h %h", beat, data);
        if (items != 2) fail($sformatf("%s: bad line %s", path, line));
        memory_pass.push_back(current);
        memory_beat.push_back(beat);
        memory_data.push_back(data);
      end else if (word == "err" || word == "clr") begin
        items = $sscanf(line, "%s %h", name, beat);
        if (items != 2) fail($sformatf("%s: bad line %s", path, line));
        error_pass.push_back(current);
        error_beat_address.push_back(beat);
        error_set.push_back(word == "err");
      end else if (word == "job") begin
        items = $sscanf(line, "job %h", data);
        if (items != 1) fail($sformatf("%s: bad line %s", path, line));
        job_word.push_back(data);
        job_pass.push_back(current);
        job_first.push_back(expected.size());
        job_transfers.push_back(0);
        pass_job_count[current]++;
      end else if (word == "tile") begin
        items = $sscanf(line, "tile %d %d %d %d", value0, value1, value2, value3);
        if (items != 4) fail($sformatf("%s: bad line %s", path, line));
        job_primitives.push_back(value0);
        job_seq_errors.push_back(value1);
        job_list_errors.push_back(value2);
        job_conflicts.push_back(value3);
      end else if (word == "exp") begin
        items = $sscanf(line, "exp %h", wide);
        if (items != 1 || job_word.size() == 0) fail($sformatf("%s: bad line %s", path, line));
        expected.push_back(wide);
        job_transfers[job_transfers.size() - 1]++;
      end else if (word == "done") begin
        complete = 1;
      end else begin
        fail($sformatf("%s: unparsed line %s", path, line));
      end
    end
    $fclose(fd);
    if (!complete) fail($sformatf("%s ends early", path));
    if (job_primitives.size() != job_word.size()) fail($sformatf("%s: job without counts", path));
    misses_known = 1'b1;
    foreach (pass_fills[i]) if (pass_fills[i] < 0) misses_known = 1'b0;
    $display("loaded %s: %0d passes, %0d jobs, %0d transfers", path, pass_first_job.size(),
             job_word.size(), expected.size());
  endtask

  task automatic apply_settings(input int number);
    for (int i = 0; i < setting_pass.size(); i++) begin
      if (setting_pass[i] != number) continue;
      case (setting_name[i])
        "latency": latency = setting_value[i];
        "jitter": jitter = setting_value[i];
        "arready_pct": arready_pct = setting_value[i];
        "rgap_pct": rgap_pct = setting_value[i];
        "tri_pct": tri_pct = setting_value[i];
        "job_gap": job_gap = setting_value[i];
        "tile_gap": tile_gap = setting_value[i];
        "tri_stall": tri_stall = setting_value[i];
        "boundary_hold": boundary_hold = setting_value[i];
        default: fail($sformatf("unknown setting %s", setting_name[i]));
      endcase
    end
  endtask

  task automatic apply_memory(input int number);
    for (int i = 0; i < memory_pass.size(); i++) begin
      if (memory_pass[i] == number) memory[memory_beat[i]] = memory_data[i];
    end
    for (int i = 0; i < error_pass.size(); i++) begin
      if (error_pass[i] != number) continue;
      if (error_set[i]) slave_error[error_beat_address[i]] = 1'b1;
      else if (slave_error.exists(error_beat_address[i])) slave_error.delete(error_beat_address[i]);
    end
  endtask

  // tiles to send and check, in order; an alternative is a second allowed outcome
  int record_job [$];
  int record_alt [$];
  int send_pointer = 0;
  int check_pointer = 0;
  bit driver_hold = 1'b0;

  task automatic queue_pass(input int number);
    int alt;
    alt = pass_alt[number];
    repeat (pass_repeat[number]) begin
      for (int i = 0; i < pass_job_count[number]; i++) begin
        record_job.push_back(pass_first_job[number] + i);
        record_alt.push_back(alt >= 0 ? pass_first_job[alt] + i : -1);
      end
    end
  endtask

  task automatic queue_job(input int job, input int alt);
    record_job.push_back(job);
    record_alt.push_back(alt);
  endtask

  // core reset as the block sees it: quiet outputs at every edge with rst_core_n low once the
  // block has run, and one clock after the release
  int low_run = 0;
  int quiet = 0;
  int core_resets = 0;
  bit core_was_reset = 1'b0;
  bit core_ran = 1'b0;

  always @(posedge clk_core) begin
    if ((low_run >= 2 || quiet != 0 || (!rst_core_n && core_ran))
        && (job_ready !== 1'b0 || axi_arvalid !== 1'b0 || axi_rready !== 1'b0 || tri_valid !== 1'b0))
      fail($sformatf("core outputs not low around reset: job_ready %b arvalid %b rready %b tri_valid %b",
                     job_ready, axi_arvalid, axi_rready, tri_valid));
    if (rst_core_n && low_run == 0 && quiet == 0 && core_was_reset
        && $isunknown({job_ready, axi_arvalid, axi_rready, tri_valid, ring_out_valid}))
      fail("control output unknown after reset");
    if (!rst_core_n) begin
      low_run <= low_run + 1;
      quiet <= 0;
      core_was_reset <= 1'b1;
    end else begin
      low_run <= 0;
      quiet <= low_run != 0 ? 2 : quiet != 0 ? quiet - 1 : 0;
      core_ran <= 1'b1;
    end
  end

  // job driver, back-pressure and scoreboard
  int gap_left = 0;
  int tile_position = 0;
  longint unsigned last_end_cycle = 0;
  longint unsigned primitives_seen = 0;
  longint unsigned tiles_seen = 0;
  logic [31:0] count_tiles = 0;
  logic [31:0] count_primitives = 0;
  logic [31:0] count_seq_errors = 0;
  logic [31:0] count_list_errors = 0;
  logic [31:0] count_conflicts = 0;
  bit in_reset_core = 1'b0;
  bit tri_pending = 1'b0;
  int boundary_left = 0;
  logic [TRI_BITS-1:0] tri_held;
  bit job_pending = 1'b0;

  function automatic string describe(input logic [TRI_BITS-1:0] word);
    return $sformatf("tile (%0d,%0d) first %b eot %b seq 0x%06h level %0d flags %h fill_error %b list_error %b seq_error %b reserved %h p0 %h p1 %h p2 %h",
                     word[421:415], word[428:422], word[433], word[429], word[407:384],
                     word[410:408], word[414:411], word[430], word[431], word[432],
                     word[447:434], word[127:0], word[255:128], word[383:256]);
  endfunction

  function automatic bit same(input logic [TRI_BITS-1:0] actual,
                              input logic [TRI_BITS-1:0] reference);
    if (reference[430]) return actual[TRI_BITS-1:384] === reference[TRI_BITS-1:384];
    return actual === reference;
  endfunction

  // the same job under the next configuration that it may meet, or -1
  function automatic int alt_of(input int job);
    int number;
    number = job_pass[job];
    if (pass_alt[number] < 0) return -1;
    return pass_first_job[pass_alt[number]] + job - pass_first_job[number];
  endfunction

  // candidates of the current tile: the job, then its alternatives in the order in which
  // configurations are committed; a tile never goes back to an older one than its
  // predecessor in the same pass
  int candidate [$];
  bit candidate_alive [$];
  int pass_level [int];

  task automatic start_candidates();
    int job;
    int level;
    int first;
    candidate.delete();
    candidate_alive.delete();
    job = record_job[check_pointer];
    first = pass_level.exists(job_pass[job]) ? pass_level[job_pass[job]] : 0;
    level = 0;
    while (job >= 0) begin
      if (level >= first) begin
        candidate.push_back(job);
        candidate_alive.push_back(1'b1);
      end
      job = level == 0 && record_alt[check_pointer] >= 0 ? record_alt[check_pointer] : alt_of(job);
      level++;
    end
  endtask

  // tile boundaries as first_of_tile meets them
  bit since_reset = 1'b1;
  int firsts_after_reset = 0;
  int firsts_after_end = 0;
  int empty_ends = 0;
  int back_to_back = 0;
  int held_ends = 0;
  int held_firsts = 0;
  int held_resets = 0;

  task automatic count_boundary(input logic [TRI_BITS-1:0] actual);
    if (tile_position == 0 && since_reset) firsts_after_reset++;
    if (tile_position == 0 && !since_reset) firsts_after_end++;
    if (tile_position == 0 && !since_reset && tri_pending) held_firsts++;
    if (tile_position == 0 && !since_reset && cycle == last_end_cycle + 1) back_to_back++;
    if (tile_position == 0 && actual[429]) empty_ends++;
    if (tile_position != 0 && actual[429] && tri_pending) held_ends++;
    since_reset = 1'b0;
  endtask

  task automatic check_transfer(input logic [TRI_BITS-1:0] actual);
    int job;
    int alive;
    int chosen;

    if (check_pointer >= record_job.size())
      fail($sformatf("transfer beyond the expected stream: %s", describe(actual)));
    if (actual[TRI_BITS-1:434] !== '0)
      fail($sformatf("reserved bits 447:434 are %h: %s", actual[TRI_BITS-1:434], describe(actual)));
    if (tile_position == 0) start_candidates();

    // every candidate has the flag at the same place, so the first that has this transfer
    // gives it
    foreach (candidate[i]) begin
      job = candidate[i];
      if (candidate_alive[i] && tile_position < job_transfers[job]) begin
        if (actual[433] !== expected[job_first[job] + tile_position][433])
          fail($sformatf("first_of_tile %b on transfer %0d of tile %0d, the model gives %b: %s",
                         actual[433], tile_position, check_pointer,
                         expected[job_first[job] + tile_position][433], describe(actual)));
        break;
      end
    end
    count_boundary(actual);
    alive = 0;
    chosen = -1;
    foreach (candidate[i]) begin
      job = candidate[i];
      if (candidate_alive[i])
        candidate_alive[i] = tile_position < job_transfers[job]
                             && same(actual, expected[job_first[job] + tile_position]);
      if (candidate_alive[i]) begin
        alive++;
        if (chosen < 0) chosen = i;
      end
    end
    if (alive == 0) begin
      job = record_job[check_pointer];
      $display("tile %0d (job %0d of pass %0d), transfer %0d, cycle %0d", check_pointer, job,
               job_pass[job], tile_position, cycle);
      $display("  got      %s", describe(actual));
      foreach (candidate[i]) begin
        job = candidate[i];
        if (tile_position < job_transfers[job])
          $display("  expected %s (pass %0d)", describe(expected[job_first[job] + tile_position]),
                   job_pass[job]);
        else
          $display("  expected nothing more in this tile (pass %0d)", job_pass[job]);
      end
      fail("transfer differs from the model");
    end
    tile_position++;
    if (!actual[429]) begin
      primitives_seen++;
      return;
    end

    // end of tile: the first live candidate is the outcome
    job = candidate[chosen];
    begin
      int level;
      int walk;
      level = 0;
      walk = record_job[check_pointer];
      while (walk != job) begin
        walk = level == 0 && record_alt[check_pointer] >= 0 ? record_alt[check_pointer]
                                                            : alt_of(walk);
        level++;
      end
      pass_level[job_pass[record_job[check_pointer]]] = level;
    end
    count_tiles += 1;
    count_primitives += job_primitives[job];
    count_seq_errors += job_seq_errors[job];
    count_list_errors += job_list_errors[job];
    count_conflicts += job_conflicts[job];
    tiles_seen++;
    check_pointer++;
    tile_position = 0;
    last_end_cycle = cycle;
  endtask

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      if (!in_reset_core) begin
        core_resets++;
        count_tiles = 0;
        count_primitives = 0;
        count_seq_errors = 0;
        count_list_errors = 0;
        count_conflicts = 0;
      end
      in_reset_core = 1'b1;
      since_reset = 1'b1;
      boundary_left = 0;
      tile_position = 0;
      send_pointer = check_pointer;
      job_pending = 1'b0;
      tri_pending = 1'b0;
      job_valid <= 1'b0;
      tri_ready <= 1'b0;
    end else begin
      in_reset_core = 1'b0;

      // triangle setup side
      if (tri_pending && (tri_valid !== 1'b1 || tri_data !== tri_held))
        fail("tri_valid fell or tri_data changed before its transfer");
      if (tri_valid === 1'b1 && tri_ready) begin
        if (tri_data[429]) boundary_left = boundary_hold;
        check_transfer(tri_data);
        tri_pending = 1'b0;
      end else begin
        if (tri_valid === 1'b1 && !tri_pending && tri_data[429]) boundary_left = boundary_hold;
        tri_pending = tri_valid === 1'b1;
        tri_held = tri_data;
      end
      // a stall holds tri_ready low from the start of its pass, so the block fills up behind it;
      // a boundary hold keeps it low on an END that waits and after each END, so that the next
      // tile's first transfer waits too
      if (tri_stall > 0) begin
        tri_stall--;
        tri_ready <= 1'b0;
      end else if (tri_hold) begin
        tri_ready <= tri_release;
        tri_release = 1'b0;
      end else if (boundary_left > 0) begin
        boundary_left--;
        tri_ready <= 1'b0;
      end else begin
        tri_ready <= chance(seed_driver, tri_pct);
      end

      // job side
      if (job_pending && job_ready === 1'b1) begin
        job_pending = 1'b0;
        send_pointer++;
        gap_left = job_gap == 0 ? 0 : next_random(seed_driver) % (job_gap + 1);
      end
      if (!job_pending) begin
        if (gap_left > 0) begin
          gap_left--;
        end else if (!driver_hold && send_pointer < record_job.size()
                     && (tile_gap == 0 || (send_pointer == check_pointer
                                           && cycle >= last_end_cycle + tile_gap))) begin
          job_pending = 1'b1;
          job_data <= job_word[record_job[send_pointer]];
        end
      end
      job_valid <= job_pending;
    end
  end

  // L2: bursts in acceptance order, each ID answered in order
  typedef struct {
    logic [3:0] id;
    logic [35:0] beat;
    int length;
    int sent;
    longint unsigned due;
  } burst_t;

  burst_t bursts [$];
  bit r_pending = 1'b0;
  int r_burst = 0;
  bit ar_pending = 1'b0;
  logic [ADDR_BITS+23:0] ar_held;
  longint unsigned bursts_accepted = 0;
  longint unsigned fills_accepted = 0;
  longint unsigned max_latency_seen = 0;

  function automatic int outstanding(input logic [3:0] id);
    int count;
    count = 0;
    foreach (bursts[i]) if (bursts[i].id == id) count++;
    return count;
  endfunction

  task automatic accept_request();
    burst_t burst;
    bit fill;
    fill = axi_arid == ARID_FILL;
    if ($isunknown({axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst, axi_arcache,
                    axi_arprot}))
      fail("AR request with unknown bits");
    if (axi_arid > ARID_FILL) fail($sformatf("arid %0d is not used by the block", axi_arid));
    if (axi_arsize != AXI_SIZE_16B || axi_arburst != AXI_BURST_INCR || axi_arcache != AXI_CACHE
        || axi_arprot != AXI_PROT)
      fail($sformatf("AR attributes size %0d burst %0d cache %b prot %b", axi_arsize, axi_arburst,
                     axi_arcache, axi_arprot));
    if (fill && (axi_arlen != FILL_BURST_LEN || axi_araddr[9:0] != 0))
      fail($sformatf("fill request at 0x%010h with arlen %0d", axi_araddr, axi_arlen));
    if (!fill && (axi_arlen != LIST_BURST_LEN || axi_araddr[7:0] != 0))
      fail($sformatf("list request at 0x%010h with arlen %0d", axi_araddr, axi_arlen));
    if (fill && outstanding(axi_arid) >= 2) fail("a third fill is outstanding");
    if (!fill && outstanding(axi_arid) >= 1)
      fail($sformatf("a second list burst of level %0d is outstanding", axi_arid));
    burst.id = axi_arid;
    burst.beat = axi_araddr[39:4];
    burst.length = axi_arlen + 1;
    burst.sent = 0;
    burst.due = cycle + latency + (jitter == 0 ? 0 : next_random(seed_l2) % (jitter + 1));
    bursts.push_back(burst);
    bursts_accepted++;
    if (fill) fills_accepted++;
  endtask

  function automatic int pick_burst();
    int candidates [$];
    bit seen [int];
    foreach (bursts[i]) begin
      if (seen.exists(bursts[i].id)) continue;
      seen[bursts[i].id] = 1'b1;
      if (cycle >= bursts[i].due) candidates.push_back(i);
    end
    if (candidates.size() == 0) return -1;
    return candidates[next_random(seed_l2) % candidates.size()];
  endfunction

  always @(posedge clk_core) begin
    int index;
    logic [35:0] beat;
    if (!rst_core_n) begin
      bursts.delete();
      r_pending = 1'b0;
      ar_pending = 1'b0;
      axi_arready <= 1'b0;
      axi_rvalid <= 1'b0;
    end else begin
      // address channel
      if (ar_pending && (axi_arvalid !== 1'b1 || {axi_araddr, axi_arlen, axi_arsize, axi_arburst,
                                                   axi_arid, axi_arcache, axi_arprot} !== ar_held))
        fail($sformatf("axi_arvalid fell or the request changed before its transfer: held %h, now %b %h",
                       ar_held, axi_arvalid, {axi_araddr, axi_arlen, axi_arsize, axi_arburst, axi_arid,
                                              axi_arcache, axi_arprot}));
      if (axi_arvalid === 1'b1 && axi_arready) begin
        accept_request();
        ar_pending = 1'b0;
      end else begin
        ar_pending = axi_arvalid === 1'b1;
        ar_held = {axi_araddr, axi_arlen, axi_arsize, axi_arburst, axi_arid, axi_arcache,
                   axi_arprot};
      end
      axi_arready <= chance(seed_l2, arready_pct);

      // data channel
      if (r_pending && axi_rready === 1'b1) begin
        bursts[r_burst].sent++;
        if (bursts[r_burst].sent == bursts[r_burst].length) bursts.delete(r_burst);
        r_pending = 1'b0;
      end
      if (!r_pending && !chance(seed_l2, rgap_pct)) begin
        index = pick_burst();
        if (index >= 0) begin
          beat = bursts[index].beat + bursts[index].sent;
          if (!memory.exists(beat))
            fail($sformatf("read of beat 0x%010h, which the case does not define (arid %0d)",
                           {beat, 4'h0}, bursts[index].id));
          r_pending = 1'b1;
          r_burst = index;
          axi_rdata <= memory[beat];
          axi_rresp <= slave_error.exists(beat) ? 2'b10 : 2'b00;
          axi_rlast <= bursts[index].sent == bursts[index].length - 1;
          axi_rid <= bursts[index].id;
        end
      end
      axi_rvalid <= r_pending;
    end
  end

  // register ring master; each slot is checked one clk_ring cycle after the node takes it
  typedef struct packed {
    logic valid;
    logic [47:0] data;
  } slot_t;

  slot_t drive_slot = '0;
  slot_t taken_slot = '0;
  bit drive_request = 1'b0;
  bit taken_request = 1'b0;
  bit taken_in_reset = 1'b0;
  bit taken_exists = 1'b0;
  logic ring_sync1 = 1'b0;
  logic ring_sync2 = 1'b0;
  int request_number = 0;
  int request_done = 0;
  logic [1:0] request_op;
  logic [7:0] request_address;
  logic [31:0] request_data;
  bit request_answered;
  logic [31:0] request_result;
  int request_refusable = 0;
  int background_pct = 60;
  longint unsigned slots_checked = 0;
  longint unsigned slots_in_reset = 0;
  event request_taken;

  function automatic bit addressed(input slot_t slot);
    return slot.valid && (slot.data[47:46] == RING_READ || slot.data[47:46] == RING_WRITE)
           && slot.data[43:40] == NODE_ID;
  endfunction

  always @(posedge clk_ring) begin
    slot_t out;
    logic [31:0] high;
    out = {ring_out_valid, ring_out_data};

    // the slot the node took at the previous edge
    if (taken_exists) begin
      slots_checked++;
      if ($isunknown(out)) fail("ring output unknown");
      if (!addressed(taken_slot) || taken_in_reset) begin
        if (out !== taken_slot)
          fail($sformatf("ring slot %b_%h left as %b_%h%s", taken_slot.valid, taken_slot.data,
                         out.valid, out.data, taken_in_reset ? " during ring reset" : ""));
        if (taken_in_reset && addressed(taken_slot)) slots_in_reset++;
        if (taken_request) begin
          request_answered = 1'b0;
          request_done = request_number;
        end
      end else if (out === taken_slot && taken_request && request_refusable != 0) begin
        request_answered = 1'b0;
        request_done = request_number;
      end else if (out === taken_slot) begin
        fail($sformatf("ring slot %h for the node passed unanswered", taken_slot.data));
      end else begin
        if (!out.valid || out.data[47:46] != RING_RESPONSE
            || out.data[45:32] !== taken_slot.data[45:32]
            || (taken_slot.data[47:46] == RING_WRITE && out.data[31:0] !== taken_slot.data[31:0]))
          fail($sformatf("ring slot %h answered as %b_%h", taken_slot.data, out.valid, out.data));
        if (!taken_request) fail("bench error: background slot addressed to the node");
        request_answered = 1'b1;
        request_result = out.data[31:0];
        request_done = request_number;
      end
    end

    // the node takes drive_slot at this edge
    taken_slot = drive_slot;
    taken_request = drive_request;
    // in test mode the reset port drives the node directly
    taken_in_reset = test_mode ? !rst_ring_n : !ring_sync2;
    taken_exists = 1'b1;
    if (drive_request) -> request_taken;
    ring_sync2 = ring_sync1;
    ring_sync1 = rst_ring_n;

    // next slot
    drive_request = 1'b0;
    if (request_number != request_done && !taken_request) begin
      drive_slot.valid = 1'b1;
      drive_slot.data = {request_op, 2'b00, NODE_ID, request_address, request_data};
      drive_request = 1'b1;
    end else if (chance(seed_ring, background_pct)) begin
      high = next_random(seed_ring);
      drive_slot.data = {high[15:0], next_random(seed_ring)};
      drive_slot.valid = high[16];
      // valid reads and writes go to other nodes
      if (drive_slot.valid && drive_slot.data[43:40] == NODE_ID && drive_slot.data[47:46] inside
          {RING_READ, RING_WRITE})
        drive_slot.data[43:40] = NODE_ID + 4'd1;
    end else begin
      drive_slot = '0;
    end
    ring_in_valid <= drive_slot.valid;
    ring_in_data <= drive_slot.data;
  end

  task automatic ring_access(input logic [1:0] op, input logic [7:0] address,
                             input logic [31:0] data, output bit answered,
                             output logic [31:0] result);
    wait (request_number == request_done);
    request_op = op;
    request_address = address;
    request_data = data;
    request_number++;
    wait (request_number == request_done);
    answered = request_answered;
    result = request_result;
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [31:0] result);
    bit answered;
    int tries;
    tries = 0;
    do begin
      ring_access(RING_READ, address, 32'h0, answered, result);
      tries++;
      if (tries > 2000) fail($sformatf("ring read of 0x%02h never answered", address));
    end while (!answered);
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [31:0] data);
    bit answered;
    logic [31:0] result;
    int tries;
    tries = 0;
    do begin
      ring_access(RING_WRITE, address, data, answered, result);
      tries++;
      if (tries > 2000) fail($sformatf("ring write of 0x%02h never answered", address));
    end while (!answered);
  endtask

  // a commit may be refused while a copy is pending; the master retries it
  int commit_refusals = 0;
  longint unsigned commit_answer_cycle = 0;
  bit commit_met_waiting_job = 1'b0;

  task automatic ring_commit(input logic [31:0] value, output int refused);
    bit answered;
    logic [31:0] result;
    refused = 0;
    request_refusable = 1;
    do begin
      ring_access(RING_WRITE, REG_CONTROL, value, answered, result);
      if (!answered) refused++;
      if (refused > 5000) fail("commit never answered");
    end while (!answered);
    request_refusable = 0;
    commit_refusals += refused;
    commit_answer_cycle = cycle;
    if (job_valid && job_ready !== 1'b1) commit_met_waiting_job = 1'b1;
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_ring(input int cycles);
    repeat (cycles) @(posedge clk_ring);
  endtask

  // scenario helpers
  task automatic write_config(input int number);
    for (int i = 0; i < register_pass.size(); i++) begin
      if (register_pass[i] == number) ring_write(register_address[i], register_value[i]);
    end
  endtask

  task automatic start_pass(input int number);
    int refused;
    apply_settings(number);
    apply_memory(number);
    write_config(number);
    if (pass_commit[number] != 0) ring_commit(pass_commit[number], refused);
  endtask

  // the limit counts from the last transfer, so a slow pass with many misses is no stall
  task automatic wait_drained(input int limit);
    longint unsigned start;
    int last_tile;
    int last_transfer;
    start = cycle;
    last_tile = check_pointer;
    last_transfer = tile_position;
    while (check_pointer < record_job.size()) begin
      @(posedge clk_core);
      if (check_pointer != last_tile || tile_position != last_transfer) begin
        start = cycle;
        last_tile = check_pointer;
        last_transfer = tile_position;
      end
      if (cycle - start > limit)
        fail($sformatf("stream stalled: tile %0d of %0d, transfer %0d, %0d bursts open",
                       check_pointer, record_job.size(), tile_position, bursts.size()));
    end
  endtask

  task automatic wait_config_valid(input int limit);
    logic [31:0] status;
    longint unsigned start;
    start = cycle;
    do begin
      ring_read(REG_STATUS, status);
      if (cycle - start > limit)
        fail($sformatf("configuration not taken, STATUS 0x%03h", status[8:0]));
    end while (!status[STATUS_CONFIG_VALID] || status[STATUS_COPY_BUSY]);
  endtask

  task automatic check_register(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] result;
    ring_read(address, result);
    if (result !== value)
      fail($sformatf("register 0x%02h reads 0x%08h, expected 0x%08h", address, result, value));
  endtask

  task automatic check_counters(input bit quiet_report = 1'b0);
    logic [31:0] value;
    logic [31:0] hits;
    logic [31:0] misses;
    wait_ring(20);
    check_register(REG_COUNTER + COUNT_TILES, count_tiles);
    check_register(REG_COUNTER + COUNT_PRIMITIVES, count_primitives);
    check_register(REG_COUNTER + COUNT_SEQ_ERRORS, count_seq_errors);
    check_register(REG_COUNTER + COUNT_LIST_ERRORS, count_list_errors);
    ring_read(REG_COUNTER + COUNT_HITS, hits);
    ring_read(REG_COUNTER + COUNT_MISSES, misses);
    if (hits + misses !== count_primitives)
      fail($sformatf("hits %0d plus misses %0d is not %0d primitives", hits, misses,
                     count_primitives));
    if (misses_known && core_resets == 1 && misses !== misses_expected)
      fail($sformatf("%0d misses, expected %0d from the fill counts", misses, misses_expected));
    check_register(REG_COUNTER + COUNT_CONFLICTS, count_conflicts);
    if (quiet_report) return;
    ring_read(REG_COUNTER + COUNT_FILL_ERRORS, value);
    $display("counters: tiles %0d primitives %0d seq errors %0d list errors %0d hits %0d misses %0d fill errors %0d",
             count_tiles, count_primitives, count_seq_errors, count_list_errors, hits, misses,
             value);
    $display("counters: conflict cycles %0d", count_conflicts);
  endtask

  // resets, applied between clock edges
  task automatic core_reset(input real length_ns);
    rst_core_n = 1'b0;
    #(length_ns);
    rst_core_n = 1'b1;
  endtask

  task automatic ring_reset(input real length_ns);
    rst_ring_n = 1'b0;
    #(length_ns);
    rst_ring_n = 1'b1;
  endtask

  task automatic both_reset(input real length_ns);
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    #(length_ns);
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
  endtask

  task automatic off_edge();
    @(posedge clk_core);
    #(period_ns / 4.0);
  endtask

  task automatic wait_tiles(input int count);
    int target;
    target = check_pointer + count;
    while (check_pointer < target && check_pointer < record_job.size()) @(posedge clk_core);
  endtask

  function automatic int random_range(input int low, input int high);
    return low + next_random(seed_test) % (high - low + 1);
  endfunction

  // the cases lie beside the bench's own folder, so that a patched copy reads its own
  function automatic string case_folder();
    string source;
    int slash;
    source = `__FILE__;
    slash = -1;
    for (int i = 0; i < source.len(); i++) if (source[i] == "/") slash = i;
    return {source.substr(0, slash), "../tests/cases/"};
  endfunction

  // scenarios
  task automatic startup();
    string path;
    path = {case_folder(), test_name, ".case"};
    load_case(path);
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    wait_ring(6);
    off_edge();
    rst_ring_n = 1'b1;
    rst_core_n = 1'b1;
    wait_ring(4);
    check_register(REG_ID, REVISION_ID);
  endtask

  // a pass gives its fill count where the replacement order fixes it
  task automatic run_passes(input int first, input int last, input int limit);
    longint unsigned fills_before;
    for (int number = first; number <= last; number++) begin
      if (pass_fills[number] > 0) misses_expected += pass_fills[number];
      start_pass(number);
      if (pass_commit[number] != 0) wait_config_valid(4000);
      fills_before = fills_accepted;
      queue_pass(number);
      wait_drained(limit);
      if (pass_fills[number] >= 0 && fills_accepted - fills_before != pass_fills[number])
        fail($sformatf("pass %0d read %0d vertex blocks, expected %0d fills", number,
                       fills_accepted - fills_before, pass_fills[number]));
    end
  endtask

  task automatic test_workload();
    real idle_start;
    real idle_end;
    real load_start;
    real load_end;
    longint unsigned first_primitives;
    longint unsigned first_cycle;
    longint unsigned window_primitives;
    longint unsigned window_cycles;
    int peak_job;

    startup();
    start_pass(0);
    wait_config_valid(4000);

    // idle with clocks running and the gates closed
    wait_core(100);
    idle_start = $realtime;
    wait_core(600);
    idle_end = $realtime;

    start_pass(1);
    queue_pass(1);
    wait_drained(20000);

    // full-load window inside the long tile
    start_pass(2);
    peak_job = pass_first_job[2];
    queue_pass(2);
    first_primitives = primitives_seen + 200;
    wait (primitives_seen >= first_primitives || check_pointer == record_job.size());
    first_primitives = primitives_seen;
    first_cycle = cycle;
    load_start = $realtime;
    wait (primitives_seen >= first_primitives + job_primitives[peak_job] - 400
          || check_pointer == record_job.size());
    window_primitives = primitives_seen - first_primitives;
    window_cycles = cycle - first_cycle;
    load_end = $realtime;
    if (check_pointer == record_job.size() || window_cycles < 2000)
      fail($sformatf("full-load window too short: %0d primitives in %0d cycles",
                     window_primitives, window_cycles));
    $display("FIGURE peak_prims_per_kcycle %0d", window_primitives * 1000 / window_cycles);
    $display("FIGURE idle_start_ns %0.3f", idle_start);
    $display("FIGURE idle_end_ns %0.3f", idle_end);
    $display("FIGURE load_start_ns %0.3f", load_start);
    $display("FIGURE load_end_ns %0.3f", load_end);
    wait_drained(20000);

    start_pass(3);
    queue_pass(3);
    wait_drained(40000);
    check_counters();
  endtask

  task automatic test_latency();
    logic [31:0] status;
    int busy_checks;
    int idle_checks;
    int tile;

    startup();
    start_pass(0);
    wait_config_valid(4000);
    queue_pass(0);
    busy_checks = 0;
    idle_checks = 0;
    while (check_pointer < record_job.size()) begin
      // inside a tile: admitted, gates open
      wait (send_pointer > check_pointer);
      tile = check_pointer;
      wait_core(120);
      if (check_pointer == tile && job_primitives[record_job[tile]] > 100) begin
        ring_read(REG_STATUS, status);
        if (check_pointer == tile) begin
          if (!status[STATUS_GATES_OPEN] || status[5:2] == 0)
            fail($sformatf("STATUS 0x%03h inside a tile: gates or admitted count", status[8:0]));
          busy_checks++;
        end
      end

      // between tiles: the gates close
      wait (check_pointer > tile);
      if (check_pointer == record_job.size()) break;
      wait_core(150);
      ring_read(REG_STATUS, status);
      if (send_pointer == check_pointer) begin
        if (status[STATUS_GATES_OPEN] || status[5:2] != 0 || status[STATUS_BURST]
            || status[STATUS_JOB_WAITING])
          fail($sformatf("STATUS 0x%03h between tiles: the block is not idle", status[8:0]));
        idle_checks++;
      end
    end
    wait_drained(100000);
    if (busy_checks == 0 || idle_checks == 0)
      fail($sformatf("gate checks not reached: %0d inside, %0d between tiles", busy_checks,
                     idle_checks));
    $display("longest burst latency setting %0d cycles, %0d bursts", latency, bursts_accepted);
    check_counters();
  endtask

  task automatic test_plain();
    startup();
    run_passes(0, pass_first_job.size() - 1, 60000);
    check_counters();
  endtask

  task automatic test_errors();
    longint unsigned first_cycle;
    longint unsigned first_tile;
    longint unsigned cycles;
    int tiles;
    int primitives;

    startup();
    run_passes(0, 2, 60000);

    // back-to-back short tiles
    start_pass(3);
    first_tile = tiles_seen;
    queue_pass(3);
    wait (tiles_seen > first_tile);
    first_cycle = cycle;
    first_tile = tiles_seen;
    primitives = 0;
    wait_drained(60000);
    cycles = cycle - first_cycle;
    tiles = tiles_seen - first_tile;
    for (int i = pass_first_job[3] + 1; i < pass_first_job[3] + pass_job_count[3]; i++)
      primitives += job_primitives[i];
    $display("short tiles: %0d tiles and %0d primitives in %0d cycles", tiles, primitives, cycles);
    $display("FIGURE short_tiles_per_kcycle %0d", tiles * 1000 / (cycles == 0 ? 1 : cycles));
    $display("FIGURE short_tile_prims_per_kcycle %0d",
             primitives * 1000 / (cycles == 0 ? 1 : cycles));
    run_passes(4, pass_first_job.size() - 1, 60000);
    check_counters();
  endtask

  // COMMIT and FLUSH in turn
  function automatic logic [31:0] commit_value(input int i);
    return i % 2 == 0 ? 32'h1 : 32'h2;
  endfunction

  task automatic write_garbage();
    logic [31:0] value;
    for (int level = 0; level < 8; level++) begin
      value = next_random(seed_test) | 32'h8000_0000;
      ring_write(REG_LEVEL_BASE + level, value);
    end
    check_register(REG_LEVEL_BASE + 7, value);
    value = next_random(seed_test) | 32'h2000_0000;
    ring_write(REG_VERTEX_BASE, value);
    check_register(REG_VERTEX_BASE, {2'b00, value[29:0]});
  endtask

  task automatic test_config();
    logic [31:0] value;
    int refused;

    startup();

    // A, then new VERTEX_BASE and data by COMMIT, then data rewritten while idle and FLUSH
    run_passes(0, 1, 30000);
    wait_core(200);
    start_pass(2);
    if (pass_commit[2] != 2) fail("bench error: pass 2 is not a FLUSH");
    queue_pass(2);
    wait_drained(30000);

    // register map
    check_register(REG_ID, REVISION_ID);
    check_register(REG_CONTROL, 0);
    check_register(8'h30, 0);
    check_register(8'h03, 0);
    ring_write(REG_ID, 32'h0);
    check_register(REG_ID, REVISION_ID);
    ring_write(8'h30, 32'hffff_ffff);
    check_register(8'h30, 0);
    ring_write(REG_VERTEX_BASE, 32'hffff_ffff);
    check_register(REG_VERTEX_BASE, 32'h3fff_ffff);
    for (int level = 0; level < 8; level++) begin
      ring_write(REG_LEVEL_BASE + level, 32'h1111_1111 * (level + 1));
      check_register(REG_LEVEL_BASE + level, 32'h1111_1111 * (level + 1));
    end

    // commits during traffic
    start_pass(3);
    wait_config_valid(4000);
    queue_pass(3);
    for (int i = 0; i < 4; i++) begin
      wait_core(random_range(60, 300));
      write_garbage();
      ring_read(REG_STATUS, value);
      write_config(3);
      ring_commit(commit_value(i), refused);
    end

    // D: late tiles of pass 3 may run with it, and pass 5 does
    apply_memory(5);
    apply_memory(7);
    write_config(5);
    ring_commit(1, refused);
    queue_pass(5);

    // E while D is pending: refused first, then taken whole; E differs from D in VERTEX_BASE
    for (int i = 0; i < register_pass.size(); i++)
      if (register_pass[i] == 7 && register_address[i] == REG_VERTEX_BASE)
        ring_write(REG_VERTEX_BASE, register_value[i]);
    ring_commit(1, refused);
    if (refused == 0) fail("a commit while a copy was pending was answered at once");
    $display("commit while a copy was pending: refused %0d times", refused);
    write_garbage();
    queue_pass(7);
    wait_drained(60000);
    if (!commit_met_waiting_job) fail("no commit met a job waiting at the port");
    check_counters();
  endtask


  task automatic probe_status_after_core_reset();
    logic [31:0] status;
    ring_read(REG_STATUS, status);
    if (!status[STATUS_COPY_BUSY])
      fail($sformatf("STATUS 0x%03h right after a core reset: COPY_BUSY is low", status[8:0]));
  endtask

  // kind 0 is a primitive with more of its tile behind it, so that the bus holds no END,
  // kind 1 a tile's first transfer and kind 2 the END of a tile with primitives
  function automatic bit held_kind(input int kind);
    int job;
    if (tri_valid !== 1'b1 || check_pointer >= record_job.size()) return 1'b0;
    job = record_job[check_pointer];
    case (kind)
      0: return tile_position != 0 && job_transfers[job] - tile_position > 8;
      1: return tile_position == 0;
      default: return tile_position != 0 && tri_data[429] === 1'b1;
    endcase
  endfunction

  // triangle setup holds transfers one at a time until one of the kind waits, and the core is
  // reset under it
  task automatic reset_while_held(input int kind);
    int steps;
    tri_hold = 1'b1;
    steps = 0;
    off_edge();
    off_edge();
    while (!held_kind(kind)) begin
      if (tri_valid === 1'b1) begin
        tri_release = 1'b1;
        off_edge();
      end
      off_edge();
      steps++;
      if (steps > 20000) fail($sformatf("no transfer of kind %0d came to hold", kind));
    end
    wait_core(random_range(1, 12));
    off_edge();
    if (!held_kind(kind) || tri_ready) fail($sformatf("held transfer of kind %0d let go", kind));
    held_resets++;
    core_reset(40.0);
    tri_hold = 1'b0;
    probe_status_after_core_reset();
    wait_config_valid(4000);
  endtask

  task automatic test_reset_core();
    logic [31:0] status;
    startup();
    start_pass(0);
    wait_config_valid(4000);
    queue_pass(0);
    for (int kind = 0; kind < 3; kind++) reset_while_held(kind);
    for (int i = 0; i < 3; i++) begin
      wait_core(random_range(300, 900));
      off_edge();
      rst_core_n = 1'b0;
      wait_ring(4);
      ring_read(REG_STATUS, status);
      if (!status[STATUS_COPY_BUSY])
        fail($sformatf("STATUS 0x%03h during a core reset: COPY_BUSY is low", status[8:0]));
      #(random_range(0, 40) * 1.0);
      rst_core_n = 1'b1;
      probe_status_after_core_reset();
      wait_config_valid(4000);
    end
    wait_drained(60000);
    check_counters();
  endtask

  task automatic check_ring_cleared();
    logic [31:0] status;
    for (int level = 0; level < 8; level++) check_register(REG_LEVEL_BASE + level, 0);
    check_register(REG_VERTEX_BASE, 0);
    ring_read(REG_STATUS, status);
    if (status[STATUS_COPY_BUSY])
      fail($sformatf("STATUS 0x%03h after a ring reset: COPY_BUSY is high", status[8:0]));
  endtask

  task automatic test_reset_ring();
    logic [31:0] value;
    startup();
    start_pass(0);
    wait_config_valid(4000);
    queue_pass(0);
    for (int i = 0; i < 2; i++) begin
      wait_core(random_range(300, 900));
      off_edge();
      fork
        ring_reset(random_range(60, 150));
        ring_read(REG_ID, value);
      join
      ring_read(REG_ID, value);
      if (value !== REVISION_ID) fail("ID after a ring reset");
      check_ring_cleared();
    end
    wait_drained(60000);
    check_counters();

    // the staging registers are clear: configure again
    start_pass(1);
    wait_config_valid(4000);
    queue_pass(1);
    wait_drained(60000);
    check_counters();
    if (slots_in_reset == 0) fail("no slot for the node met the ring reset");

    // test mode takes the reset ports past their synchronizers; the tiles run as before
    off_edge();
    test_mode = 1'b1;
    check_register(REG_ID, REVISION_ID);
    queue_pass(1);
    wait_tiles(2);
    @(posedge clk_ring);
    #2.5;
    fork
      ring_reset(40.0);
      ring_read(REG_ID, value);
    join
    check_ring_cleared();
    wait_drained(60000);
    check_counters();
    wait_ring(3);
    off_edge();
    test_mode = 1'b0;
    check_register(REG_ID, REVISION_ID);
    test_dropped_copy();
  endtask

  // The tile behind which the commit waits is let go three core edges into the ring reset,
  // about 20 edges before the ring side drops its request, so that only a core that missed
  // the reset could still take the copy.
  task automatic test_dropped_copy();
    logic [31:0] status;
    int refused;

    start_pass(2);
    wait_config_valid(4000);
    tri_hold = 1'b1;
    queue_pass(2);
    wait_core(1500);
    ring_read(REG_STATUS, status);
    if (status[5:2] != 1 || status[STATUS_BURST] || check_pointer != record_job.size() - 1
        || tile_position != 0)
      fail($sformatf("STATUS 0x%03h with the held tile: not one tile admitted and idle",
                     status[8:0]));

    apply_memory(3);
    write_config(3);
    ring_commit(pass_commit[3], refused);
    if (refused != 0) fail("commit behind the held tile was refused");
    queue_pass(3);
    wait_core(100);
    ring_read(REG_STATUS, status);
    if (!status[STATUS_COPY_BUSY] || !status[STATUS_JOB_WAITING])
      fail($sformatf("STATUS 0x%03h before the ring reset: no copy pending or no job waiting",
                     status[8:0]));

    @(posedge clk_ring);
    #0.5;
    fork
      ring_reset(60.0);
      begin
        repeat (3) @(posedge clk_core);
        #(period_ns / 4.0);
        tri_hold = 1'b0;
      end
    join
    wait_drained(20000);
    check_ring_cleared();
    ring_read(REG_STATUS, status);
    if (!status[STATUS_CONFIG_VALID])
      fail($sformatf("STATUS 0x%03h after the dropped copy: no configuration", status[8:0]));
    check_counters();
  endtask

  task automatic test_reset_min();
    logic [31:0] status;
    int tiles_before;
    startup();
    start_pass(0);
    wait_config_valid(4000);
    queue_pass(0);

    // core alone
    wait_core(random_range(300, 600));
    off_edge();
    core_reset(40.0);
    probe_status_after_core_reset();
    wait_config_valid(4000);

    // ring alone
    wait_core(random_range(300, 600));
    off_edge();
    ring_reset(40.0);
    ring_read(REG_ID, status);
    check_ring_cleared();

    // both together: nothing to repeat, so no tile runs until the next commit
    wait_core(random_range(300, 600));
    off_edge();
    both_reset(40.0);
    wait_ring(14);
    ring_read(REG_STATUS, status);
    if (status[STATUS_CONFIG_VALID] || status[STATUS_COPY_BUSY])
      fail($sformatf("STATUS 0x%03h after both resets", status[8:0]));
    tiles_before = tiles_seen;
    wait_core(300);
    if (tiles_seen != tiles_before || tile_position != 0)
      fail("a tile ran with no configuration");
    write_config(0);
    ring_commit(1, tiles_before);
    wait_config_valid(4000);
    wait_drained(60000);
    check_counters();
  endtask

  // reset swept over the cycles after a commit is taken by the node
  task automatic test_sweep(input string kind);
    int current;
    int next;
    int refused;
    int steps;
    int probes;
    int taken;
    logic [31:0] status;

    startup();
    apply_memory(1);
    start_pass(0);
    wait_config_valid(4000);
    queue_job(pass_first_job[0], -1);
    wait_drained(4000);
    current = 0;
    steps = 64;
    probes = 0;
    taken = 0;
    for (int offset = 0; offset < steps; offset++) begin
      next = 1 - current;
      write_config(next);
      fork
        ring_commit(1, refused);
        begin
          @(request_taken);
          while (request_address != REG_CONTROL) @(request_taken);
          repeat (offset) @(posedge clk_core);
          #(period_ns / 4.0);
          if (kind == "core") core_reset(45.0);
          else if (kind == "ring") ring_reset(45.0);
          else both_reset(45.0);
        end
      join
      wait_ring(3);
      if (kind == "both") begin
        wait_ring(12);
        ring_read(REG_STATUS, status);
        if (status[STATUS_CONFIG_VALID] || status[STATUS_COPY_BUSY])
          fail($sformatf("STATUS 0x%03h after both resets at offset %0d", status[8:0], offset));
        write_config(next);
        ring_commit(1, refused);
      end
      wait_config_valid(4000);
      if (kind == "ring") begin
        queue_job(pass_first_job[next], pass_first_job[current]);
        wait_drained(4000);
        if (pass_level.exists(next) && pass_level[next] != 0) begin
          pass_level.delete(next);
        end else begin
          current = next;
        end
      end else begin
        queue_job(pass_first_job[next], -1);
        wait_drained(4000);
        current = next;
      end
      probes++;
      if (current == next) taken++;
      check_counters(1'b1);
    end
    check_counters();
    $display("sweep of %s reset: %0d offsets, new configuration in use after %0d", kind, probes,
             taken);
  endtask

  // each run that is meant to reach a boundary case must have met it
  task automatic check_boundaries();
    $display("first_of_tile: %0d first after reset, %0d after an END, %0d empty tiles, %0d back to back, held %0d ENDs and %0d first transfers, %0d core resets under a held transfer",
             firsts_after_reset, firsts_after_end, empty_ends, back_to_back, held_ends,
             held_firsts, held_resets);
    case (test_name)
      "backpressure": if (held_ends == 0 || held_firsts == 0 || empty_ends == 0)
        fail("backpressure run: no held END, held first transfer or empty tile");
      "errors": if (back_to_back == 0 || empty_ends == 0)
        fail("errors run: no tiles back to back or no empty tile");
      "reset_core": if (held_resets != 3 || firsts_after_reset < 4)
        fail("reset_core run: the core resets under held transfers were not all met");
      default: ;
    endcase
  endtask

  // watchdog
  real watchdog_ns = 400000.0;

  initial begin
    string kind;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    if ($value$plusargs("seed=%d", seed_test)) begin
      seed_l2 ^= seed_test * 32'h9e37_79b9;
      seed_ring ^= seed_test * 32'h85eb_ca6b;
      seed_driver ^= seed_test * 32'hc2b2_ae35;
    end
    if (seed_test == 0) seed_test = 1;
    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog after %0.0f ns in test %s", watchdog_ns, test_name));
      end
    join_none

    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "backpressure": test_plain();
      "cache": test_plain();
      "config": test_config();
      "errors": test_errors();
      "reset_core": test_reset_core();
      "reset_ring": test_reset_ring();
      "reset_min": test_reset_min();
      "sweep": begin
        kind = "core";
        void'($value$plusargs("reset=%s", kind));
        test_name = {"sweep"};
        test_sweep(kind);
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    check_boundaries();
    $display("checked %0d tiles, %0d primitives, %0d bursts (%0d fills), %0d ring slots, %0d cycles",
             tiles_seen, primitives_seen, bursts_accepted, fills_accepted, slots_checked, cycle);
    $display("FIGURE cycles %0d", cycle);
    if (failures == 0) $display("BENCH PASS");
    $finish;
  end

endmodule
