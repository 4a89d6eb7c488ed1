module blm_stream_decoder
  import blm_pkg::*;
#(
  parameter int LEVEL = 0
) (
  input  logic clk,
  input  logic rst,
  input  logic [31:0] level_base,
  input  logic start,
  input  logic [START_BITS-1:0] start_block,
  input  logic start_empty,
  output logic idle,
  output logic req_valid,
  output logic [31:0] req_block,
  input  logic req_grant,
  input  logic beat_valid,
  input  logic [BEAT_BITS-1:0] beat_data,
  input  logic beat_last,
  input  logic beat_error,
  output logic landing_room,
  output logic write_valid,
  output list_entry_t write_entry,
  input  logic entry_popped,
  output logic list_error
);
endmodule
