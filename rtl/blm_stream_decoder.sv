module blm_stream_decoder
  import blm_pkg::*;
#(
  /* verilator lint_off UNUSEDPARAM */
  parameter int LEVEL = 0
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic clk,
  input  logic clk_free,
  input  logic rst,
  input  logic test_enable,
  input  logic gates_force_open,
  input  logic [31:0] level_base,
  input  logic start,
  input  logic [START_BITS-1:0] start_block,
  input  logic start_empty,
  output logic idle,
  output logic req_valid,
  output logic [31:0] req_block,
  input  logic req_grant,
  input  logic beat_next,
  input  logic beat_valid,
  input  logic [BEAT_BITS-1:0] beat_data,
  input  logic beat_last,
  input  logic beat_error,
  output logic landing_room,
  output logic write_valid,
  output list_entry_t write_entry,
  input  logic entry_popped,
  output logic list_error
);

  localparam int LANDING_BEATS = 4;
  localparam int BEATS_IN_FLIGHT = 2;
  localparam int BLOCK_ENTRIES = 32;
  localparam int SPACE_BITS = SB_ADDR_BITS + 1;
  localparam int MID_LSB = 7;
  localparam int UPPER_LSB = START_BITS + 9;

  typedef enum logic [1:0] {
    LIST_IDLE,
    LIST_REQUEST,
    LIST_BLOCK,
    LIST_EMPTY
  } list_state_t;

  list_state_t state;
  logic outstanding;
  logic [SPACE_BITS-1:0] space;
  logic [5:0] reserve_left;
  logic refund;
  logic popped;
  logic [31:0] next_block;
  logic low_carry;
  logic sum_mid;
  logic high_carry;
  logic upper_carry;

  // landing buffer
  logic [BEAT_BITS-1:0] landing_data [LANDING_BEATS];
  logic [LANDING_BEATS-1:0] landing_error;
  logic [LANDING_BEATS-1:0] landing_last;
  logic [1:0] landing_write;
  logic [1:0] landing_read;
  logic [2:0] landing_count;
  logic half;
  logic landing_accept;

  assign landing_accept = beat_valid && state == LIST_BLOCK;
  assign landing_room = 3'(landing_count + 3'(beat_valid)) <= 3'(LANDING_BEATS - BEATS_IN_FLIGHT);

  // each beat has its own clock gate, opened in the cycle before a beat can land in it; a beat
  // still held in the fetch register counts too, in case that register was not clocked
  logic block_end;
  logic [1:0] landing_write_next;
  logic [LANDING_BEATS-1:0] landing_open_next;
  logic [LANDING_BEATS-1:0] landing_clk;

  assign landing_write_next = block_end ? 2'd0 : landing_write + 2'(landing_accept);

  for (genvar beat = 0; beat < LANDING_BEATS; beat++) begin : g_landing
    logic unused_enabled;

    assign landing_open_next[beat] = rst || gates_force_open
                                     || ((beat_next || beat_valid) && landing_write_next == 2'(beat));

    blm_clock_gate u_gate (
      .clk         (clk_free),
      .rst         (rst),
      .enable_next (landing_open_next[beat]),
      .test_enable (test_enable),
      .enabled     (unused_enabled),
      .clk_gated   (landing_clk[beat])
    );

    logic [BEAT_BITS-1:0] data;
    logic error;
    logic last;

    always_ff @(posedge landing_clk[beat]) begin
      if (landing_accept && landing_write == 2'(beat)) begin
        data <= beat_data;
        error <= beat_error;
        last <= beat_last;
      end
    end

    assign landing_data[beat] = data;
    assign landing_error[beat] = error;
    assign landing_last[beat] = last;
  end

  // entry at the head of the landing buffer
  logic [BEAT_BITS-1:0] head_beat;
  list_entry_t entry;
  logic entry_present;
  logic entry_error;
  logic entry_final;

  assign head_beat = landing_data[landing_read];
  assign entry = half ? head_beat[2*ENTRY_BITS-1:ENTRY_BITS] : head_beat[ENTRY_BITS-1:0];
  assign entry_present = state == LIST_BLOCK && landing_count != 3'd0;
  assign entry_error = landing_error[landing_read];
  assign entry_final = landing_last[landing_read] && half;

  // unpack
  logic emit_block;
  logic emit_block_end;
  logic emit_end;
  logic emit_error;
  list_state_t block_next_state;

  always_comb begin
    emit_block = 1'b0;
    emit_block_end = 1'b0;
    emit_error = 1'b0;
    block_end = 1'b0;
    block_next_state = LIST_BLOCK;

    if (entry_present) begin
      if (entry_error || entry.kind == KIND_RESERVED ||
          (entry.kind == KIND_PRIMITIVE && entry_final)) begin
        emit_block = 1'b1;
        emit_block_end = 1'b1;
        emit_error = 1'b1;
        block_end = 1'b1;
        block_next_state = LIST_IDLE;
      end else if (entry.kind == KIND_PRIMITIVE) begin
        emit_block = 1'b1;
      end else if (entry.kind == KIND_LINK) begin
        block_end = 1'b1;
        block_next_state = LIST_REQUEST;
      end else begin
        emit_block = 1'b1;
        emit_block_end = 1'b1;
        block_end = 1'b1;
        block_next_state = LIST_IDLE;
      end
    end
  end

  // END is written without payload, with flags[0] marking a list error
  logic write_end;
  list_entry_t end_entry;

  assign emit_end = state == LIST_EMPTY && space != '0;
  assign write_end = emit_end || emit_block_end;

  always_comb begin
    end_entry = '0;
    end_entry.kind = KIND_END;
    end_entry.flags[0] = emit_error;
  end

  // request
  logic request_raise;

  assign request_raise = state == LIST_REQUEST && !req_valid && !outstanding && !sum_mid &&
                         !high_carry && space >= SPACE_BITS'(BLOCK_ENTRIES);
  assign req_block = next_block;

  // space not yet reserved in the stream buffer; returns are counted a cycle late, which
  // keeps the entry decode and the buffer's read off the counter (the unused reservation
  // comes from reserve_left, which holds still in the cycle after the block ends)
  logic [SPACE_BITS-1:0] space_taken;
  logic [SPACE_BITS-1:0] space_refund;

  assign space_taken = request_raise ? SPACE_BITS'(BLOCK_ENTRIES) : SPACE_BITS'(emit_end);
  assign space_refund = refund ? SPACE_BITS'(reserve_left) : '0;

  // first block, summed a few bits a cycle so that no step is a long adder: the low bits
  // in every idle cycle, the rest of start_block (which holds still until the next start) in
  // the cycle after, then any carry through the high bits; the request waits for the sum
  logic [MID_LSB:0] low_sum;
  logic [START_BITS-MID_LSB:0] mid_sum;

  assign low_sum = {1'b0, level_base[MID_LSB-1:0]} + {1'b0, start_block[MID_LSB-1:0]};
  assign mid_sum = {1'b0, next_block[START_BITS-1:MID_LSB]}
                   + {1'b0, start_block[START_BITS-1:MID_LSB]}
                   + (START_BITS-MID_LSB+1)'(low_carry);

  // control
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= LIST_IDLE;
      outstanding <= 1'b0;
      req_valid <= 1'b0;
      space <= SPACE_BITS'(SB_DEPTH);
      reserve_left <= '0;
      refund <= 1'b0;
      popped <= 1'b0;
      sum_mid <= 1'b0;
      high_carry <= 1'b0;
      upper_carry <= 1'b0;
      landing_write <= '0;
      landing_read <= '0;
      landing_count <= '0;
      half <= 1'b0;
      write_valid <= 1'b0;
      list_error <= 1'b0;
    end else begin
      space <= space - space_taken + space_refund + SPACE_BITS'(popped);
      refund <= block_end;
      popped <= entry_popped;
      sum_mid <= state == LIST_IDLE;
      high_carry <= sum_mid && state != LIST_IDLE && mid_sum[START_BITS-MID_LSB];
      upper_carry <= high_carry && (&next_block[UPPER_LSB-1:START_BITS]);
      write_valid <= emit_block || emit_end;
      list_error <= emit_error;

      if (beat_valid && beat_last) begin
        outstanding <= 1'b0;
      end

      if (request_raise) begin
        req_valid <= 1'b1;
      end

      if (block_end) begin
        landing_write <= '0;
        landing_read <= '0;
        landing_count <= '0;
        half <= 1'b0;
      end else begin
        if (landing_accept) begin
          landing_write <= landing_write + 2'd1;
        end
        if (entry_present) begin
          half <= !half;
          if (half) begin
            landing_read <= landing_read + 2'd1;
          end
        end
        landing_count <= landing_count + 3'(landing_accept) - 3'(entry_present && half);
      end

      if (emit_block) begin
        reserve_left <= reserve_left - 6'd1;
      end

      case (state)
        LIST_IDLE: begin
          if (start) begin
            state <= start_empty ? LIST_EMPTY : LIST_REQUEST;
          end
        end
        LIST_REQUEST: begin
          if (req_valid && req_grant) begin
            req_valid <= 1'b0;
            outstanding <= 1'b1;
            reserve_left <= 6'(BLOCK_ENTRIES);
            state <= LIST_BLOCK;
          end
        end
        LIST_BLOCK: begin
          state <= block_next_state;
        end
        LIST_EMPTY: begin
          if (emit_end) begin
            state <= LIST_IDLE;
          end
        end
        default: state <= LIST_IDLE;
      endcase
    end
  end

  assign idle = state == LIST_IDLE && !outstanding && !start;

  // next_block takes every entry of a block, so it holds the address of the LINK that ends
  // it, without the entry decode in its enable
  always_ff @(posedge clk) begin
    if (state == LIST_IDLE) begin
      next_block <= {level_base[31:MID_LSB], low_sum[MID_LSB-1:0]};
      low_carry <= low_sum[MID_LSB];
    end else if (sum_mid) begin
      next_block[START_BITS-1:MID_LSB] <= mid_sum[START_BITS-MID_LSB-1:0];
    end else if (high_carry) begin
      next_block[UPPER_LSB-1:START_BITS] <= next_block[UPPER_LSB-1:START_BITS] + 1'b1;
    end else if (upper_carry) begin
      next_block[31:UPPER_LSB] <= next_block[31:UPPER_LSB] + 1'b1;
    end else if (entry_present) begin
      next_block <= entry[31:0];
    end

    if (emit_block || emit_end) begin
      write_entry <= write_end ? end_entry : entry;
    end
  end

`ifndef SYNTHESIS
  // the first request of a list carries the whole sum
  logic first_request;

  always_ff @(posedge clk) begin
    if (rst) begin
      first_request <= 1'b0;
    end else if (state == LIST_IDLE && start) begin
      first_request <= 1'b1;
    end else if (req_valid && req_grant) begin
      first_request <= 1'b0;
    end
  end

  first_block_sum: assert property (@(posedge clk) disable iff (rst)
    req_valid && req_grant && first_request |-> req_block == level_base + 32'(start_block));
  landing_overflow: assert property (@(posedge clk) disable iff (rst)
    !(landing_accept && landing_count == 3'(LANDING_BEATS) && !(entry_present && half)));
  space_overflow: assert property (@(posedge clk) disable iff (rst)
    space <= SPACE_BITS'(SB_DEPTH));
  start_when_idle: assert property (@(posedge clk) disable iff (rst)
    start |-> state == LIST_IDLE && !outstanding);
  beat_expected: assert property (@(posedge clk) disable iff (rst)
    beat_valid |-> outstanding);
  reserve_kept: assert property (@(posedge clk) disable iff (rst)
    emit_block |-> reserve_left != '0);
`endif

endmodule
