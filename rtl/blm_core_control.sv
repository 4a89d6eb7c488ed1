module blm_core_control
  import blm_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic test_enable,
  input  logic admitting,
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

  // crossings
  logic ring_reset_seen;
  logic config_req_seen;
  logic status_ack_seen;

  // ring_in_reset asserts asynchronously, so it is synchronized again here
  blm_sync u_sync_ring_reset (
    .clk      (clk),
    .data_in  (ring_in_reset),
    .data_out (ring_reset_seen)
  );

  blm_sync u_sync_config_req (
    .clk      (clk),
    .data_in  (config_req),
    .data_out (config_req_seen)
  );

  blm_sync u_sync_status_ack (
    .clk      (clk),
    .data_in  (status_ack),
    .data_out (status_ack_seen)
  );

  // configuration copy
  logic take_copy;

  assign copy_pending = config_req_seen && !config_ack && !ring_reset_seen;
  // the copy is clocked only while it is pending; the gate opens a cycle after the request is
  // seen, and the copy waits for it as it waits for the group gates
  logic config_clock_enabled;
  logic config_clk;

  assign take_copy = copy_pending && (tiles_admitted == 4'd0) && !bursts_outstanding && gates_open
                     && config_clock_enabled;

  blm_clock_gate u_config_gate (
    .clk         (clk),
    .rst         (rst),
    .enable_next (rst || copy_pending || admitting),
    .test_enable (test_enable),
    .enabled     (config_clock_enabled),
    .clk_gated   (config_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      config_ack <= 1'b0;
      config_valid <= 1'b0;
      flush <= 1'b0;
    end else begin
      flush <= take_copy;
      if (take_copy) config_valid <= 1'b1;
      if (ring_reset_seen) begin
        config_ack <= 1'b0;
      end else if (take_copy) begin
        config_ack <= 1'b1;
      end else if (!config_req_seen) begin
        config_ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge config_clk) begin
    if (take_copy && !rst) config_core <= config_holding;
  end

  // counters
  logic [COUNTERS-1:0] event_seen;
  logic [LEVELS-1:0] list_error_seen;
  logic [3:0] list_errors;
  logic [COUNTERS-1:0][3:0] increment;
  logic [COUNTERS-1:0][16:0] low_sum;
  logic [COUNTERS-1:0][15:0] counter_low;
  logic [COUNTERS-1:0][15:0] counter_high;
  logic [COUNTERS-1:0] carry;
  logic [COUNTERS-1:0][31:0] counter;

  always_ff @(posedge clk) begin
    if (rst) begin
      event_seen <= '0;
      list_error_seen <= '0;
    end else begin
      event_seen <= count_event;
      list_error_seen <= list_error_event;
    end
  end

  always_comb begin
    list_errors = '0;
    for (int level = 0; level < LEVELS; level++) begin
      list_errors += 4'(list_error_seen[level]);
    end
  end

  // each counter is kept in two halves, and the carry reaches the upper half one cycle
  // later; the status copy waits while a carry is on its way, so it never sees the halves apart
  always_comb begin
    for (int index = 0; index < COUNTERS; index++) begin
      increment[index] = index == COUNT_LIST_ERRORS ? list_errors : 4'(event_seen[index]);
      low_sum[index] = {1'b0, counter_low[index]} + 17'(increment[index]);
      counter[index] = {counter_high[index], counter_low[index]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      counter_low <= '0;
      carry <= '0;
    end else begin
      for (int index = 0; index < COUNTERS; index++) begin
        counter_low[index] <= low_sum[index][15:0];
        carry[index] <= low_sum[index][16];
      end
    end
  end

  // the upper halves are clocked only in the cycle that a carry reaches them
  logic carry_next;
  logic unused_high_enabled;
  logic high_clk;

  always_comb begin
    carry_next = 1'b0;
    for (int index = 0; index < COUNTERS; index++) begin
      carry_next |= low_sum[index][16];
    end
  end

  blm_clock_gate u_high_gate (
    .clk         (clk),
    .rst         (rst),
    .enable_next (rst || carry_next || copy_pending || admitting),
    .test_enable (test_enable),
    .enabled     (unused_high_enabled),
    .clk_gated   (high_clk)
  );

  always_ff @(posedge high_clk) begin
    if (rst) begin
      counter_high <= '0;
    end else begin
      for (int index = 0; index < COUNTERS; index++) begin
        if (carry[index]) begin
          counter_high[index] <= counter_high[index] + 16'd1;
        end
      end
    end
  end

  // status copy, four-phase and continual
  logic [15:0] state;

  always_comb begin
    state = '0;
    state[0] = config_valid;
    state[5:2] = tiles_admitted;
    state[6] = skid_busy;
    state[7] = bursts_outstanding;
    state[8] = gates_open;
  end

  logic status_req_next;

  always_comb begin
    status_req_next = status_req;
    if (rst || ring_reset_seen) begin
      status_req_next = 1'b0;
    end else if (!status_req && !status_ack_seen && carry == '0) begin
      status_req_next = 1'b1;
    end else if (status_req && status_ack_seen) begin
      status_req_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    status_req <= status_req_next;
  end

  // holding register changes only while the request and the acknowledge are both low, so its
  // clock is gated off while the request is up
  logic unused_status_enabled;
  logic status_clk;

  blm_clock_gate u_status_gate (
    .clk         (clk),
    .rst         (rst),
    .enable_next (rst || !status_req_next || copy_pending || admitting),
    .test_enable (test_enable),
    .enabled     (unused_status_enabled),
    .clk_gated   (status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (!rst && !ring_reset_seen && !status_req && !status_ack_seen && carry == '0) begin
      status_holding.counters <= counter;
      status_holding.state <= state;
    end
  end

`ifndef SYNTHESIS
  a_take_idle: assert property (@(posedge clk) disable iff (rst)
    take_copy |-> (tiles_admitted == 4'd0) && gates_open);
`endif

endmodule
