module blm_stream_buffer
  import blm_pkg::*;
#(
  parameter int LEVEL = 0
) (
  input  logic clk,
  input  logic rst,
  input  logic write_valid,
  input  list_entry_t write_entry,
  output logic entry_popped,
  output logic head_valid,
  output head_t head,
  input  logic head_pop
);
endmodule
