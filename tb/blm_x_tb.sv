`timescale 1ns / 1ps

module blm_x_tb;
  import blm_pkg::*;

  localparam logic [3:0] NODE_ID = 4'd3;

  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_ring_n = 1'b0;

  initial begin
    #0.3;
    forever begin
      clk_core = 1'b1;
      #0.588;
      clk_core = 1'b0;
      #0.588;
    end
  end

  initial begin
    #3.217;
    forever begin
      clk_ring = 1'b1;
      #5.0;
      clk_ring = 1'b0;
      #5.0;
    end
  end

  logic job_ready;
  logic axi_arvalid;
  logic axi_rready;
  logic tri_valid;
  logic ring_out_valid;
  logic [47:0] ring_out_data;
  logic ring_in_valid = 1'b0;
  logic [47:0] ring_in_data = '0;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic [ADDR_BITS-1:0] axi_araddr;
  logic [7:0] axi_arlen;
  logic [2:0] axi_arsize;
  logic [1:0] axi_arburst;
  logic [3:0] axi_arid;
  logic [3:0] axi_arcache;
  logic [2:0] axi_arprot;
  logic [TRI_BITS-1:0] tri_data;

  blm dut (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .rst_core_n     (rst_core_n),
    .rst_ring_n     (rst_ring_n),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out),
    .job_valid      (1'b0),
    .job_ready      (job_ready),
    .job_data       ('0),
    .axi_araddr     (axi_araddr),
    .axi_arlen      (axi_arlen),
    .axi_arsize     (axi_arsize),
    .axi_arburst    (axi_arburst),
    .axi_arid       (axi_arid),
    .axi_arcache    (axi_arcache),
    .axi_arprot     (axi_arprot),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (1'b1),
    .axi_rdata      ('0),
    .axi_rresp      (2'b00),
    .axi_rlast      (1'b0),
    .axi_rid        (4'd0),
    .axi_rvalid     (1'b0),
    .axi_rready     (axi_rready),
    .tri_valid      (tri_valid),
    .tri_ready      (1'b1),
    .tri_data       (tri_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_node_id   (NODE_ID)
  );

  int errors = 0;
  bit checking = 1'b0;

  always @(posedge clk_core) begin
    // no job is given, so no burst and no transfer may start either
    if (checking && ($isunknown({job_ready, axi_arvalid, axi_rready, tri_valid, ring_out_valid})
                     || axi_arvalid || tri_valid)) begin
      if (errors < 5)
        $display("XCHECK FAIL %0.3f ns: job_ready %b axi_arvalid %b axi_rready %b tri_valid %b ring_out_valid %b",
                 $realtime, job_ready, axi_arvalid, axi_rready, tri_valid, ring_out_valid);
      errors++;
    end
  end

  // one read of ID, to see the node answer from its reset state
  task automatic read_id(output logic [47:0] answer);
    @(posedge clk_ring);
    ring_in_valid <= 1'b1;
    ring_in_data <= {RING_READ, 2'b00, NODE_ID, REG_ID, 32'h0};
    @(posedge clk_ring);
    ring_in_valid <= 1'b0;
    ring_in_data <= '0;
    @(posedge clk_ring);
    answer = ring_out_data;
    if (ring_out_valid !== 1'b1 || answer !== {RING_RESPONSE, 2'b00, NODE_ID, REG_ID, BLOCK_ID}) begin
      $display("XCHECK FAIL ID read answered as %b_%h", ring_out_valid, answer);
      errors++;
    end
  endtask

  initial begin
    logic [47:0] answer;

    // both resets from a random or unknown state, with every clock gate as it came up
    repeat (5) @(posedge clk_ring);
    #1.0;
    rst_ring_n = 1'b1;
    rst_core_n = 1'b1;
    repeat (3) @(posedge clk_ring);
    checking = 1'b1;
    read_id(answer);
    repeat (300) @(posedge clk_core);

    // a core reset alone, then a ring reset alone
    #0.4;
    rst_core_n = 1'b0;
    checking = 1'b0;
    repeat (4) @(posedge clk_ring);
    #1.0;
    rst_core_n = 1'b1;
    repeat (4) @(posedge clk_core);
    checking = 1'b1;
    repeat (100) @(posedge clk_core);
    rst_ring_n = 1'b0;
    repeat (4) @(posedge clk_ring);
    #1.0;
    rst_ring_n = 1'b1;
    repeat (3) @(posedge clk_ring);
    read_id(answer);
    repeat (100) @(posedge clk_core);

    if (errors == 0) $display("XCHECK PASS");
    else $error("XCHECK FAIL: %0d cycles with an unknown control output", errors);
    $finish;
  end

endmodule
