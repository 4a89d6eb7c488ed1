module blm_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst,
  output logic clear
);

  logic stage1_n;
  logic stage2_n;

  // asynchronous assertion, two-stage release
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1_n <= 1'b0;
      stage2_n <= 1'b0;
    end else begin
      stage1_n <= 1'b1;
      stage2_n <= stage1_n;
    end
  end

  // the port drives the reset directly in test mode
  assign rst = test_mode ? !rst_n_in : !stage2_n;

  // asynchronous clear, without the test-mode bypass, so that no path runs from the port to
  // the registers that it clears
  assign clear = !stage2_n;

endmodule
