module dubhe_kernel_solver #(
  parameter int KERNEL_TAPS = 3
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  active,
  input  logic                                  test_mode,
  input  logic [5:0]                            eos_timer,
  input  logic                                  sym_complete,
  input  logic [15:0]                           cfg_pivot_floor,
  input  logic [15:0]                           cfg_j0_thresh,
  input  logic [15:0]                           cfg_clip,
  input  logic [KERNEL_TAPS-1:0][35:0]          ke_a_diag,
  input  logic [KERNEL_TAPS-1:0][4:0]           ke_a_diag_sign,
  input  logic [KERNEL_TAPS*(KERNEL_TAPS-1)/2-1:0][35:0] ke_a_re,
  input  logic [KERNEL_TAPS*(KERNEL_TAPS-1)/2-1:0][35:0] ke_a_im,
  input  logic [KERNEL_TAPS-1:0][35:0]          ke_b_re,
  input  logic [KERNEL_TAPS-1:0][35:0]          ke_b_im,
  output logic                                  ks_ok,
  output logic signed [KERNEL_TAPS-2:0][15:0]   ks_c_re,
  output logic signed [KERNEL_TAPS-2:0][15:0]   ks_c_im,
  output logic [15:0]                           ks_j0q
);

  // the cofactor solve is laid out for three taps only
  if (KERNEL_TAPS != 3) begin : g_taps_check
    $error("dubhe_kernel_solver supports KERNEL_TAPS = 3 only");
  end

  localparam int LANES = 8;
  localparam int STEPS = 11;

  // operand codes: x side
  localparam int XA00 = 0;
  localparam int XA11 = 1;
  localparam int XA22 = 2;
  localparam int XA01R = 3;
  localparam int XA01I = 4;
  localparam int XA02R = 5;
  localparam int XA02I = 6;
  localparam int XA12R = 7;
  localparam int XA12I = 8;
  localparam int XC00 = 9;
  localparam int XC11 = 10;
  localparam int XC22 = 11;
  localparam int XC01R = 12;
  localparam int XC01I = 13;
  localparam int XC02R = 14;
  localparam int XC02I = 15;
  localparam int XC12R = 16;
  localparam int XC12I = 17;
  localparam int XJ0 = 18;
  localparam int XN1R = 19;
  localparam int XN1I = 20;
  localparam int XN2R = 21;
  localparam int XN2I = 22;
  localparam int XCODES = 23;

  // operand codes: y side
  localparam int YA00 = 0;
  localparam int YA11 = 1;
  localparam int YA22 = 2;
  localparam int YA01R = 3;
  localparam int YA01I = 4;
  localparam int YA02R = 5;
  localparam int YA02I = 6;
  localparam int YA12R = 7;
  localparam int YA12I = 8;
  localparam int YB0R = 9;
  localparam int YB0I = 10;
  localparam int YB1R = 11;
  localparam int YB1I = 12;
  localparam int YB2R = 13;
  localparam int YB2I = 14;
  localparam int YFLOOR = 15;
  localparam int YRECIP = 16;
  localparam int YCODES = 17;

  // term flags
  localparam int NONE = 0;
  localparam int ADD = 1;
  localparam int SUB = 2;
  localparam int FIRST = 4;

  localparam int STEP_TIME [STEPS] = '{16, 17, 18, 19, 20, 21, 22, 23, 24, 25, 29};

  // program: x code, y code, flags for every lane and step
  localparam int PROG_X [LANES][STEPS] = '{
    '{XA11,  XA12R, XA12I, XA00,  XA00,  XC00,  XC01R, XC01I, XC02R, XC02I, XJ0},
    '{XA00,  XA02R, XA02I, XA00,  XA00,  XC00,  XC01R, XC01I, XC02R, XC02I, XN1R},
    '{XA00,  XA01R, XA01I, XA00,  XA00,  XC00,  XC01R, XC01I, XC02R, XC02I, XN1I},
    '{XA02R, XA02I, XA01R, XA00,  XA00,  XC01R, XC01I, XC11,  XC12R, XC12I, XN2R},
    '{XA02I, XA02R, XA01I, XA00,  XA00,  XC01R, XC01I, XC11,  XC12R, XC12I, XN2I},
    '{XA01R, XA01I, XA02R, XA00,  XA00,  XC02R, XC02I, XC22,  XC12R, XC12I, XA00},
    '{XA01R, XA01I, XA02I, XA00,  XA00,  XC02R, XC02I, XC22,  XC12R, XC12I, XA00},
    '{XA02R, XA02I, XA00,  XA02I, XA02R, XA00,  XA00,  XC22,  XA00,  XA00,  XA00}
  };
  localparam int PROG_Y [LANES][STEPS] = '{
    '{YA22,  YA12R, YA12I, YA00,  YA00,  YA00,  YA01R, YA01I, YA02R, YA02I, YRECIP},
    '{YA22,  YA02R, YA02I, YA00,  YA00,  YB0R,  YB1R,  YB1I,  YB2R,  YB2I,  YRECIP},
    '{YA11,  YA01R, YA01I, YA00,  YA00,  YB0I,  YB1I,  YB1R,  YB2I,  YB2R,  YRECIP},
    '{YA12R, YA12I, YA22,  YA00,  YA00,  YB0R,  YB0I,  YB1R,  YB2R,  YB2I,  YRECIP},
    '{YA12R, YA12I, YA22,  YA00,  YA00,  YB0I,  YB0R,  YB1I,  YB2I,  YB2R,  YRECIP},
    '{YA12R, YA12I, YA11,  YA00,  YA00,  YB0R,  YB0I,  YB2R,  YB1R,  YB1I,  YA00},
    '{YA12I, YA12R, YA11,  YA00,  YA00,  YB0I,  YB0R,  YB2I,  YB1I,  YB1R,  YA00},
    '{YA01R, YA01I, YA12R, YA01R, YA01I, YA12I, YFLOOR, YFLOOR, YA00, YA00,  YA00}
  };
  localparam int PROG_F [LANES][STEPS] = '{
    '{ADD+FIRST, SUB, SUB, NONE, NONE, ADD+FIRST, ADD, ADD, ADD, ADD, ADD+FIRST},
    '{ADD+FIRST, SUB, SUB, NONE, NONE, ADD+FIRST, ADD, SUB, ADD, SUB, ADD+FIRST},
    '{ADD+FIRST, SUB, SUB, NONE, NONE, ADD+FIRST, ADD, ADD, ADD, ADD, ADD+FIRST},
    '{ADD+FIRST, ADD, SUB, NONE, NONE, ADD+FIRST, ADD, ADD, ADD, SUB, ADD+FIRST},
    '{ADD+FIRST, SUB, SUB, NONE, NONE, ADD+FIRST, SUB, ADD, ADD, ADD, ADD+FIRST},
    '{ADD+FIRST, SUB, SUB, NONE, NONE, ADD+FIRST, ADD, ADD, ADD, ADD, NONE},
    '{ADD+FIRST, ADD, SUB, NONE, NONE, ADD+FIRST, SUB, ADD, ADD, SUB, NONE},
    '{ADD+FIRST, ADD, SUB, ADD+FIRST, SUB, SUB, ADD+FIRST, ADD+FIRST, NONE, NONE, NONE}
  };

  function automatic logic [11:0] recip_entry(input int index);
    return 12'((2 ** 21 + 257 + 2 * index) / (2 * (257 + 2 * index)));
  endfunction

  function automatic logic signed [11:0] sat12(input logic signed [35:0] value);
    if (value > 36'sd2047) begin
      return 12'sd2047;
    end
    if (value < -36'sd2048) begin
      return -12'sd2048;
    end
    return value[11:0];
  endfunction

  function automatic logic signed [12:0] sat13(input logic signed [35:0] value);
    if (value > 36'sd4095) begin
      return 13'sd4095;
    end
    if (value < -36'sd4096) begin
      return -13'sd4096;
    end
    return value[12:0];
  endfunction

  logic gclk;
  logic run;

  // solver clock around the symbol end
  assign run = active & sym_complete & (eos_timer >= 6'd15) & (eos_timer <= 6'd36);

  dubhe_clock_gate u_gate (
    .clk         (clk),
    .enable      (run),
    .test_enable (test_mode),
    .gclk        (gclk)
  );

  // block normalization
  logic [34:0] diag_masked [3];
  logic [34:0] diag_or;
  logic [5:0]  diag_length;
  logic [4:0]  norm_shift;

  // a negative diagonal counts as zero; each sign copy masks 7 bits
  always_comb begin
    diag_or = '0;
    for (int i = 0; i < 3; i++) begin
      for (int bit_index = 0; bit_index < 35; bit_index++) begin
        diag_masked[i][bit_index] = ke_a_diag[i][bit_index] & !ke_a_diag_sign[i][bit_index / 7];
      end
      diag_or = diag_or | diag_masked[i];
    end
    diag_length = '0;
    for (int bit_index = 0; bit_index < 35; bit_index++) begin
      if (diag_or[bit_index]) begin
        diag_length = 6'(bit_index + 1);
      end
    end
    norm_shift = (diag_length > 6'd11) ? 5'(diag_length - 6'd11) : 5'd0;
  end

  logic signed [11:0] a_diag [3];
  logic signed [11:0] a_re [3];
  logic signed [11:0] a_im [3];
  logic signed [12:0] b_re [3];
  logic signed [12:0] b_im [3];

  always_ff @(posedge gclk) begin
    if (eos_timer == 6'd15) begin
      for (int i = 0; i < 3; i++) begin
        a_diag[i] <= sat12($signed({1'b0, diag_masked[i]}) >>> norm_shift);
        a_re[i] <= sat12($signed(ke_a_re[i]) >>> norm_shift);
        a_im[i] <= sat12($signed(ke_a_im[i]) >>> norm_shift);
        b_re[i] <= sat13($signed(ke_b_re[i]) >>> norm_shift);
        b_im[i] <= sat13($signed(ke_b_im[i]) >>> norm_shift);
      end
    end
  end

  // lanes
  logic signed [11:0] op_x [LANES];
  logic               op_x_lsb [LANES];
  logic               op_x_sign [LANES];
  logic signed [12:0] op_y_low [LANES];
  logic signed [12:0] op_y_high [LANES];
  logic               op_valid [LANES];
  logic               op_sub [LANES];
  logic               op_first [LANES];
  logic               op_round [LANES];
  logic signed [24:0] product [LANES];
  logic               product_valid [LANES];
  logic               product_sub [LANES];
  logic               product_first [LANES];
  logic               product_round [LANES];
  logic signed [27:0] acc [LANES];
  logic               acc_sign [1:6];

  logic signed [11:0] x_source [XCODES];
  logic signed [12:0] y_source [YCODES];
  logic signed [11:0] cofactor_now [LANES];
  logic signed [11:0] cofactor [9];
  logic signed [11:0] scaled [6];
  logic signed [11:0] j0_max;
  logic [6:0]         recip_index;
  logic [11:0]        recip;
  logic [11:0]        recip_rom [128];
  logic [11:0]        floor_clamped;

  for (genvar j = 0; j < 128; j++) begin : g_recip
    assign recip_rom[j] = recip_entry(j);
  end

  assign recip = recip_rom[recip_index];
  assign floor_clamped = (cfg_pivot_floor > 16'd4095) ? 12'd4095 : cfg_pivot_floor[11:0];

  // cofactor rounding
  for (genvar lane = 0; lane < LANES; lane++) begin : g_cofactor
    assign cofactor_now[lane] = sat12((36'(acc[lane]) + 36'sd1024) >>> 11);
  end

  // lane 7 finishes the imaginary part of C12 three cycles after the others
  always_ff @(posedge gclk) begin
    if (eos_timer == 6'd21) begin
      for (int k = 0; k < LANES; k++) begin
        cofactor[k] <= cofactor_now[k];
      end
    end
    if (eos_timer == 6'd24) begin
      cofactor[8] <= cofactor_now[7];
    end
  end

  // magnitude for the quality figure
  always_comb begin
    logic signed [11:0] magnitude_re;
    logic signed [11:0] magnitude_im;
    magnitude_re = scaled[0][11] ? -scaled[0] : scaled[0];
    magnitude_im = scaled[1][11] ? -scaled[1] : scaled[1];
    j0_max = (magnitude_re > magnitude_im) ? magnitude_re : magnitude_im;
  end

  always_comb begin
    logic use_now;
    use_now = (eos_timer == 6'd21);
    x_source[XA00] = a_diag[0];
    x_source[XA11] = a_diag[1];
    x_source[XA22] = a_diag[2];
    x_source[XA01R] = a_re[0];
    x_source[XA01I] = a_im[0];
    x_source[XA02R] = a_re[1];
    x_source[XA02I] = a_im[1];
    x_source[XA12R] = a_re[2];
    x_source[XA12I] = a_im[2];
    for (int k = 0; k < LANES; k++) begin
      x_source[XC00 + k] = use_now ? cofactor_now[k] : cofactor[k];
    end
    x_source[XC12I] = cofactor[8];
    x_source[XJ0] = j0_max;
    x_source[XN1R] = scaled[2];
    x_source[XN1I] = scaled[3];
    x_source[XN2R] = scaled[4];
    x_source[XN2I] = scaled[5];
    for (int k = 0; k < 9; k++) begin
      y_source[k] = 13'(x_source[k]);
    end
    for (int k = 0; k < 3; k++) begin
      y_source[YB0R + 2 * k] = b_re[k];
      y_source[YB0I + 2 * k] = b_im[k];
    end
    y_source[YFLOOR] = $signed({1'b0, floor_clamped});
    y_source[YRECIP] = $signed({1'b0, recip});
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic signed [11:0] x_next;
    logic signed [12:0] y_next;
    logic               valid_next;
    logic               sub_next;
    logic               first_next;
    logic               round_next;

    always_comb begin
      x_next = '0;
      y_next = '0;
      valid_next = 1'b0;
      sub_next = 1'b0;
      first_next = 1'b0;
      round_next = 1'b0;
      for (int step = 0; step < STEPS; step++) begin
        if (eos_timer == 6'(STEP_TIME[step]) && PROG_F[lane][step] != NONE) begin
          x_next = x_source[PROG_X[lane][step]];
          y_next = y_source[PROG_Y[lane][step]];
          valid_next = 1'b1;
          sub_next = (PROG_F[lane][step] & SUB) != 0;
          first_next = (PROG_F[lane][step] & FIRST) != 0;
          round_next = (step == STEPS - 1);
        end
      end
    end

    // operands, y and the end bits of x held twice to halve their loads
    always_ff @(posedge gclk) begin
      op_x[lane] <= x_next;
      op_x_lsb[lane] <= x_next[0];
      op_x_sign[lane] <= x_next[11];
      op_y_low[lane] <= y_next;
      op_y_high[lane] <= y_next;
      op_valid[lane] <= valid_next;
      op_sub[lane] <= sub_next;
      op_first[lane] <= first_next;
      op_round[lane] <= round_next;
    end

    // the end bits of x enter as gated copies of y, since synthesis otherwise gives them up to 30 loads
    logic signed [18:0] low_product;
    logic signed [18:0] high_product;
    logic signed [12:0] lsb_term;
    logic signed [12:0] sign_term;

    assign low_product = $signed({1'b0, op_x[lane][5:1]}) * op_y_low[lane];
    assign high_product = $signed({1'b0, op_x[lane][10:6]}) * op_y_high[lane];
    assign lsb_term = {op_y_high[lane][12:7] & {6{op_x_lsb[lane]}}, op_y_low[lane][6:0] & {7{op_x[lane][0]}}};
    assign sign_term = {op_y_high[lane][12:7] & {6{op_x_sign[lane]}}, op_y_low[lane][6:0] & {7{op_x[lane][11]}}};

    always_ff @(posedge gclk) begin
      product[lane] <= 25'(lsb_term) + (25'(low_product) <<< 1) + (25'(high_product) <<< 6) - (25'(sign_term) <<< 11);
      product_valid[lane] <= op_valid[lane];
      product_sub[lane] <= op_sub[lane];
      product_first[lane] <= op_first[lane];
      product_round[lane] <= op_round[lane];
    end

    // accumulate
    logic signed [27:0] acc_next;

    assign acc_next = (product_first[lane] ? 28'sd0 : acc[lane])
                    + (product_sub[lane] ? -28'(product[lane]) : 28'(product[lane]))
                    + (product_round[lane] ? 28'sd64 : 28'sd0);

    always_ff @(posedge gclk) begin
      if (product_valid[lane]) begin
        acc[lane] <= acc_next;
      end
    end

    // the numerator scaling takes the sign from a copy, to keep the accumulator within 16 loads
    if (lane >= 1 && lane <= 6) begin : g_sign
      always_ff @(posedge gclk) begin
        if (product_valid[lane]) begin
          acc_sign[lane] <= acc_next[27];
        end
      end
    end
  end

  // pivot checks
  logic pivot1_ok;
  logic pivot2_ok;

  always_ff @(posedge gclk) begin
    if (eos_timer == 6'd25) begin
      pivot1_ok <= (36'(cofactor[2]) <<< 11) >= 36'(acc[7]);
    end
    if (eos_timer == 6'd28) begin
      pivot2_ok <= acc[0] >= acc[7];
    end
  end

  // reciprocal index and scaled numerators
  logic [4:0]  det_length;
  logic        det_regular;
  logic [4:0]  det_shift;
  logic        regular;

  always_comb begin
    det_length = '0;
    for (int bit_index = 0; bit_index < 27; bit_index++) begin
      if (acc[0][bit_index]) begin
        det_length = 5'(bit_index + 1);
      end
    end
    det_regular = !acc[0][27] && (det_length >= 5'd10);
    det_shift = det_length - 5'd10;
  end

  always_ff @(posedge gclk) begin
    if (eos_timer == 6'd28) begin
      regular <= det_regular;
      recip_index <= det_regular ? 7'(acc[0] >>> (det_shift + 5'd2)) : 7'd0;
      for (int k = 0; k < 6; k++) begin
        logic signed [27:0] shifted;
        shifted = $signed({acc_sign[k + 1], acc[k + 1][26:0]}) >>> det_shift;
        if (!det_regular) begin
          scaled[k] <= '0;
        end else if (shifted > 28'sd2047) begin
          scaled[k] <= 12'sd2047;
        end else if (shifted < -28'sd2047) begin
          scaled[k] <= -12'sd2047;
        end else begin
          scaled[k] <= shifted[11:0];
        end
      end
    end
  end

  // result
  logic signed [16:0] clip_limit;
  logic signed [16:0] tap [4];
  logic signed [15:0] tap_clipped [4];
  logic               pivot0_ok;
  logic [15:0]        j0q_next;

  assign clip_limit = (cfg_clip > 16'd32767) ? 17'sd32767 : $signed({1'b0, cfg_clip});
  assign pivot0_ok = {4'd0, a_diag[0]} >= cfg_pivot_floor;
  assign j0q_next = 16'(acc[0] >>> 7);

  for (genvar k = 0; k < 4; k++) begin : g_clip
    always_comb begin
      tap[k] = -17'(acc[k + 1] >>> 7);
      if (tap[k] > clip_limit) begin
        tap_clipped[k] = 16'(clip_limit);
      end else if (tap[k] < -clip_limit) begin
        tap_clipped[k] = 16'(-clip_limit);
      end else begin
        tap_clipped[k] = tap[k][15:0];
      end
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      ks_ok <= 1'b0;
      ks_c_re <= '0;
      ks_c_im <= '0;
      ks_j0q <= '0;
    end else if (eos_timer == 6'd36) begin
      ks_ok <= pivot0_ok & pivot1_ok & pivot2_ok & regular & (j0q_next >= cfg_j0_thresh);
      ks_c_re[0] <= tap_clipped[0];
      ks_c_im[0] <= tap_clipped[1];
      ks_c_re[1] <= tap_clipped[2];
      ks_c_im[1] <= tap_clipped[3];
      ks_j0q <= j0q_next;
    end
  end

endmodule
