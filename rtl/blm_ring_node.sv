module blm_ring_node
  import blm_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic core_in_reset,
  input  logic ring_in_valid,
  input  logic [47:0] ring_in_data,
  output logic ring_out_valid,
  output logic [47:0] ring_out_data,
  input  logic [3:0] ring_node_id,
  output config_t config_holding,
  output logic config_req,
  input  logic config_ack,
  input  status_t status_holding,
  input  logic status_req,
  output logic status_ack
);
endmodule
