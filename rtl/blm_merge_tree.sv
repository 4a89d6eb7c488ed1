module blm_merge_tree
  import blm_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic [LEVELS-1:0] head_valid,
  input  head_t [LEVELS-1:0] head,
  output logic [LEVELS-1:0] head_pop,
  output logic root_valid,
  output head_t root,
  input  logic root_pop
);
endmodule
