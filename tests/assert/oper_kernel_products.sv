module dubhe_kernel_product_checks (
  input logic clk,
  input logic rst_n,
  input logic start,
  input logic product_load,
  input logic product_valid,
  input logic ring_load
);

  // product_re and product_im load only after a job's operands and hold otherwise; the rings take
  // them only with product_valid, one edge after such a load
  oper_product_read_with_valid: assert property (
    @(posedge clk) disable iff (!rst_n) ring_load && !start |-> product_valid);

  oper_product_loaded_before_read: assert property (
    @(posedge clk) disable iff (!rst_n) product_valid |-> $past(product_load));

endmodule

bind dubhe_kernel_estimator dubhe_kernel_product_checks u_product_checks (
  .clk           (clk),
  .rst_n         (rst_n),
  .start         (start),
  .product_load  (g_lane[0].u_product_gate.enable),
  .product_valid (g_lane[0].product_valid),
  .ring_load     (g_lane[0].re_enable | g_lane[0].im_enable)
);
