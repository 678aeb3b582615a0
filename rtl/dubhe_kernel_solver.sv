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
  input  logic [11:0]                           cfg_kernel_sig,
  input  logic [KERNEL_TAPS-1:0][35:0]          ke_a_diag,
  input  logic [KERNEL_TAPS-1:0][4:0]           ke_a_diag_sign,
  input  logic [KERNEL_TAPS*(KERNEL_TAPS-1)/2-1:0][35:0] ke_a_re,
  input  logic [KERNEL_TAPS*(KERNEL_TAPS-1)/2-1:0][35:0] ke_a_im,
  input  logic [KERNEL_TAPS-1:0][35:0]          ke_b_re,
  input  logic [KERNEL_TAPS-1:0][35:0]          ke_b_im,
  input  logic [31:0]                           ke_energy,
  input  logic [9:0]                            ke_pilots,
  output logic                                  ks_ok,
  output logic signed [KERNEL_TAPS-2:0][15:0]   ks_c_re,
  output logic signed [KERNEL_TAPS-2:0][15:0]   ks_c_im,
  output logic [15:0]                           ks_j0q,
  output logic                                  ks_pass
);

  // the cofactor solve is laid out for three taps only
  if (KERNEL_TAPS != 3) begin : g_taps_check
    $error("dubhe_kernel_solver supports KERNEL_TAPS = 3 only");
  end

  localparam int LANES = 4;
  localparam int STEPS = 20;
  localparam int FIRST_STEP = 16;

  // x operands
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
  localparam int XNS = 19;
  localparam int XCODES = 20;

  // y operands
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

  // product sign and start value of a job (0, 1024, 64, 63 or c22 2^11)
  localparam int NONE = 0;
  localparam int ADD = 1;
  localparam int SUB = 2;
  localparam int ZERO = 4;
  localparam int COFACTOR = 8;
  localparam int FINAL = 16;
  localparam int TAP = 32;
  localparam int PIVOT = 64;

  // one column a cycle, cycles 16 to 35
  localparam int PROG_X [LANES][STEPS] = '{
    '{XA12R, XA02I, XA22,  XA12R, XA01I, XA11,  XA02I, XA01I, XA00,  XA00,
      XC01R, XC01I, XC11,  XC12I, XC12R, XA00,  XNS,   XJ0,   XA00,  XA00},
    '{XA12R, XA02R, XA22,  XA01R, XA12R, XA11,  XC00,  XC01R, XC01I, XC02R,
      XC02I, XC01R, XC01I, XC11,  XC12R, XC12I, XA00,  XNS,   XA00,  XA00},
    '{XA12R, XA12I, XA22,  XA01R, XA01I, XA00,  XC00,  XC01R, XC01I, XC02R,
      XC02I, XA00,  XC02R, XC02I, XC12R, XC12I, XC22,  XA00,  XNS,   XA00},
    '{XA02R, XA02I, XA22,  XA00,  XC00,  XC01R, XC01I, XC02R, XC02I, XC22,
      XA02R, XA02I, XA12R, XC02R, XC02I, XC12R, XC12I, XC22,  XA00,  XNS}
  };
  localparam int PROG_Y [LANES][STEPS] = '{
    '{YA02R,  YA12I,  YA01R,  YA01R,  YA12I,  YA02R,  YA01R,  YA02R,  YA12I,  YFLOOR,
      YB0R,   YB0I,   YB1R,   YB2I,   YB2R,   YA00,   YRECIP, YRECIP, YA00,   YA00},
    '{YA02I,  YA12I,  YA01I,  YA12I,  YA01I,  YA02I,  YB0R,   YB1R,   YB1I,   YB2R,
      YB2I,   YB0I,   YB0R,   YB1I,   YB2I,   YB2R,   YA00,   YRECIP, YA00,   YA00},
    '{YA12R,  YA12I,  YA11,   YA01R,  YA01I,  YA11,   YB0I,   YB1I,   YB1R,   YB2I,
      YB2R,   YA00,   YB0R,   YB0I,   YB1R,   YB1I,   YB2R,   YA00,   YRECIP, YA00},
    '{YA02R,  YA02I,  YA00,   YA00,   YA00,   YA01R,  YA01I,  YA02R,  YA02I,  YFLOOR,
      YA01R,  YA01I,  YA00,   YB0I,   YB0R,   YB1I,   YB1R,   YB2I,   YA00,   YRECIP}
  };
  localparam int PROG_OP [LANES][STEPS] = '{
    '{ADD+COFACTOR, ADD,          SUB,          ADD+COFACTOR, SUB,          SUB,          ADD+COFACTOR, SUB,          SUB,          SUB+PIVOT,
      ADD+ZERO,     ADD,          ADD,          SUB,          ADD,          NONE,         SUB+TAP,      ADD+FINAL,    NONE,         NONE},
    '{ADD+COFACTOR, SUB,          SUB,          ADD+COFACTOR, ADD,          SUB,          ADD+ZERO,     ADD,          SUB,          ADD,
      SUB,          ADD+ZERO,     SUB,          ADD,          ADD,          ADD,          NONE,         SUB+TAP,      NONE,         NONE},
    '{SUB+COFACTOR, SUB,          ADD,          SUB+COFACTOR, SUB,          ADD,          ADD+ZERO,     ADD,          ADD,          ADD,
      ADD,          NONE,         ADD+ZERO,     ADD,          ADD,          ADD,          ADD,          NONE,         SUB+TAP,      NONE},
    '{SUB+COFACTOR, SUB,          ADD,          NONE,         ADD+ZERO,     ADD,          ADD,          ADD,          ADD,          SUB,
      ADD+COFACTOR, ADD,          SUB,          ADD+ZERO,     SUB,          ADD,          SUB,          ADD,          NONE,         SUB+TAP}
  };

  // normalizer sources, one row a cycle from 15
  localparam int SOURCE_DIAG = 0;
  localparam int SOURCE_RE = 1;
  localparam int SOURCE_IM = 2;
  localparam int SOURCE_B_RE = 3;
  localparam int SOURCE_B_IM = 4;
  localparam int NORM_KIND [5][3] = '{
    '{SOURCE_RE,   SOURCE_IM,   SOURCE_RE},
    '{SOURCE_IM,   SOURCE_DIAG, SOURCE_RE},
    '{SOURCE_IM,   SOURCE_DIAG, SOURCE_DIAG},
    '{SOURCE_B_RE, SOURCE_B_IM, SOURCE_B_RE},
    '{SOURCE_B_IM, SOURCE_B_RE, SOURCE_B_IM}
  };
  localparam int NORM_INDEX [5][3] = '{
    '{1, 1, 2},
    '{2, 2, 0},
    '{0, 1, 0},
    '{0, 0, 1},
    '{1, 2, 2}
  };

  function automatic logic [11:0] recip_entry(input int index);
    return 12'((2 ** 21 + 257 + 2 * index) / (2 * (257 + 2 * index)));
  endfunction

  // sum plus 1024 within 25 bits, so bits 26:25 only repeat the sign
  function automatic logic signed [11:0] cofactor_of(input logic signed [26:0] sum);
    if (!sum[24] && sum[23:22] != 2'b00) begin
      return 12'sd2047;
    end
    if (sum[24] && sum[23:22] != 2'b11) begin
      return -12'sd2048;
    end
    return sum[22:11];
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

  // cycle of the solve from 16 to 36, one-hot, decoded a cycle ahead
  // the reset keeps a cycle that a core reset froze from opening the output gate at the next symbol
  logic [STEPS:0] step_now;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      step_now <= '0;
    end else begin
      for (int step = 0; step <= STEPS; step++) begin
        step_now[step] <= eos_timer == 6'(FIRST_STEP - 1 + step);
      end
    end
  end

  // registers written at one cycle of the solve have a gate of their own
  logic         armed;
  logic [36:15] cycle_enable;
  logic [36:15] cycle_clock;

  assign armed = active & sym_complete;
  assign cycle_enable = {step_now, eos_timer == 6'd15};

  for (genvar cycle = 15; cycle <= 36; cycle++) begin : g_cycle_gate
    if (cycle <= 19 || cycle == 22 || cycle == 25 || cycle == 29 || cycle >= 33) begin : g_gate
      dubhe_clock_gate u_gate (
        .clk         (clk),
        .enable      (armed & cycle_enable[cycle]),
        .test_enable (test_mode),
        .gclk        (cycle_clock[cycle])
      );
    end else begin : g_none
      assign cycle_clock[cycle] = 1'b0;
    end
  end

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

  // sum >> shift saturated to 13 bits, with only the bits that the result needs shifted
  function automatic logic signed [12:0] normalize(input logic signed [35:0] sum, input logic [4:0] shift);
    logic [27:0]  stage16;
    logic [19:0]  stage8;
    logic [15:0]  stage4;
    logic [13:0]  stage2;
    logic [12:0]  field;
    logic [36:12] differs_above;

    stage16 = shift[4] ? 28'(sum >>> 16) : sum[27:0];
    stage8 = shift[3] ? stage16[27:8] : stage16[19:0];
    stage4 = shift[2] ? stage8[19:4] : stage8[15:0];
    stage2 = shift[1] ? stage4[15:2] : stage4[13:0];
    field = shift[0] ? stage2[13:1] : stage2[12:0];
    differs_above[36] = 1'b0;
    differs_above[35] = 1'b0;
    for (int bit_index = 34; bit_index >= 12; bit_index--) begin
      differs_above[bit_index] = differs_above[bit_index + 1] | (sum[bit_index] ^ sum[35]);
    end
    if (differs_above[6'(shift) + 6'd12]) begin
      return sum[35] ? -13'sd4096 : 13'sd4095;
    end
    return field;
  endfunction

  // three normalizers take the fifteen sums over cycles 15 to 19
  logic signed [12:0] normalized [3];

  for (genvar unit = 0; unit < 3; unit++) begin : g_norm
    logic signed [35:0] sum;

    always_comb begin
      sum = '0;
      for (int cycle = 0; cycle < 5; cycle++) begin
        if (eos_timer == 6'(15 + cycle)) begin
          case (NORM_KIND[cycle][unit])
            SOURCE_DIAG: sum = $signed({1'b0, diag_masked[NORM_INDEX[cycle][unit]]});
            SOURCE_RE:   sum = $signed(ke_a_re[NORM_INDEX[cycle][unit]]);
            SOURCE_IM:   sum = $signed(ke_a_im[NORM_INDEX[cycle][unit]]);
            SOURCE_B_RE: sum = $signed(ke_b_re[NORM_INDEX[cycle][unit]]);
            default:     sum = $signed(ke_b_im[NORM_INDEX[cycle][unit]]);
          endcase
        end
      end
    end

    assign normalized[unit] = normalize(sum, norm_shift);
  end

  function automatic logic signed [11:0] sat12(input logic signed [12:0] value);
    if (value > 13'sd2047) begin
      return 12'sd2047;
    end
    if (value < -13'sd2048) begin
      return -12'sd2048;
    end
    return value[11:0];
  endfunction

  // normalized matrix and right-hand side
  logic [10:0]        a00;
  logic [10:0]        a11;
  logic [10:0]        a22;
  logic signed [11:0] a01_re;
  logic signed [11:0] a01_im;
  logic signed [11:0] a02_re;
  logic signed [11:0] a02_im;
  logic signed [11:0] a12_re;
  logic signed [11:0] a12_im;
  logic signed [12:0] b0_re;
  logic signed [12:0] b0_im;
  logic signed [12:0] b1_re;
  logic signed [12:0] b1_im;
  logic signed [12:0] b2_re;
  logic signed [12:0] b2_im;

  always_ff @(posedge cycle_clock[15]) begin
    a02_re <= sat12(normalized[0]);
    a02_im <= sat12(normalized[1]);
    a12_re <= sat12(normalized[2]);
  end

  always_ff @(posedge cycle_clock[16]) begin
    a12_im <= sat12(normalized[0]);
    a22 <= normalized[1][10:0];
    a01_re <= sat12(normalized[2]);
  end

  always_ff @(posedge cycle_clock[17]) begin
    a01_im <= sat12(normalized[0]);
    a11 <= normalized[1][10:0];
    a00 <= normalized[2][10:0];
  end

  always_ff @(posedge cycle_clock[18]) begin
    b0_re <= normalized[0];
    b0_im <= normalized[1];
    b1_re <= normalized[2];
  end

  always_ff @(posedge cycle_clock[19]) begin
    b1_im <= normalized[0];
    b2_re <= normalized[1];
    b2_im <= normalized[2];
  end

  // cofactors, solve state and sources
  logic signed [11:0] c00;
  logic signed [11:0] c11;
  logic signed [11:0] c22;
  logic signed [11:0] c01_re;
  logic signed [11:0] c01_im;
  logic signed [11:0] c02_re;
  logic signed [11:0] c02_im;
  logic signed [11:0] c12_re;
  logic signed [11:0] c12_im;
  logic signed [11:0] scaled;
  logic [10:0]        j0_max;
  logic [11:0]        recip;
  logic [11:0]        floor_clamped;

  logic signed [11:0] x_source [XCODES];
  logic signed [12:0] y_source [YCODES];
  logic signed [26:0] acc [LANES];
  logic signed [11:0] lane_cofactor [LANES];

  assign floor_clamped = (cfg_pivot_floor > 16'd4095) ? 12'd4095 : cfg_pivot_floor[11:0];

  always_comb begin
    x_source[XA00] = $signed({1'b0, a00});
    x_source[XA11] = $signed({1'b0, a11});
    x_source[XA22] = $signed({1'b0, a22});
    x_source[XA01R] = a01_re;
    x_source[XA01I] = a01_im;
    x_source[XA02R] = a02_re;
    x_source[XA02I] = a02_im;
    x_source[XA12R] = a12_re;
    x_source[XA12I] = a12_im;
    x_source[XC00] = c00;
    x_source[XC11] = c11;
    x_source[XC22] = c22;
    x_source[XC01R] = c01_re;
    x_source[XC01I] = c01_im;
    x_source[XC02R] = c02_re;
    x_source[XC02I] = c02_im;
    x_source[XC12R] = c12_re;
    x_source[XC12I] = c12_im;
    x_source[XJ0] = $signed({1'b0, j0_max});
    x_source[XNS] = scaled;
    y_source[YA00] = $signed({2'b0, a00});
    y_source[YA11] = $signed({2'b0, a11});
    y_source[YA22] = $signed({2'b0, a22});
    y_source[YA01R] = 13'(a01_re);
    y_source[YA01I] = 13'(a01_im);
    y_source[YA02R] = 13'(a02_re);
    y_source[YA02I] = 13'(a02_im);
    y_source[YA12R] = 13'(a12_re);
    y_source[YA12I] = 13'(a12_im);
    y_source[YB0R] = b0_re;
    y_source[YB0I] = b0_im;
    y_source[YB1R] = b1_re;
    y_source[YB1I] = b1_im;
    y_source[YB2R] = b2_re;
    y_source[YB2I] = b2_im;
    y_source[YFLOOR] = $signed({1'b0, floor_clamped});
    y_source[YRECIP] = $signed({1'b0, recip});
  end

  // lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [XCODES-1:0] x_select;
    logic [YCODES-1:0] y_select;
    logic              valid;
    logic              sub;
    logic              keep;
    logic              start_cofactor;
    logic              start_final;
    logic              start_tap;
    logic              start_pivot;

    // selects from the program
    always_comb begin
      x_select = '0;
      y_select = '0;
      valid = 1'b0;
      sub = 1'b0;
      keep = 1'b0;
      start_cofactor = 1'b0;
      start_final = 1'b0;
      start_tap = 1'b0;
      start_pivot = 1'b0;
      for (int step = 0; step < STEPS; step++) begin
        if (PROG_OP[lane][step] != NONE) begin
          x_select[PROG_X[lane][step]] = x_select[PROG_X[lane][step]] | step_now[step];
          y_select[PROG_Y[lane][step]] = y_select[PROG_Y[lane][step]] | step_now[step];
          valid = valid | step_now[step];
        end
        if ((PROG_OP[lane][step] & SUB) != 0) begin
          sub = sub | step_now[step];
        end
        if ((PROG_OP[lane][step] & (ADD + SUB)) != 0 && (PROG_OP[lane][step] & (ZERO + COFACTOR + FINAL + TAP + PIVOT)) == 0) begin
          keep = keep | step_now[step];
        end
        if ((PROG_OP[lane][step] & COFACTOR) != 0) begin
          start_cofactor = start_cofactor | step_now[step];
        end
        if ((PROG_OP[lane][step] & FINAL) != 0) begin
          start_final = start_final | step_now[step];
        end
        if ((PROG_OP[lane][step] & TAP) != 0) begin
          start_tap = start_tap | step_now[step];
        end
        if ((PROG_OP[lane][step] & PIVOT) != 0) begin
          start_pivot = start_pivot | step_now[step];
        end
      end
    end

    // operands
    logic signed [11:0] x;
    logic signed [12:0] y;

    always_comb begin
      x = '0;
      for (int code = 0; code < XCODES; code++) begin
        x = x | (x_source[code] & {12{x_select[code]}});
      end
      y = '0;
      for (int code = 0; code < YCODES; code++) begin
        y = y | (y_source[code] & {13{y_select[code]}});
      end
    end

    // multiply and accumulate, where a subtraction inverts the accumulator before the sum and the sum
    // after it, since a - p = ~(~a + p)
    logic signed [24:0] product;
    logic signed [26:0] base;
    logic signed [26:0] acc_next;

    assign product = x * y;

    always_comb begin
      base = acc[lane] & {27{keep}};
      base = base | (start_cofactor ? 27'sd1024 : 27'sd0);
      base = base | (start_final ? 27'sd64 : 27'sd0);
      base = base | (start_tap ? 27'sd63 : 27'sd0);
      base = base | (start_pivot ? 27'(c22) <<< 11 : 27'sd0);
      acc_next = ((base ^ {27{sub}}) + 27'(product)) ^ {27{sub}};
    end

    logic               lane_clock;
    logic signed [26:0] accumulator;

    dubhe_clock_gate u_lane_gate (
      .clk         (clk),
      .enable      (run & valid),
      .test_enable (test_mode),
      .gclk        (lane_clock)
    );

    always_ff @(posedge lane_clock) begin
      accumulator <= acc_next;
    end

    assign acc[lane] = accumulator;

    assign lane_cofactor[lane] = cofactor_of(acc[lane]);
  end

  // cofactor registers
  always_ff @(posedge cycle_clock[19]) begin
    c01_re <= lane_cofactor[0];
    c01_im <= lane_cofactor[1];
    c00 <= lane_cofactor[2];
    c11 <= lane_cofactor[3];
  end

  always_ff @(posedge cycle_clock[22]) begin
    c02_re <= lane_cofactor[0];
    c02_im <= lane_cofactor[1];
    c22 <= lane_cofactor[2];
  end

  always_ff @(posedge cycle_clock[25]) begin
    c12_im <= lane_cofactor[0];
  end

  always_ff @(posedge cycle_clock[29]) begin
    c12_re <= lane_cofactor[3];
  end

  // exponent of the determinant in lane 3
  logic [4:0]  det_length;
  logic        det_regular;
  logic [6:0]  det_index;
  logic [15:0] shift_select_next;
  logic [15:0] shift_select;
  logic        regular;
  logic [11:0] recip_rom [128];

  for (genvar j = 0; j < 128; j++) begin : g_recip
    assign recip_rom[j] = recip_entry(j);
  end

  always_comb begin
    det_length = '0;
    for (int bit_index = 0; bit_index < 25; bit_index++) begin
      if (acc[3][bit_index]) begin
        det_length = 5'(bit_index + 1);
      end
    end
    det_regular = !acc[3][26] && (det_length >= 5'd10);
    det_index = 7'(acc[3] >>> (det_length - 5'd8));
    shift_select_next = '0;
    for (int shift = 0; shift < 16; shift++) begin
      if (det_regular && det_length == 5'(shift + 10)) begin
        shift_select_next[shift] = 1'b1;
      end
    end
  end

  // the reciprocal of an irregular solve multiplies only zeros
  always_ff @(posedge cycle_clock[25]) begin
    regular <= det_regular;
    shift_select <= shift_select_next;
    recip <= recip_rom[det_index];
  end

  // pivots
  logic pivot1_ok;
  logic pivot2_ok;

  always_ff @(posedge gclk) begin
    if (step_now[26 - FIRST_STEP]) begin
      pivot1_ok <= !acc[0][26];
      pivot2_ok <= !acc[3][26];
    end
  end

  // bit n is set when a bit from n to 25 differs from the sign
  function automatic logic [26:11] differs_above(input logic signed [26:0] value);
    logic [26:11] differs;

    differs[26] = 1'b0;
    for (int bit_index = 25; bit_index >= 11; bit_index--) begin
      differs[bit_index] = differs[bit_index + 1] | (value[bit_index] ^ value[26]);
    end
    return differs;
  endfunction

  // numerator scaling, one lane a cycle
  logic [LANES-1:0]   scale_select;
  logic               scale_enable;
  logic signed [26:0] numerator;
  logic [26:11]       numerator_differs;
  logic [10:0]        numerator_field;
  logic               numerator_over;
  logic signed [11:0] numerator_clamped;
  logic               scaled_sign;

  assign scale_select[0] = step_now[31 - FIRST_STEP];
  assign scale_select[1] = step_now[27 - FIRST_STEP] | step_now[32 - FIRST_STEP];
  assign scale_select[2] = step_now[28 - FIRST_STEP] | step_now[33 - FIRST_STEP];
  assign scale_select[3] = step_now[34 - FIRST_STEP];

  // shift by the one-hot select, which is empty for an irregular solve and then gives 0
  always_comb begin
    numerator = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      numerator = numerator | (acc[lane] & {27{scale_select[lane]}});
    end
    numerator_differs = differs_above(numerator);
    numerator_field = '0;
    numerator_over = 1'b0;
    for (int shift = 0; shift < 16; shift++) begin
      numerator_field = numerator_field | (numerator[shift +: 11] & {11{shift_select[shift]}});
      numerator_over = numerator_over | (shift_select[shift] & numerator_differs[shift + 11]);
    end
    if (numerator_over) begin
      numerator_clamped = numerator[26] ? -12'sd2047 : 12'sd2047;
    end else if (numerator[26] && numerator_field == 11'd0 && regular) begin
      numerator_clamped = -12'sd2047;
    end else begin
      numerator_clamped = $signed({numerator[26] & regular, numerator_field});
    end
  end

  assign scale_enable = |scale_select;

  // the sign is held twice, to keep scaled within 16 loads
  always_ff @(posedge gclk) begin
    if (scale_enable) begin
      scaled <= numerator_clamped;
      scaled_sign <= numerator_clamped[11];
    end
  end

  // larger magnitude of the first numerator for the quality figure
  logic [10:0] scaled_magnitude;
  logic [10:0] j0_base;

  assign scaled_magnitude = 11'(scaled_sign ? -scaled : scaled);
  assign j0_base = step_now[28 - FIRST_STEP] ? 11'd0 : j0_max;

  always_ff @(posedge gclk) begin
    if (step_now[28 - FIRST_STEP] || step_now[29 - FIRST_STEP]) begin
      j0_max <= (scaled_magnitude > j0_base) ? scaled_magnitude : j0_base;
    end
  end

  // taps clipped one a cycle as the lanes finish them
  // a tap job subtracts Ns RECIP from 63, which gives -J = (63 - Ns RECIP) >> 7 without a negation
  logic [LANES-1:0]   clip_select;
  logic signed [16:0] clip_limit;
  logic signed [16:0] tap;
  logic signed [15:0] tap_clipped;
  logic signed [15:0] tap_minus_re;
  logic signed [15:0] tap_minus_im;
  logic signed [15:0] tap_plus_re;
  logic               pivot0_ok;

  assign clip_select[0] = step_now[33 - FIRST_STEP];
  assign clip_select[1] = step_now[34 - FIRST_STEP];
  assign clip_select[2] = step_now[35 - FIRST_STEP];
  assign clip_select[3] = step_now[36 - FIRST_STEP];

  assign clip_limit = (cfg_clip > 16'd32767) ? 17'sd32767 : $signed({1'b0, cfg_clip});

  always_comb begin
    tap = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      tap = tap | (acc[lane][23:7] & {17{clip_select[lane]}});
    end
    if (tap > clip_limit) begin
      tap_clipped = 16'(clip_limit);
    end else if (tap < -clip_limit) begin
      tap_clipped = 16'(-clip_limit);
    end else begin
      tap_clipped = tap[15:0];
    end
  end

  always_ff @(posedge cycle_clock[33]) begin
    tap_minus_re <= tap_clipped;
  end

  always_ff @(posedge cycle_clock[34]) begin
    tap_minus_im <= tap_clipped;
  end

  always_ff @(posedge cycle_clock[35]) begin
    tap_plus_re <= tap_clipped;
  end

  // result, with j0q held in lane 0
  logic [15:0] j0q;

  assign j0q = acc[0][22:7];
  assign pivot0_ok = {5'd0, a00} >= cfg_pivot_floor;

  always_ff @(posedge cycle_clock[36] or negedge rst_n) begin
    if (!rst_n) begin
      ks_ok <= 1'b0;
      ks_c_re <= '0;
      ks_c_im <= '0;
      ks_j0q <= '0;
    end else begin
      ks_ok <= pivot0_ok & pivot1_ok & pivot2_ok & regular & (j0q >= cfg_j0_thresh);
      ks_c_re[0] <= tap_minus_re;
      ks_c_im[0] <= tap_minus_im;
      ks_c_re[1] <= tap_plus_re;
      ks_c_im[1] <= tap_clipped;
      ks_j0q <= j0q;
    end
  end

  // significance of the side taps, which reads each -J at the clipper's input
  dubhe_kernel_test u_test (
    .clk            (clk),
    .rst_n          (rst_n),
    .active         (active),
    .test_mode      (test_mode),
    .eos_timer      (eos_timer),
    .sym_complete   (sym_complete),
    .cfg_kernel_sig (cfg_kernel_sig),
    .target_energy  (ke_energy),
    .pilot_count    (ke_pilots),
    .norm_shift     (norm_shift),
    .a00            (a00),
    .a01_re         (a01_re),
    .a01_im         (a01_im),
    .a02_re         (a02_re),
    .a02_im         (a02_im),
    .b0_re          (b0_re),
    .b0_im          (b0_im),
    .b1_re          (b1_re),
    .b1_im          (b1_im),
    .b2_re          (b2_re),
    .b2_im          (b2_im),
    .tap            (tap),
    .ks_pass        (ks_pass)
  );

endmodule
