module dubhe_deconv_filter_datapath_checks #(
  parameter int KERNEL_TAPS = 3,
  parameter int NEGATIVE_TAPS = 1
) (
  input logic                   clk,
  input logic                   rst_n,
  input logic                   sb_valid,
  input logic [KERNEL_TAPS-1:0] window_valid,
  input logic [KERNEL_TAPS-1:0] keep,
  input logic [17:0]            digits_i [KERNEL_TAPS],
  input logic [17:0]            digits_q [KERNEL_TAPS],
  input logic [19:0]            digits_sum [KERNEL_TAPS],
  input logic [1:0]             stage_valid,
  input logic                   ce_valid,
  input logic                   datapath_load,
  input logic [11:0]            ce_i,
  input logic [11:0]            ce_q,
  input logic [12:0]            ce_index
);

  logic [KERNEL_TAPS-1:0] entry_zero;

  always_comb begin
    for (int tap = 0; tap < KERNEL_TAPS; tap++) begin
      entry_zero[tap] = digits_i[tap] == '0 && digits_q[tap] == '0 && digits_sum[tap] == '0;
    end
  end

  // every stage that holds a carrier, or takes one, loads on the gated clock
  carr_datapath_clock_runs_with_carriers: assert property (
    @(posedge clk) disable iff (!rst_n)
    sb_valid || (|window_valid[NEGATIVE_TAPS:0]) || (|stage_valid) || ce_valid |-> datapath_load);

  // with a carrier in the centre, an entry outside its valid is masked or is the symbol buffer's zero
  carr_window_entry_padded: assert property (
    @(posedge clk) disable iff (!rst_n) window_valid[NEGATIVE_TAPS] |-> &(window_valid | ~keep | entry_zero));

  // the output takes a result only from a valid centre, sums and result
  carr_result_read_while_valid: assert property (
    @(posedge clk) disable iff (!rst_n)
    ce_valid |-> $past(stage_valid[1]) && $past(stage_valid[0], 2) && $past(window_valid[NEGATIVE_TAPS], 3));

  // the output registers hold their zeros while ce_valid is low
  carr_output_zero_while_invalid: assert property (
    @(posedge clk) disable iff (!rst_n) !ce_valid |-> ce_i == 12'd0 && ce_q == 12'd0 && ce_index == 13'd0);

endmodule

bind dubhe_deconv_filter dubhe_deconv_filter_datapath_checks #(
  .KERNEL_TAPS   (KERNEL_TAPS),
  .NEGATIVE_TAPS (NEGATIVE_TAPS)
) u_datapath_checks (
  .clk           (clk),
  .rst_n         (rst_n),
  .sb_valid      (sb_valid),
  .window_valid  (window_valid),
  .keep          (keep),
  .digits_i      (digits_i),
  .digits_q      (digits_q),
  .digits_sum    (digits_sum),
  .stage_valid   (stage_valid),
  .ce_valid      (ce_valid),
  .datapath_load (u_datapath_gate.enable),
  .ce_i          (ce_i),
  .ce_q          (ce_q),
  .ce_index      (ce_index)
);
