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
endmodule
