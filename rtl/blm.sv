module blm
  import blm_pkg::*;
(
  input  logic clk_core,
  input  logic clk_ring,
  input  logic rst_core_n,
  input  logic rst_ring_n,

  input  logic scan_en,
  input  logic test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  input  logic job_valid,
  output logic job_ready,
  input  logic [127:0] job_data,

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

  output logic tri_valid,
  input  logic tri_ready,
  output logic [TRI_BITS-1:0] tri_data,

  input  logic ring_in_valid,
  input  logic [47:0] ring_in_data,
  output logic ring_out_valid,
  output logic [47:0] ring_out_data,
  input  logic [3:0] ring_node_id
);

  // scan chains are stitched in the layout
  assign scan_out = '0;

  // resets
  logic rst_core;
  logic clear_core;
  logic rst_ring;
  logic core_reset_seen_by_ring;
  logic ring_reset_seen_by_core;

  blm_reset_sync u_reset_core (
    .clk       (clk_core),
    .rst_n_in  (rst_core_n),
    .test_mode (test_mode),
    .rst       (rst_core),
    .clear     (clear_core)
  );

  blm_reset_sync_ring u_reset_ring (
    .clk       (clk_ring),
    .rst_n_in  (rst_ring_n),
    .test_mode (test_mode),
    .rst       (rst_ring)
  );

  blm_reset_sync u_reset_core_in_ring (
    .clk       (clk_ring),
    .rst_n_in  (rst_core_n),
    .test_mode (test_mode),
    .rst       (core_reset_seen_by_ring),
    .clear     ()
  );

  blm_reset_sync u_reset_ring_in_core (
    .clk       (clk_core),
    .rst_n_in  (rst_ring_n),
    .test_mode (test_mode),
    .rst       (ring_reset_seen_by_core),
    .clear     ()
  );

  // clock gates
  logic gate_open_next;
  logic gates_open;
  logic [GATES-1:0] gate_enabled;
  logic [GATES-1:0] clk_gated;

  for (genvar gate = 0; gate < GATES; gate++) begin : g_gate
    blm_clock_gate u_gate (
      .clk         (clk_core),
      .rst         (rst_core),
      .enable_next (gate_open_next),
      .test_enable (scan_en),
      .enabled     (gate_enabled[gate]),
      .clk_gated   (clk_gated[gate])
    );
  end

  // entry gates are held open, as the group gates are, while a configuration copy is pending and
  // while a tile is admitted, so that a flush or a start always finds its registers clocked
  logic copy_pending;
  logic admitting;
  logic gates_force_open;

  assign gates_force_open = copy_pending || admitting;

  // ring node and configuration crossing
  config_t config_holding;
  logic config_req;
  logic config_ack;
  status_t status_holding;
  logic status_req;
  logic status_ack;

  blm_ring_node u_ring (
    .clk                (clk_ring),
    .rst                (rst_ring),
    .core_in_reset      (core_reset_seen_by_ring),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data),
    .ring_node_id       (ring_node_id),
    .config_holding     (config_holding),
    .config_req         (config_req),
    .config_ack         (config_ack),
    .status_holding     (status_holding),
    .status_req         (status_req),
    .status_ack         (status_ack)
  );

  config_t config_core;
  logic config_valid;
  logic flush;
  logic [3:0] tiles_admitted;
  logic skid_busy;
  logic bursts_outstanding;
  logic [COUNTERS-1:0] count_event;
  logic [LEVELS-1:0] list_error_event;

  blm_core_control u_control (
    .clk                (clk_core),
    .rst                (rst_core),
    .test_enable        (scan_en),
    .admitting          (admitting),
    .ring_in_reset      (ring_reset_seen_by_core),
    .config_holding     (config_holding),
    .config_req         (config_req),
    .config_ack         (config_ack),
    .status_holding     (status_holding),
    .status_req         (status_req),
    .status_ack         (status_ack),
    .tiles_admitted     (tiles_admitted),
    .skid_busy          (skid_busy),
    .bursts_outstanding (bursts_outstanding),
    .gates_open         (gates_open),
    .config_core        (config_core),
    .config_valid       (config_valid),
    .copy_pending       (copy_pending),
    .flush              (flush),
    .count_event        (count_event),
    .list_error_event   (list_error_event)
  );

  blm_clock_control u_clock_control (
    .clk                (clk_core),
    .rst                (rst_core),
    .tiles_admitted     (tiles_admitted),
    .skid_busy          (skid_busy),
    .bursts_outstanding (bursts_outstanding),
    .copy_pending       (copy_pending),
    .gate_enabled       (gate_enabled),
    .gate_open_next     (gate_open_next),
    .gates_open         (gates_open)
  );

  // job intake
  logic start;
  logic [LEVELS-1:0][START_BITS-1:0] start_block;
  logic [LEVELS-1:0] start_empty;
  logic [LEVELS-1:0] decoder_idle;
  logic [2*TILE_BITS-1:0] tile_position;
  logic tile_advance;
  logic tile_pop;

  blm_job_intake u_intake (
    .clk            (clk_core),
    .rst            (rst_core),
    .clear          (clear_core),
    .test_enable    (scan_en),
    .job_valid      (job_valid),
    .job_ready      (job_ready),
    .job_data       (job_data),
    .config_valid   (config_valid),
    .copy_pending   (copy_pending),
    .gates_open     (gates_open),
    .decoder_idle   (decoder_idle),
    .start          (start),
    .start_block    (start_block),
    .start_empty    (start_empty),
    .tile_position  (tile_position),
    .tile_advance   (tile_advance),
    .tile_pop       (tile_pop),
    .skid_busy      (skid_busy),
    .tiles_admitted (tiles_admitted),
    .admitting      (admitting)
  );

  // fetch
  logic [LEVELS-1:0] list_req_valid;
  logic [LEVELS-1:0][31:0] list_req_block;
  logic [LEVELS-1:0] list_req_grant;
  logic fill_req_valid;
  logic [HANDLE_BITS-1:0] fill_req_handle;
  logic [SLOT_BITS-1:0] fill_req_slot;
  logic fill_req_grant;
  logic [LEVELS-1:0] list_beat_next;
  logic [LEVELS-1:0] list_beat_valid;
  logic [BEAT_BITS-1:0] beat_data;
  logic beat_last;
  logic beat_error;
  logic [LEVELS-1:0] landing_room;
  logic fill_beat_valid;
  logic [SLOT_BITS-1:0] fill_beat_slot;
  logic [5:0] fill_beat_index;

  blm_fetch u_fetch (
    .clk                (clk_gated[GATE_FETCH]),
    .rst                (rst_core),
    .clear              (clear_core),
    .vertex_base        (config_core.vertex_base),
    .list_req_valid     (list_req_valid),
    .list_req_block     (list_req_block),
    .list_req_grant     (list_req_grant),
    .fill_req_valid     (fill_req_valid),
    .fill_req_handle    (fill_req_handle),
    .fill_req_slot      (fill_req_slot),
    .fill_req_grant     (fill_req_grant),
    .axi_araddr         (axi_araddr),
    .axi_arlen          (axi_arlen),
    .axi_arsize         (axi_arsize),
    .axi_arburst        (axi_arburst),
    .axi_arid           (axi_arid),
    .axi_arcache        (axi_arcache),
    .axi_arprot         (axi_arprot),
    .axi_arvalid        (axi_arvalid),
    .axi_arready        (axi_arready),
    .axi_rdata          (axi_rdata),
    .axi_rresp          (axi_rresp),
    .axi_rlast          (axi_rlast),
    .axi_rid            (axi_rid),
    .axi_rvalid         (axi_rvalid),
    .axi_rready         (axi_rready),
    .list_beat_next     (list_beat_next),
    .list_beat_valid    (list_beat_valid),
    .beat_data          (beat_data),
    .beat_last          (beat_last),
    .beat_error         (beat_error),
    .landing_room       (landing_room),
    .fill_beat_valid    (fill_beat_valid),
    .fill_beat_slot     (fill_beat_slot),
    .fill_beat_index    (fill_beat_index),
    .bursts_outstanding (bursts_outstanding)
  );

  // stream decoders and stream buffers
  logic [LEVELS-1:0] sb_write_valid;
  list_entry_t [LEVELS-1:0] sb_write_entry;
  logic [LEVELS-1:0] sb_entry_popped;
  logic [LEVELS-1:0] head_valid;
  head_t [LEVELS-1:0] head;
  logic [LEVELS-1:0] head_pop;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    blm_stream_decoder #(.LEVEL(level)) u_decoder (
      .clk           (clk_gated[GATE_LEVEL0 + level]),
      .clk_free      (clk_core),
      .rst           (rst_core),
      .test_enable   (scan_en),
      .gates_force_open (gates_force_open),
      .level_base    (config_core.level_base[level]),
      .start         (start),
      .start_block   (start_block[level]),
      .start_empty   (start_empty[level]),
      .idle          (decoder_idle[level]),
      .req_valid     (list_req_valid[level]),
      .req_block     (list_req_block[level]),
      .req_grant     (list_req_grant[level]),
      .beat_next     (list_beat_next[level]),
      .beat_valid    (list_beat_valid[level]),
      .beat_data     (beat_data),
      .beat_last     (beat_last),
      .beat_error    (beat_error),
      .landing_room  (landing_room[level]),
      .write_valid   (sb_write_valid[level]),
      .write_entry   (sb_write_entry[level]),
      .entry_popped  (sb_entry_popped[level]),
      .list_error    (list_error_event[level])
    );

    blm_stream_buffer #(.LEVEL(level)) u_buffer (
      .clk          (clk_gated[GATE_LEVEL0 + level]),
      .rst          (rst_core),
      .write_valid  (sb_write_valid[level]),
      .write_entry  (sb_write_entry[level]),
      .entry_popped (sb_entry_popped[level]),
      .head_valid   (head_valid[level]),
      .head         (head[level]),
      .head_pop     (head_pop[level])
    );
  end

  // merge tree
  logic root_valid;
  head_t root;
  logic root_pop;

  blm_merge_tree u_merge (
    .clk        (clk_gated[GATE_MERGE]),
    .rst        (rst_core),
    .head_valid (head_valid),
    .head       (head),
    .head_pop   (head_pop),
    .root_valid (root_valid),
    .root       (root),
    .root_pop   (root_pop)
  );

  // vertex cache
  logic queue_in_valid;
  queued_t queue_in;
  logic queue_in_ready;
  logic queue_out_valid;
  queued_t queue_out;
  logic queue_out_ready;
  logic fill_done;
  logic [SLOT_BITS-1:0] fill_done_slot;
  logic fill_done_error;
  logic unpin;
  logic [SLOT_BITS-1:0] unpin_slot;
  logic [VCACHE_TAGS-1:0] slot_ready;
  logic [VCACHE_TAGS-1:0] slot_error;

  blm_vcache_tags u_tags (
    .clk             (clk_gated[GATE_VERTEX]),
    .rst             (rst_core),
    .flush           (flush),
    .in_valid        (root_valid),
    .in_head         (root),
    .in_pop          (root_pop),
    .queue_valid     (queue_in_valid),
    .queue_entry     (queue_in),
    .queue_ready     (queue_in_ready),
    .fill_req_valid  (fill_req_valid),
    .fill_req_handle (fill_req_handle),
    .fill_req_slot   (fill_req_slot),
    .fill_req_grant  (fill_req_grant),
    .fill_done       (fill_done),
    .fill_done_slot  (fill_done_slot),
    .fill_done_error (fill_done_error),
    .unpin           (unpin),
    .unpin_slot      (unpin_slot),
    .slot_ready      (slot_ready),
    .slot_error      (slot_error),
    .hit_event       (count_event[COUNT_HITS]),
    .miss_event      (count_event[COUNT_MISSES]),
    .seq_error_event (count_event[COUNT_SEQ_ERRORS])
  );

  blm_lookahead_queue u_queue (
    .clk       (clk_gated[GATE_VERTEX]),
    .rst       (rst_core),
    .in_valid  (queue_in_valid),
    .in_entry  (queue_in),
    .in_ready  (queue_in_ready),
    .out_valid (queue_out_valid),
    .out_entry (queue_out),
    .out_ready (queue_out_ready)
  );

  // banks and crossbar
  logic assembled_valid;
  primitive_t assembled;
  logic credit_return;

  blm_bank_crossbar u_crossbar (
    .clk              (clk_gated[GATE_VERTEX]),
    .rst              (rst_core),
    .prim_valid       (queue_out_valid),
    .prim             (queue_out),
    .prim_ready       (queue_out_ready),
    .slot_ready       (slot_ready),
    .slot_error       (slot_error),
    .unpin            (unpin),
    .unpin_slot       (unpin_slot),
    .fill_beat_valid  (fill_beat_valid),
    .fill_beat_data   (beat_data),
    .fill_beat_slot   (fill_beat_slot),
    .fill_beat_index  (fill_beat_index),
    .fill_beat_last   (beat_last),
    .fill_beat_error  (beat_error),
    .fill_done        (fill_done),
    .fill_done_slot   (fill_done_slot),
    .fill_done_error  (fill_done_error),
    .out_valid        (assembled_valid),
    .out_primitive    (assembled),
    .credit_return    (credit_return),
    .conflict_event   (count_event[COUNT_CONFLICTS]),
    .fill_error_event (count_event[COUNT_FILL_ERRORS])
  );

  // output to triangle setup
  blm_primitive_assembly u_assembly (
    .clk             (clk_gated[GATE_VERTEX]),
    .clk_free        (clk_core),
    .rst             (rst_core),
    .clear           (clear_core),
    .test_enable     (scan_en),
    .gates_force_open (gates_force_open),
    .in_valid        (assembled_valid),
    .in_primitive    (assembled),
    .credit_return   (credit_return),
    .tile_position   (tile_position),
    .tile_advance    (tile_advance),
    .tile_pop        (tile_pop),
    .tri_valid       (tri_valid),
    .tri_ready       (tri_ready),
    .tri_data        (tri_data),
    .primitive_event (count_event[COUNT_PRIMITIVES]),
    .tile_event      (count_event[COUNT_TILES])
  );

  // list errors arrive per level on list_error_event
  assign count_event[COUNT_LIST_ERRORS] = 1'b0;

endmodule
