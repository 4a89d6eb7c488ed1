module blm_stream_buffer
  import blm_pkg::*;
#(
  parameter int LEVEL = 0
) (
  input  logic clk,
  input  logic rst,
  input  logic write_valid,
  input  list_entry_t write_entry,
  output logic entry_popped,
  output logic head_valid,
  output head_t head,
  input  logic head_pop
);

  localparam int HEAD_DEPTH = 3;

  logic [SB_ADDR_BITS:0] write_pointer;
  logic [SB_ADDR_BITS:0] read_pointer;
  logic read_enable;
  logic read_pending;
  logic [1:0] head_count;
  list_entry_t read_entry;

  blm_sram_list u_sram (
    .clk           (clk),
    .write_enable  (write_valid),
    .write_address (write_pointer[SB_ADDR_BITS-1:0]),
    .write_data    (write_entry),
    .read_enable   (read_enable),
    .read_address  (read_pointer[SB_ADDR_BITS-1:0]),
    .read_data     (read_entry)
  );

  // read ahead while the head buffer has a slot for the data
  assign read_enable = write_pointer != read_pointer &&
                       2'(head_count + 2'(read_pending)) < 2'(HEAD_DEPTH);
  assign entry_popped = read_enable;

  // head without its level, which is constant
  typedef struct packed {
    logic is_end;
    logic list_error;
    logic [SEQ_BITS-1:0] seq;
    logic [HANDLE_BITS-1:0] handle;
    logic [VERTEX_BITS-1:0] vertex2;
    logic [VERTEX_BITS-1:0] vertex1;
    logic [VERTEX_BITS-1:0] vertex0;
    logic [3:0] flags;
  } held_t;

  // delta decode
  logic [SEQ_BITS-1:0] running_seq;
  held_t decoded;

  always_comb begin
    decoded.is_end = read_entry.kind == KIND_END;
    decoded.list_error = read_entry.flags[0];
    decoded.seq = running_seq + read_entry.seq_delta;
    decoded.handle = read_entry.handle;
    decoded.vertex2 = read_entry.vertex2;
    decoded.vertex1 = read_entry.vertex1;
    decoded.vertex0 = read_entry.vertex0;
    decoded.flags = read_entry.flags;
    if (decoded.is_end) begin
      decoded.seq = '0;
      decoded.flags = '0;
    end else begin
      decoded.list_error = 1'b0;
    end
  end

  // control
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      read_pending <= 1'b0;
      head_count <= '0;
      running_seq <= '0;
    end else begin
      if (write_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (read_enable) begin
        read_pointer <= read_pointer + 1'b1;
      end
      read_pending <= read_enable;
      if (read_pending) begin
        running_seq <= decoded.seq;
      end
      head_count <= head_count + 2'(read_pending) - 2'(head_pop);
    end
  end

  // head buffer, shifted on pop
  held_t head_slot [HEAD_DEPTH];
  logic [1:0] fill_slot;

  assign fill_slot = head_count - 2'(head_pop);

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < HEAD_DEPTH; slot++) begin
      if (read_pending && fill_slot == 2'(slot)) begin
        head_slot[slot] <= decoded;
      end else if (head_pop && slot < HEAD_DEPTH - 1) begin
        head_slot[slot] <= head_slot[slot+1];
      end
    end
  end

  assign head_valid = head_count != 2'd0;
  always_comb begin
    head.is_end = head_slot[0].is_end;
    head.list_error = head_slot[0].list_error;
    head.level = LEVEL_BITS'(LEVEL);
    head.seq = head_slot[0].seq;
    head.handle = head_slot[0].handle;
    head.vertex2 = head_slot[0].vertex2;
    head.vertex1 = head_slot[0].vertex1;
    head.vertex0 = head_slot[0].vertex0;
    head.flags = head_slot[0].flags;
  end

`ifndef SYNTHESIS
  no_read_of_written_word: assert property (@(posedge clk) disable iff (rst)
    !(write_valid && read_enable &&
      write_pointer[SB_ADDR_BITS-1:0] == read_pointer[SB_ADDR_BITS-1:0]));
  no_write_when_full: assert property (@(posedge clk) disable iff (rst)
    write_valid |-> !(write_pointer[SB_ADDR_BITS] != read_pointer[SB_ADDR_BITS] &&
                      write_pointer[SB_ADDR_BITS-1:0] == read_pointer[SB_ADDR_BITS-1:0]));
  pop_when_valid: assert property (@(posedge clk) disable iff (rst)
    head_pop |-> head_valid);
  head_no_overflow: assert property (@(posedge clk) disable iff (rst)
    32'(head_count) + 32'(read_pending) <= HEAD_DEPTH);
`endif

endmodule
