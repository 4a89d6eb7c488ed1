module blm_merge_node
  import blm_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic left_valid,
  input  head_t left,
  output logic left_pop,
  input  logic right_valid,
  input  head_t right,
  output logic right_pop,
  output logic out_valid,
  output head_t out,
  input  logic out_pop
);

  logic [1:0] count;
  head_t slot [2];

  // compare, ties and END to the left
  logic both_end;
  logic take_left;
  logic move;
  head_t moved;

  assign both_end = left.is_end && right.is_end;
  assign take_left = left.is_end ? right.is_end : (right.is_end || left.seq <= right.seq);
  assign move = left_valid && right_valid && count != 2'd2;
  assign left_pop = move && take_left;
  assign right_pop = move && (!take_left || both_end);

  always_comb begin
    moved = take_left ? left : right;
    if (both_end) begin
      moved.list_error = left.list_error || right.list_error;
    end
  end

  // two-entry output buffer
  logic [1:0] fill_slot;

  assign fill_slot = count - 2'(out_pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
    end else begin
      count <= count + 2'(move) - 2'(out_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (move && fill_slot == 2'd0) begin
      slot[0] <= moved;
    end else if (out_pop) begin
      slot[0] <= slot[1];
    end
    if (move && fill_slot == 2'd1) begin
      slot[1] <= moved;
    end
  end

  assign out_valid = count != 2'd0;
  assign out = slot[0];

`ifndef SYNTHESIS
  pop_when_valid: assert property (@(posedge clk) disable iff (rst)
    out_pop |-> out_valid);
  count_in_range: assert property (@(posedge clk) disable iff (rst)
    count <= 2'd2);
`endif

endmodule
