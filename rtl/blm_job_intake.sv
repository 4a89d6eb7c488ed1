module blm_job_intake
  import blm_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic clear,
  input  logic test_enable,
  input  logic job_valid,
  output logic job_ready,
  input  logic [127:0] job_data,
  input  logic config_valid,
  input  logic copy_pending,
  input  logic gates_open,
  input  logic [LEVELS-1:0] decoder_idle,
  output logic start,
  output logic [LEVELS-1:0][START_BITS-1:0] start_block,
  output logic [LEVELS-1:0] start_empty,
  output logic [2*TILE_BITS-1:0] tile_position,
  input  logic tile_advance,
  input  logic tile_pop,
  output logic skid_busy,
  output logic [3:0] tiles_admitted,
  output logic admitting
);

  localparam int JOB_BITS = 2 * TILE_BITS + LEVELS * START_BITS + 1;

  // skid buffer
  logic [1:0][JOB_BITS-1:0] skid_entry;
  logic skid_write;
  logic skid_read;
  logic [1:0] skid_count;
  logic skid_push;
  logic skid_pop;
  logic [1:0] skid_count_next;

  logic [JOB_BITS-1:0] head;
  logic [2*TILE_BITS-1:0] head_position;
  logic [LEVELS-1:0][START_BITS-1:0] head_start;
  logic head_level0_empty;

  // tile fifo
  logic [TILE_FIFO_DEPTH-1:0][2*TILE_BITS-1:0] tile_entry;
  logic [2:0] tile_write;
  logic [2:0] tile_read;
  logic [2:0] tile_assembly;
  logic [3:0] tile_count;
  logic tile_fifo_pop;

  logic admit;

  assign skid_push = job_valid && job_ready;
  assign skid_pop = admit;
  assign skid_count_next = skid_count + 2'(skid_push) - 2'(skid_pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_count <= 2'd0;
      skid_write <= 1'b0;
      skid_read <= 1'b0;
      skid_busy <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      if (skid_push) skid_write <= !skid_write;
      if (skid_pop) skid_read <= !skid_read;
      skid_busy <= (skid_count_next != 2'd0);
    end
  end

  // the port's handshake output clears as the reset asserts, so that no job is taken at the
  // first edge of a reset
  always_ff @(posedge clk or posedge clear) begin
    if (clear) begin
      job_ready <= 1'b0;
    end else begin
      job_ready <= (skid_count_next != 2'd2);
    end
  end

  // bit 127 is reserved and not stored
  logic unused_reserved;
  assign unused_reserved = job_data[127];

  // entry clock gates: a skid entry opens while it is the next to be written and a job can be
  // taken, a tile entry and the start block while a job waits for admission
  logic skid_write_next;
  logic [1:0] skid_clk;
  logic [TILE_FIFO_DEPTH-1:0] tile_clk;
  logic start_clk;
  logic gates_force_open;

  assign skid_write_next = skid_write ^ skid_push;
  assign gates_force_open = copy_pending || admit;

  for (genvar entry = 0; entry < 2; entry++) begin : g_skid
    logic unused_enabled;

    blm_clock_gate u_gate (
      .clk         (clk),
      .rst         (rst),
      .enable_next (rst || gates_force_open
                    || (skid_count_next != 2'd2 && skid_write_next == 1'(entry))),
      .test_enable (test_enable),
      .enabled     (unused_enabled),
      .clk_gated   (skid_clk[entry])
    );

    logic [JOB_BITS-1:0] held;

    always_ff @(posedge skid_clk[entry]) begin
      if (skid_push && skid_write == 1'(entry)) held <= job_data[JOB_BITS-1:0];
    end

    assign skid_entry[entry] = held;
  end

  assign head = skid_entry[skid_read];
  assign head_position = head[2*TILE_BITS-1:0];
  assign head_start = head[2*TILE_BITS +: LEVELS*START_BITS];
  assign head_level0_empty = head[JOB_BITS-1];

  // admission, held off while start is up and not yet taken by the decoders
  assign admit = (skid_count != 2'd0) && config_valid && !copy_pending && gates_open
              && (&decoder_idle) && !tile_count[3] && !start;

  always_ff @(posedge clk) begin
    if (rst) begin
      start <= 1'b0;
    end else begin
      start <= admit;
    end
  end

  logic unused_start_enabled;

  blm_clock_gate u_start_gate (
    .clk         (clk),
    .rst         (rst),
    .enable_next (rst || gates_force_open || skid_count_next != 2'd0),
    .test_enable (test_enable),
    .enabled     (unused_start_enabled),
    .clk_gated   (start_clk)
  );

  always_ff @(posedge start_clk) begin
    if (admit) begin
      start_block <= head_start;
      start_empty[0] <= head_level0_empty;
      for (int level = 1; level < LEVELS; level++) begin
        start_empty[level] <= (head_start[level] == START_EMPTY);
      end
    end
  end

  // tile fifo; the assembly pointer runs ahead of the read pointer by the tiles whose END
  // has entered the assembly but not yet left the port
  assign tile_fifo_pop = tile_pop && (tile_count != 4'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      tile_count <= 4'd0;
      tile_write <= 3'd0;
      tile_read <= 3'd0;
      tile_assembly <= 3'd0;
    end else begin
      tile_count <= tile_count + 4'(admit) - 4'(tile_fifo_pop);
      if (admit) tile_write <= tile_write + 3'd1;
      if (tile_fifo_pop) tile_read <= tile_read + 3'd1;
      if (tile_advance) tile_assembly <= tile_assembly + 3'd1;
    end
  end

  logic [2:0] tile_write_next;

  assign tile_write_next = tile_write + 3'(admit);

  for (genvar entry = 0; entry < TILE_FIFO_DEPTH; entry++) begin : g_tile
    logic unused_enabled;

    blm_clock_gate u_gate (
      .clk         (clk),
      .rst         (rst),
      .enable_next (rst || gates_force_open
                    || (skid_count_next != 2'd0 && tile_write_next == 3'(entry))),
      .test_enable (test_enable),
      .enabled     (unused_enabled),
      .clk_gated   (tile_clk[entry])
    );

    logic [2*TILE_BITS-1:0] held;

    always_ff @(posedge tile_clk[entry]) begin
      if (admit && tile_write == 3'(entry)) held <= head_position;
    end

    assign tile_entry[entry] = held;
  end

  assign tile_position = tile_entry[tile_assembly];
  assign tiles_admitted = tile_count;
  assign admitting = admit;

`ifndef SYNTHESIS
  a_tile_count: assert property (@(posedge clk) disable iff (rst) tile_count <= 4'(TILE_FIFO_DEPTH));
  a_pop_when_valid: assert property (@(posedge clk) disable iff (rst) tile_pop |-> tile_count != 4'd0);

  // tiles admitted whose END has not reached the assembly
  int tiles_ahead;

  always_ff @(posedge clk) begin
    if (rst) begin
      tiles_ahead <= 0;
    end else begin
      tiles_ahead <= tiles_ahead + int'(admit) - int'(tile_advance);
    end
  end

  a_advance_when_ahead: assert property (@(posedge clk) disable iff (rst)
    tile_advance |-> tiles_ahead != 0);
  a_pop_after_advance: assert property (@(posedge clk) disable iff (rst)
    tile_pop |-> 32'(tile_count) > tiles_ahead);
`endif

endmodule
