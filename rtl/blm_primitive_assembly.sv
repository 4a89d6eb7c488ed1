module blm_primitive_assembly
  import blm_pkg::*;
(
  input  logic clk,
  input  logic clk_free,
  input  logic rst,
  input  logic clear,
  input  logic test_enable,
  input  logic gates_force_open,
  input  logic in_valid,
  input  primitive_t in_primitive,
  output logic credit_return,
  input  logic [2*TILE_BITS-1:0] tile_position,
  output logic tile_advance,
  output logic tile_pop,
  output logic tri_valid,
  input  logic tri_ready,
  output logic [TRI_BITS-1:0] tri_data,
  output logic primitive_event,
  output logic tile_event
);

  localparam int STORE_DEPTH = OUTPUT_FIFO_DEPTH - 1;
  localparam int POINTER_BITS = $clog2(STORE_DEPTH);
  localparam int COUNT_BITS = $clog2(STORE_DEPTH + 1);

  // bus register, with the position of the tile that the entry belongs to; an END that
  // enters it moves the tile FIFO's assembly pointer to the next tile
  logic bus_valid;
  primitive_t bus;

  always_ff @(posedge clk) begin
    if (rst) begin
      bus_valid <= 1'b0;
    end else begin
      bus_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      bus <= in_primitive;
      bus.tile_x <= tile_position[TILE_BITS-1:0];
      bus.tile_y <= tile_position[2*TILE_BITS-1:TILE_BITS];
    end
  end

  assign tile_advance = in_valid && in_primitive.end_of_tile;

  // output FIFO: four stored entries behind the head register
  primitive_t [STORE_DEPTH-1:0] store;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0] stored;
  primitive_t head;
  logic pop;
  logic head_free;
  logic from_store;
  logic from_bus;
  logic to_store;
  logic ending;

  assign pop = tri_valid && tri_ready;
  assign head_free = !tri_valid || tri_ready;
  assign from_store = head_free && stored != '0;
  assign from_bus = head_free && stored == '0 && bus_valid;
  assign to_store = bus_valid && !from_bus;
  assign ending = pop && head.end_of_tile;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
    end else begin
      if (to_store) begin
        write_pointer <= write_pointer == POINTER_BITS'(STORE_DEPTH - 1) ? '0 : write_pointer + 1'b1;
      end
      if (from_store) begin
        read_pointer <= read_pointer == POINTER_BITS'(STORE_DEPTH - 1) ? '0 : read_pointer + 1'b1;
      end
      stored <= stored + COUNT_BITS'(to_store) - COUNT_BITS'(from_store);
    end
  end

  // each store entry has its own clock gate, opened in the cycle before the bus can be stored
  // in it; whether the head moves then depends on that cycle's tri_ready, so the gate opens
  // whenever the head or the store holds an entry
  logic [POINTER_BITS-1:0] write_pointer_next;
  logic [COUNT_BITS-1:0] stored_next;
  logic tri_valid_next;
  logic [STORE_DEPTH-1:0] store_open_next;
  logic [STORE_DEPTH-1:0] store_clk;

  assign write_pointer_next = !to_store ? write_pointer
                              : write_pointer == POINTER_BITS'(STORE_DEPTH - 1) ? '0 : write_pointer + 1'b1;
  assign stored_next = stored + COUNT_BITS'(to_store) - COUNT_BITS'(from_store);
  assign tri_valid_next = head_free ? stored != '0 || bus_valid : tri_valid;

  for (genvar entry = 0; entry < STORE_DEPTH; entry++) begin : g_store
    logic unused_enabled;

    assign store_open_next[entry] = rst || gates_force_open
                                    || (in_valid && (tri_valid_next || stored_next != '0)
                                        && write_pointer_next == POINTER_BITS'(entry));

    blm_clock_gate u_gate (
      .clk         (clk_free),
      .rst         (rst),
      .enable_next (store_open_next[entry]),
      .test_enable (test_enable),
      .enabled     (unused_enabled),
      .clk_gated   (store_clk[entry])
    );

    primitive_t held;

    always_ff @(posedge store_clk[entry]) begin
      if (to_store && write_pointer == POINTER_BITS'(entry)) begin
        held <= bus;
      end
    end

    assign store[entry] = held;
  end

  // head register; the source is chosen from registers alone, so tri_ready only enables it
  // tri_valid clears as the reset asserts, so that no primitive leaves at the first edge of a
  // reset
  always_ff @(posedge clk or posedge clear) begin
    if (clear) begin
      tri_valid <= 1'b0;
    end else if (head_free) begin
      tri_valid <= stored != '0 || bus_valid;
    end
  end

  // first_of_tile is set by reset and takes the end_of_tile of each transfer as it leaves;
  // its hold is written out, since the load above would take the bit from the store or bus
  always_ff @(posedge clk) begin
    if (head_free) begin
      head <= stored != '0 ? store[read_pointer] : bus;
    end
    if (rst) begin
      head.first_of_tile <= 1'b1;
    end else begin
      head.first_of_tile <= pop ? head.end_of_tile : head.first_of_tile;
    end
  end

  assign tri_data = head;
  assign tile_pop = ending;

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_return <= 1'b0;
      primitive_event <= 1'b0;
      tile_event <= 1'b0;
    end else begin
      credit_return <= pop;
      primitive_event <= pop && !head.end_of_tile;
      tile_event <= ending;
    end
  end

  // checks
  no_overflow: assert property (@(posedge clk) disable iff (rst)
    !(to_store && stored == COUNT_BITS'(STORE_DEPTH) && !from_store));
  valid_held: assert property (@(posedge clk) disable iff (rst)
    tri_valid && !tri_ready |=> tri_valid && $stable(tri_data));

endmodule
