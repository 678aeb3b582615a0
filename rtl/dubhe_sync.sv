module dubhe_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  // no clear: the raw reset is sampled here, and a clear would make its
  // assertion asynchronous again
  logic sync_stage1;

  always_ff @(posedge clk) begin
    sync_stage1 <= d;
    q           <= sync_stage1;
  end

endmodule
