module dubhe_derotator (
  input  logic               clk,
  input  logic signed [11:0] port_i,
  input  logic signed [11:0] port_q,
  input  logic signed [11:0] stage1_i,
  input  logic signed [11:0] stage1_q,
  input  logic signed [15:0] ph_cos,
  input  logic signed [15:0] ph_sin,
  input  logic               cfg_enable,
  output logic signed [15:0] cl_yi,
  output logic signed [15:0] cl_yq
);

  logic signed [27:0] i_cos;
  logic signed [27:0] q_sin;
  logic signed [27:0] q_cos;
  logic signed [27:0] i_sin;
  logic signed [28:0] sum_i;
  logic signed [28:0] sum_q;
  logic signed [15:0] cos_for_i;
  logic signed [15:0] cos_for_q;
  logic signed [15:0] sin_for_i;
  logic signed [15:0] sin_for_q;

  // one copy per multiplier keeps the phase tracker's sine and cosine
  // registers within the 16-load limit of the coefficient chain
  always_ff @(posedge clk) begin
    cos_for_i <= ph_cos;
    cos_for_q <= ph_cos;
    sin_for_i <= ph_sin;
    sin_for_q <= ph_sin;
  end

  // products
  always_ff @(posedge clk) begin
    i_cos <= port_i * cos_for_i;
    q_sin <= port_q * sin_for_q;
    q_cos <= port_q * cos_for_q;
    i_sin <= port_i * sin_for_i;
  end

  // sum and round at bit 11
  assign sum_i = 29'(i_cos) + 29'(q_sin) + 29'sd1024;
  assign sum_q = 29'(q_cos) - 29'(i_sin) + 29'sd1024;

  // a disabled symbol passes 8 X, the result for phase 0, without waiting
  // for the phase tracker to clear its phase
  always_ff @(posedge clk) begin
    if (cfg_enable) begin
      cl_yi <= sum_i[26:11];
      cl_yq <= sum_q[26:11];
    end else begin
      cl_yi <= {stage1_i[11], stage1_i, 3'd0};
      cl_yq <= {stage1_q[11], stage1_q, 3'd0};
    end
  end

endmodule
