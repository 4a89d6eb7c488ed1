module blm_primitive_assembly
  import blm_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic in_valid,
  input  primitive_t in_primitive,
  output logic credit_return,
  input  logic tile_valid,
  input  logic [2*TILE_BITS-1:0] tile_position,
  output logic tile_pop,
  output logic tri_valid,
  input  logic tri_ready,
  output logic [TRI_BITS-1:0] tri_data,
  output logic primitive_event,
  output logic tile_event
);
endmodule
