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

  localparam int HOLD_CYCLES = 16;

  logic busy;
  logic [4:0] hold_count;

  assign busy = (tiles_admitted != 4'd0) || skid_busy || bursts_outstanding || copy_pending;

  // hold count starts full, so the gates stay open for a while after reset
  always_ff @(posedge clk) begin
    if (rst) begin
      hold_count <= 5'(HOLD_CYCLES);
    end else if (busy) begin
      hold_count <= 5'(HOLD_CYCLES);
    end else if (hold_count != 5'd0) begin
      hold_count <= hold_count - 5'd1;
    end
  end

  assign gate_open_next = rst || busy || (hold_count != 5'd0);
  assign gates_open = &gate_enabled;

endmodule
