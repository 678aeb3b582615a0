module dubhe_input_stage_carrier_checks (
  input logic clk,
  input logic rst_n,
  input logic stage1_valid,
  input logic cl_valid,
  input logic classified_load,
  input logic continual,
  input logic derotated_load,
  input logic operand_load,
  input logic even_load,
  input logic pair_load
);

  // stage1_i, stage1_q and stage1_index hold while stage 1 has no carrier
  carr_stage1_read_while_valid: assert property (
    @(posedge clk) disable iff (!rst_n) classified_load || continual |-> stage1_valid);

  // the derotator loads from stage 1 in every cycle, and the kernel estimator takes its result on the next
  carr_derotated_read_while_valid: assert property (
    @(posedge clk) disable iff (!rst_n) derotated_load |-> $past(stage1_valid));

  // cl_xi, cl_xq and cl_index hold while the classified bus has no carrier
  carr_classified_read_while_valid: assert property (
    @(posedge clk) disable iff (!rst_n) operand_load || even_load || pair_load |-> cl_valid);

endmodule

bind dubhe_cpe dubhe_input_stage_carrier_checks u_carrier_checks (
  .clk             (clk),
  .rst_n           (core_rst_n),
  .stage1_valid    (u_input_stage.stage1_valid),
  .cl_valid        (u_input_stage.cl_valid),
  .classified_load (u_input_stage.u_carrier_gate.enable),
  .continual       (u_classifier.continual),
  .derotated_load  (u_kernel_estimator.u_carrier_gate.enable | u_kernel_estimator.u_pilot_gate.enable),
  .operand_load    (u_cpe_estimator.u_operand_gate.enable | u_cpe_estimator.u_write_gate.enable),
  .even_load       (u_symbol_buffer.even_load),
  .pair_load       (u_symbol_buffer.pair_load)
);
