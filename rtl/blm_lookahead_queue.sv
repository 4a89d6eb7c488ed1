module blm_lookahead_queue
  import blm_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic in_valid,
  input  queued_t in_entry,
  output logic in_ready,
  output logic out_valid,
  output queued_t out_entry,
  input  logic out_ready
);

  localparam int COUNT_BITS = $clog2(QUEUE_DEPTH + 1);

  // entry 0 is the head, so out_entry comes straight from a register and the late pop
  // only selects between two values prepared from registers
  queued_t [QUEUE_DEPTH-1:0] entry;
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] count_next;
  logic push;
  logic pop;

  assign push = in_valid && in_ready;
  assign pop = out_valid && out_ready;
  assign count_next = count + COUNT_BITS'(push) - COUNT_BITS'(pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      in_ready <= 1'b1;
      out_valid <= 1'b0;
    end else begin
      count <= count_next;
      in_ready <= count_next != COUNT_BITS'(QUEUE_DEPTH);
      out_valid <= count_next != '0;
    end
  end

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    queued_t shifted;
    logic write_here;

    if (i == QUEUE_DEPTH - 1) begin : g_last
      assign shifted = in_entry;
    end else begin : g_inner
      assign shifted = push && count == COUNT_BITS'(i + 1) ? in_entry : entry[i+1];
    end
    assign write_here = push && count == COUNT_BITS'(i);

    always_ff @(posedge clk) begin
      if (pop) begin
        entry[i] <= shifted;
      end else if (write_here) begin
        entry[i] <= in_entry;
      end
    end
  end

  assign out_entry = entry[0];

  // checks
  no_overflow: assert property (@(posedge clk) disable iff (rst)
    count <= COUNT_BITS'(QUEUE_DEPTH));
  flags_follow_count: assert property (@(posedge clk) disable iff (rst)
    out_valid == (count != '0) && in_ready == (count != COUNT_BITS'(QUEUE_DEPTH)));

endmodule
