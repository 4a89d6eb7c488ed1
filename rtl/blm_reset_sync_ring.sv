module blm_reset_sync_ring (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst
);

  logic stage1_n;
  logic stage2_n;

  // Assertion is synchronized as well as release. The ring slot register selects between the
  // incoming slot and a response under this reset, and must never see it change mid-cycle.
  always_ff @(posedge clk) begin
    stage1_n <= rst_n_in;
    stage2_n <= stage1_n;
  end

  assign rst = test_mode ? !rst_n_in : !stage2_n;

endmodule
