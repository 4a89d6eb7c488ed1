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
endmodule
