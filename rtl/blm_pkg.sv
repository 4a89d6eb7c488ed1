`ifndef BLM_VCACHE_TAGS
`define BLM_VCACHE_TAGS 16
`endif

package blm_pkg;

  // sizes
  localparam int LEVELS = 8;
  localparam int LEVEL_BITS = 3;
  localparam int SEQ_BITS = 24;
  localparam int HANDLE_BITS = 16;
  localparam int VERTEX_BITS = 6;
  localparam int START_BITS = 14;
  localparam int ADDR_BITS = 40;
  localparam int BEAT_BITS = 128;
  localparam int ENTRY_BITS = 64;
  localparam int TRI_BITS = 448;
  localparam int POSITION_BITS = 128;
  localparam int TILE_BITS = 7;
  localparam int SCAN_CHAINS = 32;
  localparam int SB_DEPTH = 128;
  localparam int SB_ADDR_BITS = 7;
  localparam int BANKS = 8;
  localparam int BANK_ADDR_BITS = 8;
  localparam int QUEUE_DEPTH = 16;
  localparam int OUTPUT_FIFO_DEPTH = 5;
  localparam int TILE_FIFO_DEPTH = 8;
  localparam int COUNTERS = 8;
  localparam int GATES = 11;

  // vertex cache tag count, 16 to 32; the released block has 16, the derivative 32
  localparam int VCACHE_TAGS = `BLM_VCACHE_TAGS;
  localparam int SLOT_BITS = $clog2(VCACHE_TAGS);

  // list entry kinds
  localparam logic [1:0] KIND_PRIMITIVE = 2'd0;
  localparam logic [1:0] KIND_LINK = 2'd1;
  localparam logic [1:0] KIND_END = 2'd2;
  localparam logic [1:0] KIND_RESERVED = 2'd3;

  // empty list code, levels 1 to 7
  localparam logic [START_BITS-1:0] START_EMPTY = 14'h3fff;

  // AXI
  localparam logic [3:0] ARID_FILL = 4'd8;
  localparam logic [7:0] LIST_BURST_LEN = 8'd15;
  localparam logic [7:0] FILL_BURST_LEN = 8'd63;
  localparam logic [2:0] AXI_SIZE_16B = 3'b100;
  localparam logic [1:0] AXI_BURST_INCR = 2'b01;
  localparam logic [3:0] AXI_CACHE = 4'b0011;
  localparam logic [2:0] AXI_PROT = 3'b000;

  // ring slot operations
  localparam logic [1:0] RING_IDLE = 2'd0;
  localparam logic [1:0] RING_READ = 2'd1;
  localparam logic [1:0] RING_WRITE = 2'd2;
  localparam logic [1:0] RING_RESPONSE = 2'd3;

  // register addresses
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_LEVEL_BASE = 8'h10;
  localparam logic [7:0] REG_VERTEX_BASE = 8'h18;
  localparam logic [7:0] REG_COUNTER = 8'h20;
  localparam logic [31:0] BLOCK_ID = 32'h424c_4d02;

  // counter numbers
  localparam int COUNT_TILES = 0;
  localparam int COUNT_PRIMITIVES = 1;
  localparam int COUNT_SEQ_ERRORS = 2;
  localparam int COUNT_LIST_ERRORS = 3;
  localparam int COUNT_FILL_ERRORS = 4;
  localparam int COUNT_HITS = 5;
  localparam int COUNT_MISSES = 6;
  localparam int COUNT_CONFLICTS = 7;

  // gate numbers
  localparam int GATE_FETCH = 0;
  localparam int GATE_LEVEL0 = 1;
  localparam int GATE_MERGE = 9;
  localparam int GATE_VERTEX = 10;

  // list entry as stored in memory and in the stream buffers
  typedef struct packed {
    logic [3:0] flags;
    logic [1:0] kind;
    logic [HANDLE_BITS-1:0] handle;
    logic [VERTEX_BITS-1:0] vertex2;
    logic [VERTEX_BITS-1:0] vertex1;
    logic [VERTEX_BITS-1:0] vertex0;
    logic [SEQ_BITS-1:0] seq_delta;
  } list_entry_t;

  // stream head and merge tree entry
  typedef struct packed {
    logic is_end;
    logic list_error;
    logic [LEVEL_BITS-1:0] level;
    logic [SEQ_BITS-1:0] seq;
    logic [HANDLE_BITS-1:0] handle;
    logic [VERTEX_BITS-1:0] vertex2;
    logic [VERTEX_BITS-1:0] vertex1;
    logic [VERTEX_BITS-1:0] vertex0;
    logic [3:0] flags;
  } head_t;

  // entry between tag lookup and bank read
  typedef struct packed {
    head_t head;
    logic seq_error;
    logic [SLOT_BITS-1:0] slot;
  } queued_t;

  // configuration as copied into the core domain
  typedef struct packed {
    logic [LEVELS-1:0][31:0] level_base;
    logic [29:0] vertex_base;
  } config_t;

  // status as copied into the ring domain
  typedef struct packed {
    logic [COUNTERS-1:0][31:0] counters;
    logic [15:0] state;
  } status_t;

  // tri_data fields
  typedef struct packed {
    logic [13:0] reserved;
    logic first_of_tile;
    logic seq_error;
    logic list_error;
    logic fill_error;
    logic end_of_tile;
    logic [TILE_BITS-1:0] tile_y;
    logic [TILE_BITS-1:0] tile_x;
    logic [3:0] flags;
    logic [LEVEL_BITS-1:0] level;
    logic [SEQ_BITS-1:0] seq;
    logic [POSITION_BITS-1:0] position2;
    logic [POSITION_BITS-1:0] position1;
    logic [POSITION_BITS-1:0] position0;
  } primitive_t;

endpackage
