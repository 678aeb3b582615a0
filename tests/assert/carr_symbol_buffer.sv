module dubhe_symbol_buffer_carrier_checks (
  input logic        clk,
  input logic        rst_n,
  input logic        stage_load,
  input logic        pair_load,
  input logic        stage_full,
  input logic        sb_valid,
  input logic [11:0] sb_xi,
  input logic [11:0] sb_xq
);

  // a stage loaded by a flush takes the held bus into its high half, which the write mask leaves out
  carr_flushed_high_half_masked: assert property (
    @(posedge clk) disable iff (!rst_n) stage_load && !pair_load |=> !stage_full);

  // the filter's window pads a symbol's last carrier with this zero
  carr_buffer_output_zero_while_idle: assert property (
    @(posedge clk) disable iff (!rst_n) !sb_valid |-> sb_xi == 12'd0 && sb_xq == 12'd0);

endmodule

bind dubhe_symbol_buffer dubhe_symbol_buffer_carrier_checks u_carrier_checks (
  .clk        (clk),
  .rst_n      (rst_n),
  .stage_load (stage_load),
  .pair_load  (pair_load),
  .stage_full (stage_full),
  .sb_valid   (sb_valid),
  .sb_xi      (sb_xi),
  .sb_xq      (sb_xq)
);
