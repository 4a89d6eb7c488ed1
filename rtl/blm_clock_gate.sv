module blm_clock_gate (
  input  logic clk,
  input  logic rst,
  input  logic enable_next,
  input  logic test_enable,
  output logic enabled,
  output logic clk_gated
);

  // reset opens the gate, so gated registers see edges during reset
  always_ff @(posedge clk) begin
    if (rst) begin
      enabled <= 1'b1;
    end else begin
      enabled <= enable_next;
    end
  end

  ICGx2_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enabled),
    .SE   (test_enable),
    .GCLK (clk_gated)
  );

endmodule
