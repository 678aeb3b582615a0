module dubhe_derotator_result_checks (
  input logic               clk,
  input logic               stage1_valid,
  input logic signed [15:0] next_yi,
  input logic signed [15:0] next_yq,
  input logic signed [15:0] cl_yi,
  input logic signed [15:0] cl_yq
);

  // the result as the free-running clock would load it
  logic signed [15:0] free_yi;
  logic signed [15:0] free_yq;
  logic               loaded;

  always_ff @(posedge clk) begin
    free_yi <= next_yi;
    free_yq <= next_yq;
    loaded  <= stage1_valid;
  end

  // cl_yi and cl_yq hold while stage 1 has no carrier and match the free-running result otherwise
  rare_result_loaded_with_valid: assert property (
    @(posedge clk) loaded |-> cl_yi == free_yi && cl_yq == free_yq);

endmodule

bind dubhe_derotator dubhe_derotator_result_checks u_result_checks (
  .clk          (clk),
  .stage1_valid (stage1_valid),
  .next_yi      (cfg_enable ? sum_i[26:11] : {stage1_i[11], stage1_i, 3'd0}),
  .next_yq      (cfg_enable ? sum_q[26:11] : {stage1_q[11], stage1_q, 3'd0}),
  .cl_yi        (cl_yi),
  .cl_yq        (cl_yq)
);
