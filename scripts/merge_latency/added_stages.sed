s/\.out_valid   (root_valid)/.out_valid   (stage_valid[0])/
s/\.out         (root)/.out         (stage[0])/
s/\.out_pop     (root_pop)/.out_pop     (stage_pop[0])/
/^  \/\/ root$/i\
  // added stages behind the root, each a node with END on its right\
  localparam int ADDED_STAGES = 3;\
  logic [ADDED_STAGES:0] stage_valid;\
  head_t [ADDED_STAGES:0] stage;\
  logic [ADDED_STAGES:0] stage_pop;\
  head_t stage_end;\
\
  always_comb begin\
    stage_end = '0;\
    stage_end.is_end = 1'b1;\
  end\
\
  for (genvar added = 0; added < ADDED_STAGES; added++) begin : g_added\
    blm_merge_node u_node (\
      .clk         (clk),\
      .rst         (rst),\
      .left_valid  (stage_valid[added]),\
      .left        (stage[added]),\
      .left_pop    (stage_pop[added]),\
      .right_valid (1'b1),\
      .right       (stage_end),\
      .right_pop   (),\
      .out_valid   (stage_valid[added+1]),\
      .out         (stage[added+1]),\
      .out_pop     (stage_pop[added+1])\
    );\
  end\
\
  assign root_valid = stage_valid[ADDED_STAGES];\
  assign root = stage[ADDED_STAGES];\
  assign stage_pop[ADDED_STAGES] = root_pop;\

