module blm_bank_crossbar
  import blm_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic prim_valid,
  input  queued_t prim,
  output logic prim_ready,
  input  logic [VCACHE_TAGS-1:0] slot_ready,
  input  logic [VCACHE_TAGS-1:0] slot_error,
  output logic unpin,
  output logic [SLOT_BITS-1:0] unpin_slot,
  input  logic fill_beat_valid,
  input  logic [BEAT_BITS-1:0] fill_beat_data,
  input  logic [SLOT_BITS-1:0] fill_beat_slot,
  input  logic [5:0] fill_beat_index,
  input  logic fill_beat_last,
  input  logic fill_beat_error,
  output logic fill_done,
  output logic [SLOT_BITS-1:0] fill_done_slot,
  output logic fill_done_error,
  output logic out_valid,
  output primitive_t out_primitive,
  input  logic credit_return,
  output logic conflict_event,
  output logic fill_error_event
);

  localparam int POSITIONS = 3;
  localparam int BANK_BITS = $clog2(BANKS);
  localparam int CREDIT_BITS = 3;
  localparam logic [CREDIT_BITS-1:0] CREDITS = CREDIT_BITS'(OUTPUT_FIFO_DEPTH);

  typedef struct packed {
    logic seq_error;
    logic list_error;
    logic fill_error;
    logic end_of_tile;
    logic [3:0] flags;
    logic [LEVEL_BITS-1:0] level;
    logic [SEQ_BITS-1:0] seq;
  } meta_t;

  // fill register
  logic fill_valid;
  logic [BEAT_BITS-1:0] fill_data;
  logic [BANK_BITS-1:0] fill_bank;
  logic [BANK_ADDR_BITS-1:0] fill_address;
  logic [SLOT_BITS-1:0] fill_slot;
  logic fill_last;
  logic fill_error;
  logic fill_error_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_valid <= 1'b0;
    end else begin
      fill_valid <= fill_beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_beat_valid) begin
      fill_data <= fill_beat_data;
      fill_bank <= fill_beat_index[BANK_BITS-1:0];
      fill_address <= BANK_ADDR_BITS'({fill_beat_slot, fill_beat_index[5:BANK_BITS]});
      fill_slot <= fill_beat_slot;
      fill_last <= fill_beat_last;
      fill_error <= fill_beat_error;
    end
  end

  // fill completion
  always_ff @(posedge clk) begin
    if (rst) begin
      fill_error_seen <= 1'b0;
      fill_done <= 1'b0;
      fill_error_event <= 1'b0;
    end else begin
      if (fill_valid) begin
        fill_error_seen <= !fill_last && (fill_error_seen || fill_error);
      end
      fill_done <= fill_valid && fill_last;
      fill_error_event <= fill_valid && fill_last && (fill_error_seen || fill_error);
    end
  end

  always_ff @(posedge clk) begin
    if (fill_valid && fill_last) begin
      fill_done_slot <= fill_slot;
      fill_done_error <= fill_error_seen || fill_error;
    end
  end

  // issue
  logic [CREDIT_BITS-1:0] credits;
  logic credit_free;
  logic started;
  logic [POSITIONS-1:0] done;
  logic go;
  logic pop;

  logic [POSITIONS-1:0][VERTEX_BITS-1:0] vertex;
  logic [POSITIONS-1:0][BANK_BITS-1:0] bank;
  logic [POSITIONS-1:0][BANK_ADDR_BITS-1:0] address;
  logic [POSITIONS-1:0] pending;
  logic [POSITIONS-1:0] fill_blocked;
  logic [POSITIONS-1:0] leader;
  logic [POSITIONS-1:0] read;
  logic [POSITIONS-1:0] conflicted;

  assign vertex[0] = prim.head.vertex0;
  assign vertex[1] = prim.head.vertex1;
  assign vertex[2] = prim.head.vertex2;

  always_comb begin
    for (int k = 0; k < POSITIONS; k++) begin
      bank[k] = vertex[k][BANK_BITS-1:0];
      address[k] = BANK_ADDR_BITS'({prim.slot, vertex[k][VERTEX_BITS-1:BANK_BITS]});
      pending[k] = !done[k];
      fill_blocked[k] = fill_valid && fill_bank == bank[k];
    end
  end

  // the lowest pending position of a bank sets its address, and a position is read with
  // it when its vertex is the same, so equal indices cost one read
  always_comb begin
    logic same_01;
    logic same_02;
    logic same_12;

    same_01 = pending[0] && bank[0] == bank[1];
    same_02 = pending[0] && bank[0] == bank[2];
    same_12 = pending[1] && bank[1] == bank[2];
    leader[0] = 1'b1;
    leader[1] = !same_01 || vertex[0] == vertex[1];
    leader[2] = same_02 ? vertex[0] == vertex[2] : !same_12 || vertex[1] == vertex[2];
  end

  assign credit_free = credits != '0 || credit_return;
  assign go = prim_valid
              && (started || ((prim.head.is_end || slot_ready[prim.slot]) && credit_free));

  always_comb begin
    for (int k = 0; k < POSITIONS; k++) begin
      read[k] = go && !prim.head.is_end && pending[k] && !fill_blocked[k] && leader[k];
      conflicted[k] = go && !prim.head.is_end && pending[k] && !fill_blocked[k] && !leader[k];
    end
  end

  assign pop = go && (prim.head.is_end || (done | read) == '1);
  assign prim_ready = pop;

  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= CREDITS;
      started <= 1'b0;
      done <= '0;
    end else begin
      credits <= credits - CREDIT_BITS'(go && !started) + CREDIT_BITS'(credit_return);
      if (pop) begin
        started <= 1'b0;
        done <= '0;
      end else if (go) begin
        started <= 1'b1;
        done <= done | read;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      unpin <= 1'b0;
      conflict_event <= 1'b0;
    end else begin
      unpin <= pop && !prim.head.is_end;
      conflict_event <= |conflicted;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      unpin_slot <= prim.slot;
    end
  end

  // banks
  logic [BANKS-1:0] bank_write;
  logic [BANKS-1:0] bank_read;
  logic [BANKS-1:0][BANK_ADDR_BITS-1:0] bank_address;
  logic [BANKS-1:0][BEAT_BITS-1:0] bank_data;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_write[b] = fill_valid && fill_bank == BANK_BITS'(b);
      bank_read[b] = 1'b0;
      for (int k = 0; k < POSITIONS; k++) begin
        bank_read[b] = bank_read[b] || (read[k] && bank[k] == BANK_BITS'(b));
      end
      if (bank_write[b]) begin
        bank_address[b] = fill_address;
      end else if (pending[0] && bank[0] == BANK_BITS'(b)) begin
        bank_address[b] = address[0];
      end else if (pending[1] && bank[1] == BANK_BITS'(b)) begin
        bank_address[b] = address[1];
      end else begin
        bank_address[b] = address[2];
      end
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    blm_sram_bank u_bank (
      .clk          (clk),
      .enable       (bank_write[b] || bank_read[b]),
      .write_enable (bank_write[b]),
      .address      (bank_address[b]),
      .write_data   (fill_data),
      .read_data    (bank_data[b])
    );
  end

  // read stage
  logic [POSITIONS-1:0] capture;
  logic [POSITIONS-1:0][BANK_BITS-1:0] capture_bank;
  logic capture_clear;
  logic complete;
  meta_t complete_meta;
  meta_t prim_meta;

  always_comb begin
    prim_meta = '0;
    if (prim.head.is_end) begin
      prim_meta.end_of_tile = 1'b1;
      prim_meta.list_error = prim.head.list_error;
    end else begin
      prim_meta.seq = prim.head.seq;
      prim_meta.level = prim.head.level;
      prim_meta.flags = prim.head.flags;
      prim_meta.seq_error = prim.seq_error;
      prim_meta.fill_error = slot_error[prim.slot];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      capture <= '0;
      capture_clear <= 1'b0;
      complete <= 1'b0;
    end else begin
      capture <= read;
      capture_clear <= pop && prim.head.is_end;
      complete <= pop;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < POSITIONS; k++) begin
      if (read[k]) begin
        capture_bank[k] <= bank[k];
      end
    end
    if (pop) begin
      complete_meta <= prim_meta;
    end
  end

  // crossbar register; bank data is valid only in the cycle after the read, so it is
  // captured there and never waits
  logic [POSITIONS-1:0][POSITION_BITS-1:0] position;
  meta_t meta;

  always_ff @(posedge clk) begin
    for (int k = 0; k < POSITIONS; k++) begin
      if (capture_clear) begin
        position[k] <= '0;
      end else if (capture[k]) begin
        position[k] <= bank_data[capture_bank[k]];
      end
    end
    if (complete) begin
      meta <= complete_meta;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= complete;
    end
  end

  always_comb begin
    out_primitive = '0;
    out_primitive.position0 = position[0];
    out_primitive.position1 = position[1];
    out_primitive.position2 = position[2];
    out_primitive.seq = meta.seq;
    out_primitive.level = meta.level;
    out_primitive.flags = meta.flags;
    out_primitive.end_of_tile = meta.end_of_tile;
    out_primitive.fill_error = meta.fill_error;
    out_primitive.list_error = meta.list_error;
    out_primitive.seq_error = meta.seq_error;
  end

  // checks
  credits_in_range: assert property (@(posedge clk) disable iff (rst)
    credits <= CREDITS && !(credits == CREDITS && credit_return));
  credit_before_issue: assert property (@(posedge clk) disable iff (rst)
    go && !started |-> credit_free);
  one_address_per_bank: assert property (@(posedge clk) disable iff (rst)
    read[0] && read[1] && bank[0] == bank[1] |-> vertex[0] == vertex[1]);

endmodule
