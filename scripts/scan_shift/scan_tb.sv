`timescale 1ns / 1ps

module scan_tb #(
  parameter int CHAINS = 32
);

  // one 100 MHz shift clock on both clock ports
  logic clock = 1'b0;
  int cycles = 1000;

  always #5.0 clock = ~clock;

  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  blm dut (
    .clk_core       (clock),
    .clk_ring       (clock),
    .rst_core_n     (1'b1),
    .rst_ring_n     (1'b1),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .job_valid      (1'b0),
    .job_ready      (),
    .job_data       ('0),
    .axi_araddr     (),
    .axi_arlen      (),
    .axi_arsize     (),
    .axi_arburst    (),
    .axi_arid       (),
    .axi_arcache    (),
    .axi_arprot     (),
    .axi_arvalid    (),
    .axi_arready    (1'b0),
    .axi_rdata      ('0),
    .axi_rresp      ('0),
    .axi_rlast      (1'b0),
    .axi_rid        ('0),
    .axi_rvalid     (1'b0),
    .axi_rready     (),
    .tri_valid      (),
    .tri_ready      (1'b0),
    .tri_data       (),
    .ring_in_valid  (1'b0),
    .ring_in_data   ('0),
    .ring_out_valid (),
    .ring_out_data  (),
    .ring_node_id   ('0)
  );

  // a xorshift stream for each chain, seeded by its index
  logic [31:0] state [CHAINS];
  string sent [CHAINS];
  string seen [CHAINS];

  function automatic logic [31:0] next_state(input logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  // scan_in changes at the falling edge, scan_out is sampled just before the rising edge
  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9e37_79b9 ^ (chain * 32'h0101_0101 + 1);
      sent[chain] = "";
      seen[chain] = "";
    end
    @(negedge clock);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = next_state(state[chain]);
        scan_in[chain] = state[chain][0];
      end
      #4.0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain] = {sent[chain], scan_in[chain] ? "1" : "0"};
        seen[chain] = {seen[chain], scan_out[chain] === 1'b1 ? "1" : scan_out[chain] === 1'b0 ? "0" : "x"};
      end
      @(negedge clock);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN_IN %0d %s", chain, sent[chain]);
      $display("SCAN_OUT %0d %s", chain, seen[chain]);
    end
    $display("SCAN_DONE %0d cycles", cycles);
    $finish;
  end

endmodule
