module dubhe_kernel_estimator_result_checks (
  input logic clk,
  input logic rst_n,
  input logic cl_valid,
  input logic window_load,
  input logic store_load
);

  // The derotator's cl_yi and cl_yq hold while stage 1 has no carrier, so the window and the
  // channel store's write value may take them only with cl_valid, the edge after stage 1.
  rare_result_read_with_valid: assert property (
    @(posedge clk) disable iff (!rst_n) window_load || store_load |-> cl_valid);

endmodule

bind dubhe_kernel_estimator dubhe_kernel_estimator_result_checks u_result_checks (
  .clk         (clk),
  .rst_n       (rst_n),
  .cl_valid    (cl_valid),
  .window_load (u_carrier_gate.enable),
  .store_load  (u_pilot_gate.enable)
);
