module dubhe_reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic rst_n_in,
  output logic rst_n_out,
  output logic active,
  output logic active_next
);

  logic run_request;
  logic active_q;
  logic active_d;
  logic active_delayed;
  logic clearing;
  logic clearing_delayed1;
  logic clearing_delayed2;

  dubhe_sync u_sync (
    .clk (clk),
    .d   (rst_n_in),
    .q   (run_request)
  );

  // drain, clear, wake
  // once active has fallen the clear follows two cycles later even if the
  // request has gone away, so a short pulse never leaves the domain stopped
  // but uncleared. a request held low drives every register here to a known
  // value from any start. the clear is stored high-active so that a register
  // file starting at zero still sees a falling edge on rst_n_out.
  assign active_d = run_request & ~clearing & ~clearing_delayed1 & (active_q | clearing_delayed2);

  always_ff @(posedge clk) begin
    active_q          <= active_d;
    active_delayed    <= active_q;
    clearing          <= ~(active_q | active_delayed) & ~(run_request & (clearing | clearing_delayed2));
    clearing_delayed1 <= clearing;
    clearing_delayed2 <= clearing_delayed1;
  end

  // scan bypass
  dubhe_scan_mux u_active_mux (
    .test_mode  (test_mode),
    .test_value (rst_n_in),
    .value      (active_q),
    .out        (active)
  );

  assign rst_n_out = test_mode ? rst_n_in : ~clearing;

  // Scan mode holds active_next high. The registers that take it are then reset straight from
  // rst_n_in, so they differ from active only in the first cycle after that reset ends.
  assign active_next = test_mode | active_d;

endmodule
