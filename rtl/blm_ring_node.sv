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

  // crossings
  logic core_reset_seen;
  logic config_ack_seen;
  logic status_req_seen;

  // core_in_reset asserts asynchronously, so it is synchronized again here
  blm_sync u_sync_core_reset (
    .clk      (clk),
    .data_in  (core_in_reset),
    .data_out (core_reset_seen)
  );

  blm_sync u_sync_config_ack (
    .clk      (clk),
    .data_in  (config_ack),
    .data_out (config_ack_seen)
  );

  blm_sync u_sync_status_req (
    .clk      (clk),
    .data_in  (status_req),
    .data_out (status_req_seen)
  );

  // slot decode
  logic [1:0] slot_op;
  logic [3:0] slot_node;
  logic [7:0] slot_address;
  logic [31:0] slot_data;
  logic addressed;
  logic is_read;
  logic is_write;

  assign slot_op = ring_in_data[47:46];
  assign slot_node = ring_in_data[43:40];
  assign slot_address = ring_in_data[39:32];
  assign slot_data = ring_in_data[31:0];

  assign addressed = ring_in_valid && !rst && (slot_node == ring_node_id)
                  && ((slot_op == RING_READ) || (slot_op == RING_WRITE));
  assign is_read = addressed && (slot_op == RING_READ);
  assign is_write = addressed && (slot_op == RING_WRITE);

  // configuration copy state
  logic resend;
  logic committed;
  logic copy_busy;
  logic commit_write;
  logic commit_taken;
  logic answer;

  assign copy_busy = config_req || config_ack_seen || resend;
  assign commit_write = is_write && (slot_address == REG_CONTROL) && (slot_data[1:0] != 2'b00);
  assign commit_taken = commit_write && !copy_busy;
  assign answer = addressed && !(commit_write && copy_busy);

  // staging registers
  logic [LEVELS-1:0][31:0] level_base;
  logic [29:0] vertex_base;

  always_ff @(posedge clk) begin
    if (rst) begin
      level_base <= '0;
      vertex_base <= '0;
    end else if (is_write) begin
      for (int level = 0; level < LEVELS; level++) begin
        if (slot_address == REG_LEVEL_BASE + 8'(level)) level_base[level] <= slot_data;
      end
      if (slot_address == REG_VERTEX_BASE) vertex_base <= slot_data[29:0];
    end
  end

  // holding register, changed only by an answered commit
  always_ff @(posedge clk) begin
    if (commit_taken) begin
      config_holding.level_base <= level_base;
      config_holding.vertex_base <= vertex_base;
    end
  end

  // a core reset drops the request, and the last answered commit is sent again once the
  // core is out of reset and its acknowledge has fallen
  always_ff @(posedge clk) begin
    if (rst) begin
      config_req <= 1'b0;
      resend <= 1'b0;
      committed <= 1'b0;
    end else begin
      if (commit_taken) committed <= 1'b1;
      if (core_reset_seen) begin
        config_req <= 1'b0;
        resend <= committed || commit_taken;
      end else if (commit_taken) begin
        config_req <= 1'b1;
      end else if (resend && !config_ack_seen) begin
        config_req <= 1'b1;
        resend <= 1'b0;
      end else if (config_req && config_ack_seen) begin
        config_req <= 1'b0;
      end
    end
  end

  // status copy
  // the synchronized request is returned as the acknowledge, which saves a clock per phase;
  // the core reloads its holding register only after it sees the acknowledge fall, two
  // edges after the last copy here
  status_t status_copy;

  always_ff @(posedge clk) begin
    if (rst) begin
      status_copy <= '0;
    end else if (status_req_seen) begin
      status_copy <= status_holding;
    end
  end

  assign status_ack = status_req_seen;

  // register read
  logic [31:0] read_data;
  logic [15:0] status_bits;

  always_comb begin
    status_bits = status_copy.state;
    status_bits[1] = copy_busy;
  end

  always_comb begin
    read_data = '0;
    case (slot_address)
      REG_ID: read_data = BLOCK_ID;
      REG_STATUS: read_data = {16'h0000, status_bits};
      REG_VERTEX_BASE: read_data = {2'b00, vertex_base};
      default: begin
        if (slot_address[7:3] == REG_LEVEL_BASE[7:3]) begin
          read_data = level_base[slot_address[2:0]];
        end else if (slot_address[7:3] == REG_COUNTER[7:3]) begin
          read_data = status_copy.counters[slot_address[2:0]];
        end
      end
    endcase
  end

  // slot register, no reset
  always_ff @(posedge clk) begin
    ring_out_valid <= ring_in_valid;
    if (answer) begin
      ring_out_data <= {RING_RESPONSE, ring_in_data[45:32], is_read ? read_data : slot_data};
    end else begin
      ring_out_data <= ring_in_data;
    end
  end

`ifndef SYNTHESIS
  a_holding_stable: assert property (@(posedge clk) disable iff (rst)
    config_req |-> !commit_taken);
`endif

endmodule
