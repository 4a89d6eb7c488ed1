module blm_merge_tree
  import blm_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic [LEVELS-1:0] head_valid,
  input  head_t [LEVELS-1:0] head,
  output logic [LEVELS-1:0] head_pop,
  output logic root_valid,
  output head_t root,
  input  logic root_pop
);

  localparam int LEAVES = LEVELS / 2;
  localparam int MIDDLES = LEAVES / 2;

  // leaves, level 2i on the left
  logic [LEAVES-1:0] leaf_valid;
  head_t [LEAVES-1:0] leaf_out;
  logic [LEAVES-1:0] leaf_pop;

  for (genvar leaf = 0; leaf < LEAVES; leaf++) begin : g_leaf
    blm_merge_node u_node (
      .clk         (clk),
      .rst         (rst),
      .left_valid  (head_valid[2*leaf]),
      .left        (head[2*leaf]),
      .left_pop    (head_pop[2*leaf]),
      .right_valid (head_valid[2*leaf+1]),
      .right       (head[2*leaf+1]),
      .right_pop   (head_pop[2*leaf+1]),
      .out_valid   (leaf_valid[leaf]),
      .out         (leaf_out[leaf]),
      .out_pop     (leaf_pop[leaf])
    );
  end

  // middle nodes
  logic [MIDDLES-1:0] middle_valid;
  head_t [MIDDLES-1:0] middle_out;
  logic [MIDDLES-1:0] middle_pop;

  for (genvar middle = 0; middle < MIDDLES; middle++) begin : g_middle
    blm_merge_node u_node (
      .clk         (clk),
      .rst         (rst),
      .left_valid  (leaf_valid[2*middle]),
      .left        (leaf_out[2*middle]),
      .left_pop    (leaf_pop[2*middle]),
      .right_valid (leaf_valid[2*middle+1]),
      .right       (leaf_out[2*middle+1]),
      .right_pop   (leaf_pop[2*middle+1]),
      .out_valid   (middle_valid[middle]),
      .out         (middle_out[middle]),
      .out_pop     (middle_pop[middle])
    );
  end

  // root
  blm_merge_node u_root (
    .clk         (clk),
    .rst         (rst),
    .left_valid  (middle_valid[0]),
    .left        (middle_out[0]),
    .left_pop    (middle_pop[0]),
    .right_valid (middle_valid[1]),
    .right       (middle_out[1]),
    .right_pop   (middle_pop[1]),
    .out_valid   (root_valid),
    .out         (root),
    .out_pop     (root_pop)
  );

endmodule
