module blm_job_intake
  import blm_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic job_valid,
  output logic job_ready,
  input  logic [127:0] job_data,
  input  logic config_valid,
  input  logic copy_pending,
  input  logic gates_open,
  input  logic [LEVELS-1:0] decoder_idle,
  output logic start,
  output logic [LEVELS-1:0][START_BITS-1:0] start_block,
  output logic [LEVELS-1:0] start_empty,
  output logic tile_valid,
  output logic [2*TILE_BITS-1:0] tile_position,
  input  logic tile_pop,
  output logic skid_busy,
  output logic [3:0] tiles_admitted
);
endmodule
