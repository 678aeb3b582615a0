module dubhe_coef_rotator #(
  parameter int KERNEL_TAPS = 3
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               active,
  input  logic                               test_mode,
  input  logic [5:0]                         eos_timer,
  input  logic                               sym_complete,
  input  logic                               upd_kernel_elig,
  input  logic                               kern_reset,
  input  logic                               ks_ok,
  input  logic [KERNEL_TAPS-2:0][15:0]       ks_c_re,
  input  logic [KERNEL_TAPS-2:0][15:0]       ks_c_im,
  input  logic signed [15:0]                 ph_cos,
  input  logic signed [15:0]                 ph_sin,
  output logic [KERNEL_TAPS-1:0][15:0]       cr_re,
  output logic [KERNEL_TAPS-1:0][15:0]       cr_im,
  output logic                               kernel_in_use,
  output logic                               kern_held
);

  localparam int SIDE_TAPS = KERNEL_TAPS - 1;
  localparam int CENTER    = (KERNEL_TAPS - 1) / 2;

  logic symbol_end;
  logic copy_clk;
  logic product_clk;
  logic output_clk;

  // Each copy of cos and sin feeds exactly one multiplier, to keep every register within 16 loads.
  logic signed [15:0] cos_zero;
  logic signed [15:0] sin_zero;
  logic signed [15:0] cos_re [SIDE_TAPS];
  logic signed [15:0] sin_re [SIDE_TAPS];
  logic signed [15:0] cos_im [SIDE_TAPS];
  logic signed [15:0] sin_im [SIDE_TAPS];
  logic        [1:0]  reset_copy [SIDE_TAPS];
  logic        [1:0]  update_copy [SIDE_TAPS];

  logic signed [15:0] kernel_re [SIDE_TAPS];
  logic signed [15:0] kernel_im [SIDE_TAPS];
  logic signed [15:0] next_re [SIDE_TAPS];
  logic signed [15:0] next_im [SIDE_TAPS];
  logic signed [25:0] re_low [SIDE_TAPS];
  logic signed [25:0] re_high [SIDE_TAPS];
  logic signed [25:0] im_low [SIDE_TAPS];
  logic signed [25:0] im_high [SIDE_TAPS];
  logic signed [15:0] rotated_re [SIDE_TAPS];
  logic signed [15:0] rotated_im [SIDE_TAPS];
  logic [2*SIDE_TAPS-1:0] kernel_nonzero;

  assign symbol_end = active & sym_complete;

  // copies, edge 29
  dubhe_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (symbol_end & (eos_timer == 6'd28)),
    .test_enable (test_mode),
    .gclk        (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    cos_zero <= ph_cos;
    sin_zero <= ph_sin;
    for (int j = 0; j < SIDE_TAPS; j++) begin
      cos_re[j]      <= ph_cos;
      sin_re[j]      <= ph_sin;
      cos_im[j]      <= ph_cos;
      sin_im[j]      <= ph_sin;
      reset_copy[j]  <= {2{kern_reset}};
      update_copy[j] <= {2{upd_kernel_elig}};
    end
  end

  // kernel in force and first product stage, edge 40
  dubhe_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (symbol_end & (eos_timer == 6'd39)),
    .test_enable (test_mode),
    .gclk        (product_clk)
  );

  always_comb begin
    for (int j = 0; j < SIDE_TAPS; j++) begin
      next_re[j] = kernel_re[j];
      next_im[j] = kernel_im[j];
      if (reset_copy[j][0]) begin
        next_re[j] = 16'sd0;
      end else if (update_copy[j][0] & ks_ok) begin
        next_re[j] = $signed(ks_c_re[j]);
      end
      if (reset_copy[j][1]) begin
        next_im[j] = 16'sd0;
      end else if (update_copy[j][1] & ks_ok) begin
        next_im[j] = $signed(ks_c_im[j]);
      end
    end
  end

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < SIDE_TAPS; j++) begin
        kernel_re[j] <= 16'sd0;
        kernel_im[j] <= 16'sd0;
      end
    end else begin
      for (int j = 0; j < SIDE_TAPS; j++) begin
        kernel_re[j] <= next_re[j];
        kernel_im[j] <= next_im[j];
      end
    end
  end

  // split cos and sin into a signed high byte and an unsigned low byte
  always_ff @(posedge product_clk) begin
    for (int j = 0; j < SIDE_TAPS; j++) begin
      re_low[j]  <= 26'(next_re[j] * $signed({1'b0, cos_re[j][7:0]})) + 26'(next_im[j] * $signed({1'b0, sin_re[j][7:0]}));
      re_high[j] <= 26'(next_re[j] * $signed(cos_re[j][15:8])) + 26'(next_im[j] * $signed(sin_re[j][15:8]));
      im_low[j]  <= 26'(next_im[j] * $signed({1'b0, cos_im[j][7:0]})) - 26'(next_re[j] * $signed({1'b0, sin_im[j][7:0]}));
      im_high[j] <= 26'(next_im[j] * $signed(cos_im[j][15:8])) - 26'(next_re[j] * $signed(sin_im[j][15:8]));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kern_held <= 1'b0;
    end else begin
      kern_held <= symbol_end & (eos_timer == 6'd39) & upd_kernel_elig & ~ks_ok;
    end
  end

  // round, saturate and register every tap, edge 41
  for (genvar j = 0; j < SIDE_TAPS; j++) begin : g_round
    logic signed [33:0] sum_re;
    logic signed [33:0] sum_im;
    logic signed [19:0] scaled_re;
    logic signed [19:0] scaled_im;

    assign sum_re    = 34'(re_high[j]) * 34'sd256 + 34'(re_low[j]) + 34'sd8192;
    assign sum_im    = 34'(im_high[j]) * 34'sd256 + 34'(im_low[j]) + 34'sd8192;
    assign scaled_re = 20'(sum_re >>> 14);
    assign scaled_im = 20'(sum_im >>> 14);

    assign rotated_re[j] = (scaled_re > 20'sd32767) ? 16'sd32767 : (scaled_re < -20'sd32768) ? -16'sd32768 : 16'(scaled_re);
    assign rotated_im[j] = (scaled_im > 20'sd32767) ? 16'sd32767 : (scaled_im < -20'sd32768) ? -16'sd32768 : 16'(scaled_im);

    assign kernel_nonzero[2*j]     = kernel_re[j] != 16'sd0;
    assign kernel_nonzero[2*j + 1] = kernel_im[j] != 16'sd0;
  end

  dubhe_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (symbol_end & (eos_timer == 6'd40)),
    .test_enable (test_mode),
    .gclk        (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      cr_re         <= '0;
      cr_im         <= '0;
      cr_re[CENTER] <= 16'd16384;
      kernel_in_use <= 1'b0;
    end else begin
      cr_re[CENTER] <= cos_zero;
      cr_im[CENTER] <= -sin_zero;
      for (int j = 0; j < SIDE_TAPS; j++) begin
        cr_re[(j < CENTER) ? j : j + 1] <= rotated_re[j];
        cr_im[(j < CENTER) ? j : j + 1] <= rotated_im[j];
      end
      kernel_in_use <= |kernel_nonzero;
    end
  end

endmodule
