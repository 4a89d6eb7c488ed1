`timescale 1ns / 1ps

module blm_merge_latency_tb;
  import blm_pkg::*;

  localparam int LIMIT = 7;
  localparam int SETTLE = 20;
  localparam int TIMEOUT = 64;

  logic clk = 1'b0;
  logic rst = 1'b1;
  int cycle = 0;

  always #0.5 clk = ~clk;
  always @(posedge clk) cycle <= cycle + 1;

  // stream buffers, one for each level
  logic [LEVELS-1:0] write_valid = '0;
  list_entry_t write_entry [LEVELS];
  logic [LEVELS-1:0] entry_popped;
  logic [LEVELS-1:0] head_valid;
  head_t [LEVELS-1:0] head;
  logic [LEVELS-1:0] head_pop;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    blm_stream_buffer #(.LEVEL(level)) u_buffer (
      .clk          (clk),
      .rst          (rst),
      .write_valid  (write_valid[level]),
      .write_entry  (write_entry[level]),
      .entry_popped (entry_popped[level]),
      .head_valid   (head_valid[level]),
      .head         (head[level]),
      .head_pop     (head_pop[level])
    );
  end

  // merge tree, root never popped
  logic root_valid;
  head_t root;

  blm_merge_tree u_tree (
    .clk        (clk),
    .rst        (rst),
    .head_valid (head_valid),
    .head       (head),
    .head_pop   (head_pop),
    .root_valid (root_valid),
    .root       (root),
    .root_pop   (1'b0)
  );

  // cycle of the first read of the level under test, of the first root output, and of any
  // read of another level
  int level_under_test = 0;
  logic entry_written = 1'b0;
  int read_cycle;
  int root_cycle;
  int other_read_cycle;

  always @(posedge clk) begin
    if (rst) begin
      read_cycle <= -1;
      root_cycle <= -1;
      other_read_cycle <= -1;
    end else begin
      if (read_cycle < 0 && entry_popped[level_under_test]) read_cycle <= cycle;
      if (root_cycle < 0 && root_valid) root_cycle <= cycle;
      if (entry_written && other_read_cycle < 0 &&
          (entry_popped & ~(LEVELS'(1) << level_under_test)) != '0) begin
        other_read_cycle <= cycle;
      end
    end
  end

  // failures
  int failures = 0;

  task automatic fail(input string message);
    $display("BENCH FAIL %0.3f ns: %s", $realtime, message);
    failures++;
  endtask

  // one entry through an otherwise idle tree
  function automatic list_entry_t end_entry();
    list_entry_t entry = '0;
    entry.kind = KIND_END;
    return entry;
  endfunction

  function automatic list_entry_t test_entry(input int level);
    list_entry_t entry = '0;
    entry.kind = KIND_PRIMITIVE;
    entry.seq_delta = SEQ_BITS'(100 + level);
    entry.handle = HANDLE_BITS'(16'h0a00 + level);
    entry.vertex0 = VERTEX_BITS'(level);
    entry.vertex1 = VERTEX_BITS'(level + 8);
    entry.vertex2 = VERTEX_BITS'(level + 16);
    return entry;
  endfunction

  task automatic measure(input int level, output int latency);
    latency = -1;

    @(negedge clk);
    rst = 1'b1;
    entry_written = 1'b0;
    level_under_test = level;
    repeat (3) @(negedge clk);
    rst = 1'b0;

    // every other level shows END, which loses every compare
    for (int other = 0; other < LEVELS; other++) begin
      write_entry[other] = end_entry();
      write_valid[other] = other != level;
    end
    @(negedge clk);
    write_valid = '0;
    repeat (SETTLE) @(negedge clk);
    if (root_cycle >= 0) begin
      fail($sformatf("level %0d: root output before the entry was written", level));
      return;
    end

    write_entry[level] = test_entry(level);
    write_valid[level] = 1'b1;
    entry_written = 1'b1;
    @(negedge clk);
    write_valid = '0;

    for (int wait_cycle = 0; wait_cycle < TIMEOUT && root_cycle < 0; wait_cycle++) begin
      @(negedge clk);
    end
    if (read_cycle < 0) begin
      fail($sformatf("level %0d: no stream-buffer read within %0d cycles", level, TIMEOUT));
      return;
    end
    if (root_cycle < 0) begin
      fail($sformatf("level %0d: no root output within %0d cycles", level, TIMEOUT));
      return;
    end
    if (other_read_cycle >= 0) begin
      fail($sformatf("level %0d: level read in cycle %0d while the entry was in flight", level,
                     other_read_cycle));
    end

    if (root.is_end || root.level != LEVEL_BITS'(level) ||
        root.handle != HANDLE_BITS'(16'h0a00 + level) || root.seq != SEQ_BITS'(100 + level)) begin
      fail($sformatf("level %0d: root shows end %0d level %0d handle %h seq %0d", level,
                     root.is_end, root.level, root.handle, root.seq));
      return;
    end

    latency = root_cycle - read_cycle;
    $display("level %0d: read in cycle %0d, at the root in cycle %0d, %0d cycles", level,
             read_cycle, root_cycle, latency);
  endtask

  initial begin
    int latency;
    int worst = -1;
    int worst_level = -1;
    int measured = 0;

    for (int level = 0; level < LEVELS; level++) begin
      measure(level, latency);
      if (latency >= 0) begin
        measured++;
        if (latency > worst) begin
          worst = latency;
          worst_level = level;
        end
      end
    end

    if (measured == LEVELS) begin
      $display("FIGURE merge_latency_cycles %0d", worst);
      $display("FIGURE merge_latency_worst_level %0d", worst_level);
      if (worst > LIMIT) begin
        fail($sformatf("merge latency %0d cycles at level %0d, limit %0d", worst, worst_level,
                       LIMIT));
      end
    end

    if (failures == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $fatal(1, "%0d failures", failures);
    end
  end

  initial begin
    #10000;
    fail("bench time-out");
    $fatal(1, "time-out");
  end

endmodule
