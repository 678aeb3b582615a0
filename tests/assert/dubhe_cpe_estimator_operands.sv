module dubhe_cpe_estimator_operand_checks (
  input logic       clk,
  input logic       rst_n,
  input logic       symbol_start,
  input logic       operand_load,
  input logic       product_load,
  input logic [1:0] second_step
);

  // operand_xi and operand_sum_p load on a pilot and hold; the shared multiplier takes them on the
  // second step alone, the edge after their load
  operand_loaded_before_second_step: assert property (
    @(posedge clk) disable iff (!rst_n) second_step != 2'b00 |-> $past(operand_load) && second_step == 2'b11);

  operand_read_on_second_step: assert property (
    @(posedge clk) disable iff (!rst_n) product_load |-> second_step == 2'b11);

  // A symbol broken off on a continual pilot and followed at once by a start on a continual pilot
  // gives the real part the held operand. Its sums are misaligned anyway and make no phase update.
  operand_kept_from_real_part: assert property (
    @(posedge clk) disable iff (!rst_n) operand_load && !symbol_start |-> second_step == 2'b00);

endmodule

bind dubhe_cpe_estimator dubhe_cpe_estimator_operand_checks u_operand_checks (
  .clk          (clk),
  .rst_n        (rst_n),
  .symbol_start (cl_valid & cl_first),
  .operand_load (u_operand_gate.enable),
  .product_load (u_product_gate.enable),
  .second_step  (second_step)
);
