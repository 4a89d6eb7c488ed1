module blm_round_robin #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] request,
  input  logic [WIDTH-1:0] first,
  output logic [WIDTH-1:0] grant,
  output logic [WIDTH-1:0] above
);

  // below[i] is the OR of x[i-1:0], built as a log-depth prefix
  function automatic logic [WIDTH-1:0] below(input logic [WIDTH-1:0] x);
    logic [WIDTH-1:0] prefix;
    prefix = x << 1;
    for (int span = 1; span < WIDTH; span = span * 2) begin
      prefix = prefix | (prefix << span);
    end
    return prefix;
  endfunction

  logic [WIDTH-1:0] masked;
  logic [WIDTH-1:0] grant_masked;
  logic [WIDTH-1:0] grant_any;

  // both searches run side by side, and the masked one wins when it finds a request
  assign masked = request & first;
  assign grant_masked = masked & ~below(masked);
  assign grant_any = request & ~below(request);
  assign grant = |masked ? grant_masked : grant_any;
  assign above = below(grant);

endmodule
