module blm_clock_control
  import blm_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic [3:0] tiles_admitted,
  input  logic skid_busy,
  input  logic bursts_outstanding,
  input  logic copy_pending,
  input  logic [GATES-1:0] gate_enabled,
  output logic gate_open_next,
  output logic gates_open
);
endmodule
