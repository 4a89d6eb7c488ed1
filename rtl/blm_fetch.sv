module blm_fetch
  import blm_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic clear,
  input  logic [29:0] vertex_base,
  input  logic [LEVELS-1:0] list_req_valid,
  input  logic [LEVELS-1:0][31:0] list_req_block,
  output logic [LEVELS-1:0] list_req_grant,
  input  logic fill_req_valid,
  input  logic [HANDLE_BITS-1:0] fill_req_handle,
  input  logic [SLOT_BITS-1:0] fill_req_slot,
  output logic fill_req_grant,
  output logic [ADDR_BITS-1:0] axi_araddr,
  output logic [7:0] axi_arlen,
  output logic [2:0] axi_arsize,
  output logic [1:0] axi_arburst,
  output logic [3:0] axi_arid,
  output logic [3:0] axi_arcache,
  output logic [2:0] axi_arprot,
  output logic axi_arvalid,
  input  logic axi_arready,
  input  logic [BEAT_BITS-1:0] axi_rdata,
  input  logic [1:0] axi_rresp,
  input  logic axi_rlast,
  input  logic [3:0] axi_rid,
  input  logic axi_rvalid,
  output logic axi_rready,
  output logic [LEVELS-1:0] list_beat_next,
  output logic [LEVELS-1:0] list_beat_valid,
  output logic [BEAT_BITS-1:0] beat_data,
  output logic beat_last,
  output logic beat_error,
  input  logic [LEVELS-1:0] landing_room,
  output logic fill_beat_valid,
  output logic [SLOT_BITS-1:0] fill_beat_slot,
  output logic [5:0] fill_beat_index,
  output logic bursts_outstanding
);

  localparam int FILLS_OUTSTANDING = 2;
  localparam int FILL_MID_LSB = 8;
  localparam int FILL_UPPER_LSB = 23;

  assign axi_arsize = AXI_SIZE_16B;
  assign axi_arburst = AXI_BURST_INCR;
  assign axi_arcache = AXI_CACHE;
  assign axi_arprot = AXI_PROT;

  // burst tracking
  logic [LEVELS-1:0] level_busy;
  logic [LEVELS-1:0] level_busy_next;
  logic [1:0] fill_count;
  logic [1:0] fill_count_next;
  logic [FILLS_OUTSTANDING-1:0][SLOT_BITS-1:0] fill_slot;
  logic fill_write;
  logic fill_read;

  // R register
  logic r_valid;
  logic [BEAT_BITS-1:0] r_data;
  logic [1:0] r_resp;
  logic r_last;
  logic [3:0] r_id;

  // AR register and the skid register behind it
  logic skid_valid;
  logic [ADDR_BITS-1:0] skid_addr;
  logic [7:0] skid_len;
  logic [3:0] skid_id;
  logic ar_free;
  logic ar_take;
  logic [ADDR_BITS-1:0] grant_addr;
  logic [7:0] grant_len;
  logic [3:0] grant_id;

  // arbitration
  logic fill_eligible;
  logic fill_ready;
  logic [LEVELS-1:0] list_eligible;
  logic [LEVELS-1:0] list_above;
  logic [LEVELS-1:0] list_pick;
  logic [LEVEL_BITS-1:0] list_pick_level;
  logic [LEVEL_BITS-1:0] last_level;
  logic [31:0] list_pick_block;

  assign ar_free = !skid_valid;
  assign fill_eligible = fill_req_valid && fill_ready && (fill_count != 2'(FILLS_OUTSTANDING));
  assign list_eligible = list_req_valid & ~level_busy;

  // round robin, starting after the last level served
  always_comb begin
    logic [LEVELS-1:0] above_mask;
    logic [LEVELS-1:0] candidates;
    above_mask = ~((LEVELS'(2) << last_level) - LEVELS'(1));
    list_above = list_eligible & above_mask;
    candidates = (list_above != '0) ? list_above : list_eligible;
    list_pick = candidates & (~candidates + LEVELS'(1));
  end

  always_comb begin
    list_pick_level = '0;
    list_pick_block = '0;
    for (int level = 0; level < LEVELS; level++) begin
      if (list_pick[level]) begin
        list_pick_level |= LEVEL_BITS'(level);
        list_pick_block |= list_req_block[level];
      end
    end
  end

  assign fill_req_grant = ar_free && fill_eligible;
  assign list_req_grant = (ar_free && !fill_eligible) ? list_pick : '0;

  // the fill address is summed a byte a cycle after the request rises, then any carry runs
  // through the high bits, so no long adder sits on the way to the AR register
  logic [29:0] fill_block;
  logic [FILL_MID_LSB:0] fill_low;
  logic [HANDLE_BITS-FILL_MID_LSB:0] fill_mid;
  logic [1:0] fill_step;
  logic fill_carry_mid;
  logic fill_carry_high;
  logic fill_carry_upper;

  assign fill_low = {1'b0, vertex_base[FILL_MID_LSB-1:0]}
                    + {1'b0, fill_req_handle[FILL_MID_LSB-1:0]};
  assign fill_mid = {1'b0, fill_block[HANDLE_BITS-1:FILL_MID_LSB]}
                    + {1'b0, fill_req_handle[HANDLE_BITS-1:FILL_MID_LSB]}
                    + (HANDLE_BITS-FILL_MID_LSB+1)'(fill_carry_mid);
  assign fill_ready = fill_step[1] && !fill_carry_high && !fill_carry_upper;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_step <= 2'd0;
      fill_carry_high <= 1'b0;
      fill_carry_upper <= 1'b0;
    end else begin
      if (!fill_req_valid || fill_req_grant) begin
        fill_step <= 2'd0;
      end else if (fill_step != 2'd3) begin
        fill_step <= fill_step + 2'd1;
      end
      fill_carry_high <= fill_step == 2'd1 && fill_mid[HANDLE_BITS-FILL_MID_LSB];
      fill_carry_upper <= fill_carry_high && (&fill_block[FILL_UPPER_LSB-1:HANDLE_BITS]);
    end
  end

  always_ff @(posedge clk) begin
    if (fill_step == 2'd0) begin
      fill_block <= {vertex_base[29:FILL_MID_LSB], fill_low[FILL_MID_LSB-1:0]};
      fill_carry_mid <= fill_low[FILL_MID_LSB];
    end else if (fill_step == 2'd1) begin
      fill_block[HANDLE_BITS-1:FILL_MID_LSB] <= fill_mid[HANDLE_BITS-FILL_MID_LSB-1:0];
    end else if (fill_carry_high) begin
      fill_block[FILL_UPPER_LSB-1:HANDLE_BITS] <= fill_block[FILL_UPPER_LSB-1:HANDLE_BITS] + 1'b1;
    end else if (fill_carry_upper) begin
      fill_block[29:FILL_UPPER_LSB] <= fill_block[29:FILL_UPPER_LSB] + 1'b1;
    end
  end

  always_comb begin
    if (fill_eligible) begin
      grant_addr = {fill_block, 10'h000};
      grant_len = FILL_BURST_LEN;
      grant_id = ARID_FILL;
    end else begin
      grant_addr = {list_pick_block, 8'h00};
      grant_len = LIST_BURST_LEN;
      grant_id = {1'b0, list_pick_level};
    end
  end

  // requests are granted against the skid register alone, so axi_arready only moves the
  // registers below and stays off the arbiter and the burst tracking
  assign ar_take = !axi_arvalid || axi_arready;

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
      last_level <= LEVEL_BITS'(LEVELS - 1);
    end else begin
      if (ar_take) begin
        skid_valid <= 1'b0;
      end else if (fill_req_grant || (list_req_grant != '0)) begin
        skid_valid <= 1'b1;
      end
      if (list_req_grant != '0) last_level <= list_pick_level;
    end
  end

  // the handshake outputs clear as the reset asserts, so that no transfer completes at the
  // first edge of a reset
  always_ff @(posedge clk or posedge clear) begin
    if (clear) begin
      axi_arvalid <= 1'b0;
    end else if (ar_take) begin
      axi_arvalid <= skid_valid || fill_req_grant || (list_req_grant != '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_addr <= grant_addr;
      skid_len <= grant_len;
      skid_id <= grant_id;
    end
  end

  always_ff @(posedge clk) begin
    if (ar_take) begin
      axi_araddr <= skid_valid ? skid_addr : grant_addr;
      axi_arlen <= skid_valid ? skid_len : grant_len;
      axi_arid <= skid_valid ? skid_id : grant_id;
    end
  end

  // R register at the port
  always_ff @(posedge clk) begin
    if (rst) begin
      r_valid <= 1'b0;
    end else begin
      r_valid <= axi_rvalid && axi_rready;
    end
  end

  always_ff @(posedge clk or posedge clear) begin
    if (clear) begin
      axi_rready <= 1'b0;
    end else begin
      axi_rready <= &landing_room;
    end
  end

  always_ff @(posedge clk) begin
    if (axi_rvalid && axi_rready) begin
      r_data <= axi_rdata;
      r_resp <= axi_rresp;
      r_last <= axi_rlast;
      r_id <= axi_rid;
    end
  end

  // beat routing
  for (genvar level = 0; level < LEVELS; level++) begin : g_route
    assign list_beat_valid[level] = r_valid && (r_id == 4'(level));
  end

  assign fill_beat_valid = r_valid && (r_id == ARID_FILL);

  // the beat that the R register takes at the next edge, for the landing buffers' clock gates
  for (genvar level = 0; level < LEVELS; level++) begin : g_route_next
    assign list_beat_next[level] = axi_rvalid && axi_rready && (axi_rid == 4'(level));
  end

  assign beat_data = r_data;
  assign beat_last = r_last;
  assign beat_error = (r_resp != 2'b00);
  assign fill_beat_slot = fill_slot[fill_read];

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_beat_index <= 6'd0;
    end else if (fill_beat_valid) begin
      fill_beat_index <= r_last ? 6'd0 : fill_beat_index + 6'd1;
    end
  end

  // outstanding bursts, from grant to last beat routed
  always_comb begin
    level_busy_next = level_busy | list_req_grant;
    if (r_valid && r_last && !r_id[3]) begin
      level_busy_next[r_id[LEVEL_BITS-1:0]] = 1'b0;
    end
  end

  assign fill_count_next = fill_count + 2'(fill_req_grant) - 2'(fill_beat_valid && r_last);

  always_ff @(posedge clk) begin
    if (rst) begin
      level_busy <= '0;
      fill_count <= 2'd0;
      fill_write <= 1'b0;
      fill_read <= 1'b0;
      bursts_outstanding <= 1'b0;
    end else begin
      level_busy <= level_busy_next;
      fill_count <= fill_count_next;
      if (fill_req_grant) fill_write <= !fill_write;
      if (fill_beat_valid && r_last) fill_read <= !fill_read;
      bursts_outstanding <= (level_busy_next != '0) || (fill_count_next != 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (fill_req_grant) fill_slot[fill_write] <= fill_req_slot;
  end

`ifndef SYNTHESIS
  a_fill_beat_expected: assert property (@(posedge clk) disable iff (rst)
    fill_beat_valid |-> (fill_count != 2'd0));
  a_list_beat_expected: assert property (@(posedge clk) disable iff (rst)
    (list_beat_valid & ~level_busy) == '0);
  a_known_id: assert property (@(posedge clk) disable iff (rst)
    r_valid |-> (r_id <= ARID_FILL));
  a_one_grant: assert property (@(posedge clk) disable iff (rst)
    $onehot0({fill_req_grant, list_req_grant}));
  a_fill_address: assert property (@(posedge clk) disable iff (rst)
    fill_req_grant |-> fill_block == vertex_base + 30'(fill_req_handle));
`endif

endmodule
