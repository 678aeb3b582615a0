module dubhe_kernel_test (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               active,
  input  logic               test_mode,
  input  logic [5:0]         eos_timer,
  input  logic               sym_complete,
  input  logic [11:0]        cfg_kernel_sig,
  input  logic [31:0]        target_energy,
  input  logic [9:0]         pilot_count,
  input  logic [4:0]         norm_shift,
  input  logic [1:0]         norm_a00_low,
  input  logic [10:0]        a00,
  input  logic signed [11:0] a01_re,
  input  logic signed [11:0] a01_im,
  input  logic signed [11:0] a02_re,
  input  logic signed [11:0] a02_im,
  input  logic signed [12:0] b0_re,
  input  logic signed [12:0] b0_im,
  input  logic signed [12:0] b1_re,
  input  logic signed [12:0] b1_im,
  input  logic signed [12:0] b2_re,
  input  logic signed [12:0] b2_im,
  input  logic [3:0][16:0]   lane_tap,
  output logic               ks_pass
);

  localparam int FIRST_STEP = 16;
  localparam int LAST_STEP = 38;
  localparam int STEPS = LAST_STEP - FIRST_STEP + 1;
  localparam int MAC_FIRST = 19;
  localparam int MAC_STEPS = 18;

  // x operands
  localparam int XB0R = 0;
  localparam int XB0I = 1;
  localparam int XA00 = 2;
  localparam int XA01R = 3;
  localparam int XA01I = 4;
  localparam int XA02R = 5;
  localparam int XA02I = 6;
  localparam int XUMR = 7;
  localparam int XUMI = 8;
  localparam int XUPR = 9;
  localparam int XUPI = 10;
  localparam int XCODES = 11;

  // y operands
  localparam int YB0R = 0;
  localparam int YB0I = 1;
  localparam int YB1R = 2;
  localparam int YB1I = 3;
  localparam int YB2R = 4;
  localparam int YB2I = 5;
  localparam int YLANE0 = 6;
  localparam int YLANE1 = 7;
  localparam int YLANE2 = 8;
  localparam int YLANE3 = 9;
  localparam int YCODES = 10;

  // product sign, and a load in place of the accumulator
  localparam int ADD = 0;
  localparam int SUB = 1;
  localparam int LOAD = 2;

  // one product a cycle, cycles 19 to 36
  localparam int PROG_X [MAC_STEPS] = '{
    XB0R,  XB0I,  XA00,  XA01R, XA01I, XA00,  XA01R, XA01I, XA00,
    XA02R, XA02I, XA00,  XA02R, XA02I, XUMR,  XUMI,  XUPR,  XUPI
  };
  localparam int PROG_Y [MAC_STEPS] = '{
    YB0R,   YB0I,   YB1R,   YB0R,   YB0I,   YB1I,   YB0I,   YB0R,   YB2R,
    YB0R,   YB0I,   YB2I,   YB0I,   YB0R,   YLANE0, YLANE1, YLANE2, YLANE3
  };
  localparam int PROG_OP [MAC_STEPS] = '{
    ADD+LOAD, ADD,      ADD+LOAD, SUB,      SUB,      ADD+LOAD, SUB,      ADD,      ADD+LOAD,
    SUB,      SUB,      ADD+LOAD, SUB,      ADD,      SUB+LOAD, SUB,      SUB,      SUB
  };

  logic symbol_end;
  logic gclk;
  logic run;

  assign symbol_end = active & sym_complete;
  assign run = symbol_end & (eos_timer >= 6'(FIRST_STEP - 1)) & (eos_timer <= 6'(LAST_STEP));

  dubhe_clock_gate u_gate (
    .clk         (clk),
    .enable      (run),
    .test_enable (test_mode),
    .gclk        (gclk)
  );

  // cycle of the test from 16 to 38, one-hot, decoded a cycle ahead
  logic [STEPS-1:0] step;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
    end else begin
      for (int index = 0; index < STEPS; index++) begin
        step[index] <= eos_timer == 6'(FIRST_STEP - 1 + index);
      end
    end
  end

  // registers written once a symbol, each behind a gate of its own, by the cycle before the edge
  localparam int WRITES = 12;
  localparam int WRITE_CYCLE [WRITES] = '{15, 16, 17, 18, 21, 22, 24, 27, 30, 33, 37, 38};
  localparam int ENERGY = 0;
  localparam int WEIGHT = 1;
  localparam int FIRST_DIGIT = 2;
  localparam int SCALED = 3;
  localparam int RESIDUAL = 4;
  localparam int SIG_RESIDUAL = 5;
  localparam int MINUS_RE = 6;
  localparam int MINUS_IM = 7;
  localparam int PLUS_RE = 8;
  localparam int PLUS_IM = 9;
  localparam int EXPLAINED = 10;
  localparam int PASS = 11;

  logic [WRITES-1:0] write_enable;
  logic [WRITES-1:0] write_clock;

  assign write_enable[ENERGY] = eos_timer == 6'd15;

  for (genvar index = 1; index < WRITES; index++) begin : g_write_enable
    assign write_enable[index] = step[WRITE_CYCLE[index] - FIRST_STEP];
  end

  for (genvar index = 0; index < WRITES; index++) begin : g_write_gate
    dubhe_clock_gate u_gate (
      .clk         (clk),
      .enable      (symbol_end & write_enable[index]),
      .test_enable (test_mode),
      .gclk        (write_clock[index])
    );
  end

  // e_t = E_t >> s, edge 16
  // two copies, each feeding half of the multiplier's rows, to keep each within 16 loads
  logic [31:0] energy_low;
  logic [31:0] energy_high;

  always_ff @(posedge write_clock[ENERGY]) begin
    energy_low <= target_energy >> norm_shift;
    energy_high <= target_energy >> norm_shift;
  end

  // M = 16 (N - 3) + K, edge 17, never read as signed since it reaches 13,279
  logic [13:0] count_weight;

  always_ff @(posedge write_clock[WEIGHT]) begin
    count_weight <= {10'(pilot_count - 10'd3), 4'd0} + {2'd0, cfg_kernel_sig};
  end

  // a00 e_t, edge 19, in radix-4 rows of e_t. The digits of a00 are recoded through gates, so that no register
  // bit selects a whole row. The lowest digit is a0 - 2 a1, which needs no gate, so it is taken from five
  // copies of a00[1:0], each selecting seven bits of its row, and its sign for the sum from a sixth copy of a1.
  localparam int DIGITS = 6;
  localparam int ROW_BITS = 34;
  localparam int COPIES = 5;
  localparam int SPAN = (ROW_BITS + COPIES - 1) / COPIES;

  logic [1:0] a00_low [COPIES];
  logic       a00_sign;

  always_ff @(posedge write_clock[FIRST_DIGIT]) begin
    for (int copy = 0; copy < COPIES; copy++) begin
      a00_low[copy] <= norm_a00_low;
    end
    a00_sign <= norm_a00_low[1];
  end

  function automatic logic [2:0] booth_code(input logic [2:0] group);
    logic [2:0] code;
    code[0] = group[1] ^ group[0];
    code[1] = (group == 3'b100) | (group == 3'b011);
    code[2] = group[2] & ~(group[1] & group[0]);
    return code;
  endfunction

  logic [12:0]         a00_padded;
  logic [2:0]          digit_code [DIGITS][ROW_BITS];
  logic [ROW_BITS-1:0] row [DIGITS];
  logic [DIGITS-1:0]   negative;
  logic [42:0]         scaled_energy_next;
  logic [42:0]         scaled_energy;

  assign a00_padded = {1'b0, a00, 1'b0};

  always_comb begin
    logic [ROW_BITS-1:0] once;
    logic [ROW_BITS-1:0] twice;
    for (int digit = 0; digit < DIGITS; digit++) begin
      once = (digit < 3) ? {2'b0, energy_low} : {2'b0, energy_high};
      twice = once << 1;
      for (int index = 0; index < ROW_BITS; index++) begin
        if (digit == 0) begin
          digit_code[digit][index][0] = a00_low[index / SPAN][0];
          digit_code[digit][index][1] = a00_low[index / SPAN][1] & ~a00_low[index / SPAN][0];
          digit_code[digit][index][2] = a00_low[index / SPAN][1];
        end else begin
          digit_code[digit][index] = booth_code(a00_padded[2*digit +: 3]);
        end
        row[digit][index] = ((digit_code[digit][index][0] & once[index])
                           | (digit_code[digit][index][1] & twice[index]))
                          ^ digit_code[digit][index][2];
      end
      negative[digit] = (digit == 0) ? a00_sign : digit_code[digit][0][2];
    end
  end

  // A row is {negative, row} + negative, sign-extended. Its top bit is inverted instead, and the bias takes
  // that back for every row at once, so that the sign meets no more than two cells a row.
  function automatic logic [42:0] row_bias();
    logic [42:0] bias;
    bias = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      bias = bias - (43'(1) << (ROW_BITS + 2 * digit));
    end
    return bias;
  endfunction

  always_comb begin
    scaled_energy_next = row_bias();
    for (int digit = 0; digit < DIGITS; digit++) begin
      scaled_energy_next = scaled_energy_next
                         + (43'({~negative[digit], row[digit]}) << (2 * digit))
                         + (43'(negative[digit]) << (2 * digit));
    end
  end

  always_ff @(posedge write_clock[SCALED]) begin
    scaled_energy <= scaled_energy_next;
  end

  // multiply-accumulate unit
  logic signed [43:0] acc;
  logic signed [25:0] minus_re;
  logic signed [25:0] minus_im;
  logic signed [25:0] plus_re;
  logic signed [25:0] plus_im;
  logic signed [25:0] x_source [XCODES];
  logic signed [16:0] y_source [YCODES];

  always_comb begin
    x_source[XB0R] = 26'(b0_re);
    x_source[XB0I] = 26'(b0_im);
    x_source[XA00] = $signed({15'd0, a00});
    x_source[XA01R] = 26'(a01_re);
    x_source[XA01I] = 26'(a01_im);
    x_source[XA02R] = 26'(a02_re);
    x_source[XA02I] = 26'(a02_im);
    x_source[XUMR] = minus_re;
    x_source[XUMI] = minus_im;
    x_source[XUPR] = plus_re;
    x_source[XUPI] = plus_im;
    y_source[YB0R] = 17'(b0_re);
    y_source[YB0I] = 17'(b0_im);
    y_source[YB1R] = 17'(b1_re);
    y_source[YB1I] = 17'(b1_im);
    y_source[YB2R] = 17'(b2_re);
    y_source[YB2I] = 17'(b2_im);
    y_source[YLANE0] = $signed(lane_tap[0]);
    y_source[YLANE1] = $signed(lane_tap[1]);
    y_source[YLANE2] = $signed(lane_tap[2]);
    y_source[YLANE3] = $signed(lane_tap[3]);
  end

  logic [XCODES-1:0] x_select;
  logic [YCODES-1:0] y_select;
  logic              mac_valid;
  logic              sub;
  logic              keep;

  always_comb begin
    x_select = '0;
    y_select = '0;
    mac_valid = 1'b0;
    sub = 1'b0;
    keep = 1'b0;
    for (int index = 0; index < MAC_STEPS; index++) begin
      x_select[PROG_X[index]] = x_select[PROG_X[index]] | step[MAC_FIRST - FIRST_STEP + index];
      y_select[PROG_Y[index]] = y_select[PROG_Y[index]] | step[MAC_FIRST - FIRST_STEP + index];
      mac_valid = mac_valid | step[MAC_FIRST - FIRST_STEP + index];
      if ((PROG_OP[index] & SUB) != 0) begin
        sub = sub | step[MAC_FIRST - FIRST_STEP + index];
      end
      if ((PROG_OP[index] & LOAD) == 0) begin
        keep = keep | step[MAC_FIRST - FIRST_STEP + index];
      end
    end
  end

  logic signed [25:0] x;
  logic signed [16:0] y;

  always_comb begin
    x = '0;
    for (int code = 0; code < XCODES; code++) begin
      x = x | (x_source[code] & {26{x_select[code]}});
    end
    y = '0;
    for (int code = 0; code < YCODES; code++) begin
      y = y | (y_source[code] & {17{y_select[code]}});
    end
  end

  // a subtraction inverts the accumulator before the sum and the sum after it, as in the lanes
  logic signed [42:0] product;
  logic signed [43:0] base;
  logic signed [43:0] acc_next;
  logic               mac_clock;

  assign product = x * y;
  assign base = acc & {44{keep}};
  assign acc_next = ((base ^ {44{sub}}) + 44'(product)) ^ {44{sub}};

  dubhe_clock_gate u_mac_gate (
    .clk         (clk),
    .enable      (symbol_end & mac_valid),
    .test_enable (test_mode),
    .gclk        (mac_clock)
  );

  always_ff @(posedge mac_clock) begin
    acc <= acc_next;
  end

  // W = a00 e_t - abs(b0)^2, edge 22
  logic signed [43:0] residual_scaled;

  always_ff @(posedge write_clock[RESIDUAL]) begin
    residual_scaled <= $signed({1'b0, scaled_energy}) - acc;
  end

  // u(-1) and u(+1), edges 25, 28, 31 and 34
  always_ff @(posedge write_clock[MINUS_RE]) begin
    minus_re <= acc[25:0];
  end

  always_ff @(posedge write_clock[MINUS_IM]) begin
    minus_im <= acc[25:0];
  end

  always_ff @(posedge write_clock[PLUS_RE]) begin
    plus_re <= acc[25:0];
  end

  always_ff @(posedge write_clock[PLUS_IM]) begin
    plus_im <= acc[25:0];
  end

  // one multiplier for K W at edge 23 and D M at edge 38
  logic signed [43:0] wide;
  logic [13:0]        narrow;
  logic signed [57:0] wide_product;

  assign wide = (residual_scaled & {44{step[22 - FIRST_STEP]}}) | (acc & {44{step[37 - FIRST_STEP]}});
  assign narrow = ({2'd0, cfg_kernel_sig} & {14{step[22 - FIRST_STEP]}})
                | (count_weight & {14{step[37 - FIRST_STEP]}});
  assign wide_product = wide * $signed({1'b0, narrow});

  logic signed [55:0] sig_residual;

  always_ff @(posedge write_clock[SIG_RESIDUAL]) begin
    sig_residual <= wide_product[55:0];
  end

  // K W 2^14 has no bits below 14, so D M >= K W 2^14 exactly when (D M) >> 14 >= K W, and the low bits of
  // D M are not kept
  logic signed [43:0] explained_high;

  always_ff @(posedge write_clock[EXPLAINED]) begin
    explained_high <= wide_product[57:14];
  end

  // pass, edge 39
  always_ff @(posedge write_clock[PASS] or negedge rst_n) begin
    if (!rst_n) begin
      ks_pass <= 1'b0;
    end else begin
      ks_pass <= (cfg_kernel_sig == 12'd0) | (!acc[43] & ($signed(56'(explained_high)) >= sig_residual));
    end
  end

endmodule
