module dubhe_derotator (
  input  logic               clk,
  input  logic               test_mode,
  input  logic               stage1_valid,
  input  logic signed [11:0] stage1_i,
  input  logic signed [11:0] stage1_q,
  input  logic signed [15:0] ph_cos,
  input  logic signed [15:0] ph_sin,
  input  logic               cfg_enable,
  output logic signed [15:0] cl_yi,
  output logic signed [15:0] cl_yq
);

  logic               copy_clk;
  logic               carrier_clk;
  logic signed [15:0] minus_next;
  logic signed [15:0] plus_next;
  logic signed [15:0] cos_copy;
  logic signed [15:0] cos_minus_sin;
  logic signed [15:0] cos_plus_sin;
  logic signed [12:0] sum_iq;
  logic signed [26:0] sum_i;
  logic signed [26:0] sum_q;

  // abs(C) + abs(S) is at most 23,170 over the table, so C + S and C - S fit 16 bits
  assign minus_next = ph_cos - ph_sin;
  assign plus_next  = ph_cos + ph_sin;

  // The copies have no reset and are read in every cycle. They are clocked whenever one differs from
  // its source, which is the edge after each far step and, from any start, the first edge.
  dubhe_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      ((cos_copy != ph_cos) | (cos_minus_sin != minus_next) | (cos_plus_sin != plus_next)),
    .test_enable (test_mode),
    .gclk        (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    cos_copy      <= ph_cos;
    cos_minus_sin <= minus_next;
    cos_plus_sin  <= plus_next;
  end

  // I C + Q S and Q C - I S from three products, C (I + Q) - Q (C - S) and
  // C (I + Q) - I (C + S), rounded at bit 11 and kept modulo 2^27
  assign sum_iq = stage1_i + stage1_q;
  assign sum_i = sum_iq * cos_copy - stage1_q * cos_minus_sin + 27'sd1024;
  assign sum_q = sum_iq * cos_copy - stage1_i * cos_plus_sin + 27'sd1024;

  // The result is read only with cl_valid, so it holds while stage 1 has no carrier.
  dubhe_clock_gate u_carrier_gate (
    .clk         (clk),
    .enable      (stage1_valid),
    .test_enable (test_mode),
    .gclk        (carrier_clk)
  );

  // a disabled symbol passes 8 X, the result for phase 0, without waiting
  // for the phase tracker to clear its phase
  always_ff @(posedge carrier_clk) begin
    if (cfg_enable) begin
      cl_yi <= sum_i[26:11];
      cl_yq <= sum_q[26:11];
    end else begin
      cl_yi <= {stage1_i[11], stage1_i, 3'd0};
      cl_yq <= {stage1_q[11], stage1_q, 3'd0};
    end
  end

endmodule
