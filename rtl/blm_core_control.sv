module blm_core_control
  import blm_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic ring_in_reset,
  input  config_t config_holding,
  input  logic config_req,
  output logic config_ack,
  output status_t status_holding,
  output logic status_req,
  input  logic status_ack,
  input  logic [3:0] tiles_admitted,
  input  logic skid_busy,
  input  logic bursts_outstanding,
  input  logic gates_open,
  output config_t config_core,
  output logic config_valid,
  output logic copy_pending,
  output logic flush,
  input  logic [COUNTERS-1:0] count_event,
  input  logic [LEVELS-1:0] list_error_event
);
endmodule
