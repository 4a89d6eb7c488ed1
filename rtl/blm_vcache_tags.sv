module blm_vcache_tags
  import blm_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic flush,
  input  logic in_valid,
  input  head_t in_head,
  output logic in_pop,
  output logic queue_valid,
  output queued_t queue_entry,
  input  logic queue_ready,
  output logic fill_req_valid,
  output logic [HANDLE_BITS-1:0] fill_req_handle,
  output logic [SLOT_BITS-1:0] fill_req_slot,
  input  logic fill_req_grant,
  input  logic fill_done,
  input  logic [SLOT_BITS-1:0] fill_done_slot,
  input  logic fill_done_error,
  input  logic unpin,
  input  logic [SLOT_BITS-1:0] unpin_slot,
  output logic [VCACHE_TAGS-1:0] slot_ready,
  output logic [VCACHE_TAGS-1:0] slot_error,
  output logic hit_event,
  output logic miss_event,
  output logic seq_error_event
);
endmodule
