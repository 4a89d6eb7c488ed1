module blm_vcache_tags
  import blm_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic flush,
  input  logic in_valid,
  input  head_t in_head,
  output logic in_pop,
  output logic queue_valid,
  output queued_t queue_entry,
  input  logic queue_ready,
  output logic fill_req_valid,
  output logic [HANDLE_BITS-1:0] fill_req_handle,
  output logic [SLOT_BITS-1:0] fill_req_slot,
  input  logic fill_req_grant,
  input  logic fill_done,
  input  logic [SLOT_BITS-1:0] fill_done_slot,
  input  logic fill_done_error,
  input  logic unpin,
  input  logic [SLOT_BITS-1:0] unpin_slot,
  output logic [VCACHE_TAGS-1:0] slot_ready,
  output logic [VCACHE_TAGS-1:0] slot_error,
  output logic hit_event,
  output logic miss_event,
  output logic seq_error_event
);

  // pins are held by the lookup register, the queue entries and the unpin register, at
  // most 18 in all, so five bits cannot overflow
  localparam int PIN_BITS = 5;

  typedef enum logic [1:0] {
    EMPTY   = 2'd0,
    FILLING = 2'd1,
    READY   = 2'd2
  } tag_state_t;

  tag_state_t [VCACHE_TAGS-1:0] state;
  logic [VCACHE_TAGS-1:0] error;
  logic [VCACHE_TAGS-1:0][PIN_BITS-1:0] pin;
  logic [VCACHE_TAGS-1:0][HANDLE_BITS-1:0] handle;
  logic [VCACHE_TAGS-1:0] first;

  // hit
  logic [VCACHE_TAGS-1:0] hit;
  logic any_hit;
  logic [SLOT_BITS-1:0] hit_slot;

  always_comb begin
    for (int i = 0; i < VCACHE_TAGS; i++) begin
      hit[i] = state[i] != EMPTY && !error[i] && handle[i] == in_head.handle;
    end
    any_hit = |hit;
  end

  blm_onehot_encode #(.WIDTH(VCACHE_TAGS)) u_hit_encode (
    .onehot (hit),
    .index  (hit_slot)
  );

  // victim, round robin from the entries marked in first
  logic [VCACHE_TAGS-1:0] candidate;
  logic [VCACHE_TAGS-1:0] victim;
  logic [VCACHE_TAGS-1:0] after_victim;
  logic victim_found;
  logic [SLOT_BITS-1:0] victim_slot;

  always_comb begin
    for (int i = 0; i < VCACHE_TAGS; i++) begin
      candidate[i] = pin[i] == '0 && state[i] != FILLING;
    end
    victim_found = |candidate;
  end

  blm_round_robin #(.WIDTH(VCACHE_TAGS)) u_victim (
    .request (candidate),
    .first   (first),
    .grant   (victim),
    .above   (after_victim)
  );

  blm_onehot_encode #(.WIDTH(VCACHE_TAGS)) u_victim_encode (
    .onehot (victim),
    .index  (victim_slot)
  );

  // lookup; a hit never waits, so the tag enables skip the late take
  logic out_free;
  logic can_hit;
  logic can_miss;
  logic take;
  logic lookup;
  logic miss;
  logic [SLOT_BITS-1:0] slot;

  assign out_free = !queue_valid || queue_ready;
  assign can_hit = in_valid && !in_head.is_end && !flush && out_free;
  assign can_miss = can_hit && !fill_req_valid;
  assign take = in_valid && !flush && out_free
                && (in_head.is_end || any_hit || (victim_found && !fill_req_valid));
  assign in_pop = take;
  assign lookup = take && !in_head.is_end;
  assign miss = can_miss && victim_found && !any_hit;
  assign slot = any_hit ? hit_slot : victim_slot;

  // sequence check
  logic [SEQ_BITS-1:0] previous_seq;
  logic previous_valid;
  logic seq_error;

  assign seq_error = previous_valid && in_head.seq <= previous_seq;

  always_ff @(posedge clk) begin
    if (rst) begin
      previous_valid <= 1'b0;
    end else if (take) begin
      previous_valid <= !in_head.is_end;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup) begin
      previous_seq <= in_head.seq;
    end
  end

  // tag update
  logic [VCACHE_TAGS-1:0] increment;
  logic [VCACHE_TAGS-1:0] decrement;
  logic [VCACHE_TAGS-1:0] allocate;
  logic [VCACHE_TAGS-1:0] filled;

  always_comb begin
    for (int i = 0; i < VCACHE_TAGS; i++) begin
      increment[i] = can_hit && hit[i];
      allocate[i] = can_miss && victim[i] && !any_hit;
      decrement[i] = unpin && unpin_slot == SLOT_BITS'(i);
      filled[i] = fill_done && fill_done_slot == SLOT_BITS'(i);
    end
  end

  for (genvar i = 0; i < VCACHE_TAGS; i++) begin : g_tag
    logic [PIN_BITS-1:0] pin_up;
    logic [PIN_BITS-1:0] pin_down;

    assign pin_up = pin[i] + 1'b1;
    assign pin_down = pin[i] - 1'b1;

    always_ff @(posedge clk) begin
      if (rst) begin
        state[i] <= EMPTY;
        error[i] <= 1'b0;
        pin[i] <= '0;
      end else if (flush) begin
        state[i] <= EMPTY;
        error[i] <= 1'b0;
      end else if (allocate[i]) begin
        state[i] <= FILLING;
        error[i] <= 1'b0;
        pin[i] <= PIN_BITS'(1);
      end else begin
        if (filled[i]) begin
          state[i] <= READY;
          error[i] <= fill_done_error;
        end else if (decrement[i] && error[i] && pin[i] == PIN_BITS'(1)) begin
          state[i] <= EMPTY;
          error[i] <= 1'b0;
        end
        if (increment[i] && !decrement[i]) begin
          pin[i] <= pin_up;
        end else if (decrement[i] && !increment[i]) begin
          pin[i] <= pin_down;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (allocate[i]) begin
        handle[i] <= in_head.handle;
      end
    end

    assign slot_ready[i] = state[i] == READY;
    assign slot_error[i] = error[i];
  end

  // past the last entry the mask is empty, and the search wraps to entry 0
  always_ff @(posedge clk) begin
    if (rst) begin
      first <= '1;
    end else if (miss) begin
      first <= after_victim;
    end
  end

  // fill request register
  always_ff @(posedge clk) begin
    if (rst) begin
      fill_req_valid <= 1'b0;
    end else if (miss) begin
      fill_req_valid <= 1'b1;
    end else if (fill_req_grant) begin
      fill_req_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (miss) begin
      fill_req_handle <= in_head.handle;
      fill_req_slot <= victim_slot;
    end
  end

  // lookup register towards the queue
  always_ff @(posedge clk) begin
    if (rst) begin
      queue_valid <= 1'b0;
    end else if (out_free) begin
      queue_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      queue_entry.head <= in_head;
      queue_entry.seq_error <= lookup && seq_error;
      queue_entry.slot <= in_head.is_end ? '0 : slot;
    end
  end

  // events
  always_ff @(posedge clk) begin
    if (rst) begin
      hit_event <= 1'b0;
      miss_event <= 1'b0;
      seq_error_event <= 1'b0;
    end else begin
      hit_event <= lookup && any_hit;
      miss_event <= miss;
      seq_error_event <= lookup && seq_error;
    end
  end

  // checks
  logic [VCACHE_TAGS-1:0] pin_underflow;
  logic [VCACHE_TAGS-1:0] pin_overflow;
  logic [VCACHE_TAGS-1:0] fill_not_filling;

  always_comb begin
    for (int i = 0; i < VCACHE_TAGS; i++) begin
      pin_underflow[i] = decrement[i] && !increment[i] && pin[i] == '0;
      pin_overflow[i] = increment[i] && !decrement[i] && pin[i] == '1;
      fill_not_filling[i] = filled[i] && state[i] != FILLING;
    end
  end

  victim_unpinned: assert property (@(posedge clk) disable iff (rst)
    miss |-> pin[victim_slot] == '0 && state[victim_slot] != FILLING);
  single_hit: assert property (@(posedge clk) disable iff (rst) $onehot0(hit));
  pin_in_range: assert property (@(posedge clk) disable iff (rst)
    pin_underflow == '0 && pin_overflow == '0);
  fill_of_filling_entry: assert property (@(posedge clk) disable iff (rst)
    fill_not_filling == '0);
  flush_when_idle: assert property (@(posedge clk) disable iff (rst)
    flush |-> candidate == '1);

endmodule
