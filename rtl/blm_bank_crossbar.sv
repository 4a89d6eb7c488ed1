module blm_bank_crossbar
  import blm_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic prim_valid,
  input  queued_t prim,
  output logic prim_ready,
  input  logic [VCACHE_TAGS-1:0] slot_ready,
  input  logic [VCACHE_TAGS-1:0] slot_error,
  output logic unpin,
  output logic [SLOT_BITS-1:0] unpin_slot,
  input  logic fill_beat_valid,
  input  logic [BEAT_BITS-1:0] fill_beat_data,
  input  logic [SLOT_BITS-1:0] fill_beat_slot,
  input  logic [5:0] fill_beat_index,
  input  logic fill_beat_last,
  input  logic fill_beat_error,
  output logic fill_done,
  output logic [SLOT_BITS-1:0] fill_done_slot,
  output logic fill_done_error,
  output logic out_valid,
  output primitive_t out_primitive,
  input  logic credit_return,
  output logic conflict_event,
  output logic fill_error_event
);
endmodule
