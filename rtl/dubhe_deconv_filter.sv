module dubhe_deconv_filter #(
  parameter int KERNEL_TAPS = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        active,
  input  logic        test_mode,

  input  logic [5:0]  eos_timer,
  input  logic        sym_complete,
  input  logic        sym_admitted,

  input  logic signed [KERNEL_TAPS-1:0][15:0] cr_re,
  input  logic signed [KERNEL_TAPS-1:0][15:0] cr_im,

  input  logic        sb_valid,
  input  logic        sb_first,
  input  logic [11:0] sb_xi,
  input  logic [11:0] sb_xq,

  output logic        ce_valid,
  output logic        ce_sym_start,
  output logic [12:0] ce_index,
  output logic [11:0] ce_i,
  output logic [11:0] ce_q
);

  localparam int NEGATIVE_TAPS = (KERNEL_TAPS == 5) ? 2 : 1;
  localparam int CARRIER_DIGITS = 6;
  localparam int SUM_DIGITS = 7;
  localparam int SUM_WIDTH = (KERNEL_TAPS == 5) ? 31 : 30;
  localparam int ROUNDED_WIDTH = SUM_WIDTH - 14;

  // switch-over enable, for edge 42
  logic switch_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      switch_load <= 1'b0;
    end else begin
      switch_load <= sym_complete & sym_admitted & (eos_timer == 6'd40);
    end
  end

  // Switch-over copies of a, a + b and b - a, for (a, b) = (cr_re, cr_im).
  // Bit 0 has a second copy for the upper rows, because synthesis merges the
  // bottom bit of a row with the row's carry-in and gave bit 0 up to 16 loads.
  logic        switch_clk;
  logic [15:0] coef_real [KERNEL_TAPS];
  logic [16:0] coef_sum [KERNEL_TAPS];
  logic [16:0] coef_difference [KERNEL_TAPS];
  logic        coef_real_low [KERNEL_TAPS];
  logic        coef_sum_low [KERNEL_TAPS];
  logic        coef_difference_low [KERNEL_TAPS];

  dubhe_clock_gate u_switch_gate (
    .clk         (clk),
    .enable      (switch_load),
    .test_enable (test_mode),
    .gclk        (switch_clk)
  );

  // the rotator holds cr_re and cr_im from edge 41 to the next symbol's edge 41
  always_ff @(posedge switch_clk) begin
    for (int tap = 0; tap < KERNEL_TAPS; tap++) begin
      coef_real[tap] <= cr_re[tap];
      coef_sum[tap] <= 17'($signed(cr_re[tap])) + 17'($signed(cr_im[tap]));
      coef_difference[tap] <= 17'($signed(cr_im[tap])) - 17'($signed(cr_re[tap]));
      coef_real_low[tap] <= cr_re[tap][0];
      coef_sum_low[tap] <= cr_re[tap][0] ^ cr_im[tap][0];
      coef_difference_low[tap] <= cr_re[tap][0] ^ cr_im[tap][0];
    end
  end

  // radix-4 digits of a 13-bit value, {negative, 2, 1} each
  function automatic logic [3*SUM_DIGITS-1:0] booth_digits(input logic [12:0] value);
    logic [14:0]               padded;
    logic [2:0]                group;
    logic [3*SUM_DIGITS-1:0]   code;
    padded = {value[12], value, 1'b0};
    for (int digit = 0; digit < SUM_DIGITS; digit++) begin
      group = padded[2*digit +: 3];
      code[3*digit] = group[1] ^ group[0];
      code[3*digit+1] = (group == 3'b100) | (group == 3'b011);
      code[3*digit+2] = group[2];
    end
    return code;
  endfunction

  // Carrier window, entry t feeds tap t. The top digit of x + y is -1, 0 or
  // 1, so its 2 bit is not stored.
  logic [KERNEL_TAPS-1:0]        window_valid;
  logic [KERNEL_TAPS-1:0]        window_first;
  logic [1:0]                    stage_valid;
  logic [1:0]                    stage_first;
  logic                          datapath_clk;
  logic [3*CARRIER_DIGITS-1:0]   digits_i [KERNEL_TAPS];
  logic [3*CARRIER_DIGITS-1:0]   digits_q [KERNEL_TAPS];
  logic [3*SUM_DIGITS-2:0]       digits_sum [KERNEL_TAPS];
  logic [3*SUM_DIGITS-1:0]       entry_i;
  logic [3*SUM_DIGITS-1:0]       entry_q;
  logic [3*SUM_DIGITS-1:0]       entry_sum;

  assign entry_i = booth_digits(13'($signed(sb_xi)));
  assign entry_q = booth_digits(13'($signed(sb_xq)));
  assign entry_sum = booth_digits(13'($signed(sb_xi)) + 13'($signed(sb_xq)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid <= '0;
      window_first <= '0;
    end else begin
      window_valid <= {window_valid[KERNEL_TAPS-2:0], sb_valid};
      window_first <= {window_first[KERNEL_TAPS-2:0], sb_first};
    end
  end

  // The window, sums, result and output run on one clock that stops while no
  // stage holds a carrier. The symbol buffer holds the zero that pads the last
  // carrier's later taps, and the output registers hold their zeros.
  dubhe_clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (sb_valid | (|window_valid[NEGATIVE_TAPS:0]) | (|stage_valid) | ce_valid),
    .test_enable (test_mode),
    .gclk        (datapath_clk)
  );

  // The window clears in reset. The first carrier after it reads the earlier
  // entries, masked but for their sign, before the gated clock has loaded them.
  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int tap = 0; tap < KERNEL_TAPS; tap++) begin
        digits_i[tap] <= '0;
        digits_q[tap] <= '0;
        digits_sum[tap] <= '0;
      end
    end else begin
      digits_i[0] <= entry_i[3*CARRIER_DIGITS-1:0];
      digits_q[0] <= entry_q[3*CARRIER_DIGITS-1:0];
      digits_sum[0] <= {entry_sum[3*SUM_DIGITS-1], entry_sum[3*SUM_DIGITS-3:0]};
      for (int tap = 1; tap < KERNEL_TAPS; tap++) begin
        digits_i[tap] <= digits_i[tap-1];
        digits_q[tap] <= digits_q[tap-1];
        digits_sum[tap] <= digits_sum[tap-1];
      end
    end
  end

  // a window entry from the neighbouring symbol is zeroed. a symbol start
  // between the entry and the centre marks the boundary.
  logic [KERNEL_TAPS-1:0] keep;

  for (genvar tap = 0; tap < KERNEL_TAPS; tap++) begin : g_keep
    if (tap < NEGATIVE_TAPS) begin : g_later
      assign keep[tap] = ~|window_first[NEGATIVE_TAPS-1:tap];
    end else if (tap == NEGATIVE_TAPS) begin : g_centre
      assign keep[tap] = 1'b1;
    end else begin : g_earlier
      assign keep[tap] = ~|window_first[tap-1:NEGATIVE_TAPS];
    end
  end

  // A zeroed entry clears only the magnitude bits. A row with no magnitude
  // and the sign set still adds up to zero with its carry-in.
  logic [3*CARRIER_DIGITS-1:0] code_i [KERNEL_TAPS];
  logic [3*CARRIER_DIGITS-1:0] code_q [KERNEL_TAPS];
  logic [3*SUM_DIGITS-1:0]     code_sum [KERNEL_TAPS];

  always_comb begin
    for (int tap = 0; tap < KERNEL_TAPS; tap++) begin
      for (int digit = 0; digit < SUM_DIGITS - 1; digit++) begin
        code_sum[tap][3*digit +: 3] = digits_sum[tap][3*digit +: 3] & {1'b1, {2{keep[tap]}}};
      end
      code_sum[tap][3*SUM_DIGITS-1] = digits_sum[tap][3*SUM_DIGITS-2];
      code_sum[tap][3*SUM_DIGITS-2] = 1'b0;
      code_sum[tap][3*SUM_DIGITS-3] = digits_sum[tap][3*SUM_DIGITS-3] & keep[tap];
      for (int digit = 0; digit < CARRIER_DIGITS; digit++) begin
        code_i[tap][3*digit +: 3] = digits_i[tap][3*digit +: 3] & {1'b1, {2{keep[tap]}}};
        code_q[tap][3*digit +: 3] = digits_q[tap][3*digit +: 3] & {1'b1, {2{keep[tap]}}};
      end
    end
  end

  // One row of a product, d c 4^digit, with its top bit inverted so that no
  // row is sign-extended. The top bit is written out so that the
  // coefficient's sign bit meets two selectors a row, not three.
  function automatic logic [SUM_WIDTH-1:0] narrow_row(input logic [15:0] coef,
                                                     input logic [2:0] code,
                                                     input int digit);
    logic [16:0] once;
    logic [16:0] multiple;
    logic [16:0] row;
    once = {coef[15], coef};
    multiple = ({17{code[0]}} & once) | ({17{code[1]}} & (once << 1));
    multiple[16] = (code[0] | code[1]) & coef[15];
    row = multiple ^ {17{code[2]}};
    row[16] = ~row[16];
    return (SUM_WIDTH'(row) << (2 * digit)) + (SUM_WIDTH'(code[2]) << (2 * digit));
  endfunction

  function automatic logic [SUM_WIDTH-1:0] wide_row(input logic [16:0] coef,
                                                   input logic [2:0] code,
                                                   input logic negate,
                                                   input int digit);
    logic [17:0] once;
    logic [17:0] multiple;
    logic [17:0] row;
    logic        negative;
    once = {coef[16], coef};
    multiple = ({18{code[0]}} & once) | ({18{code[1]}} & (once << 1));
    multiple[17] = (code[0] | code[1]) & coef[16];
    negative = code[2] ^ negate;
    row = multiple ^ {18{negative}};
    row[17] = ~row[17];
    return (SUM_WIDTH'(row) << (2 * digit)) + (SUM_WIDTH'(negative) << (2 * digit));
  endfunction

  // the inverted top bits of every row, taken back once in the common sum
  function automatic logic [SUM_WIDTH-1:0] row_bias(input int top, input int rows);
    logic [SUM_WIDTH-1:0] bias;
    bias = '0;
    for (int digit = 0; digit < rows; digit++) begin
      bias = bias + (SUM_WIDTH'(KERNEL_TAPS) << (top + 2 * digit));
    end
    return bias;
  endfunction

  localparam logic [SUM_WIDTH-1:0] COMMON_START = -row_bias(16, SUM_DIGITS) - row_bias(17, CARRIER_DIGITS);

  // Three real products a tap, a (x + y), (a + b) y and (b - a) x, give
  // re = a (x + y) - (a + b) y and im = a (x + y) + (b - a) x. The sums are
  // exact, so this equals the four-product form bit for bit.
  logic [SUM_WIDTH-1:0] common_next;
  logic [SUM_WIDTH-1:0] pair_re_next;
  logic [SUM_WIDTH-1:0] pair_im_next;

  always_comb begin
    logic [15:0] real_operand;
    logic [16:0] sum_operand;
    logic [16:0] difference_operand;
    common_next = COMMON_START;
    pair_re_next = '0;
    pair_im_next = '0;
    for (int tap = 0; tap < KERNEL_TAPS; tap++) begin
      for (int digit = 0; digit < SUM_DIGITS; digit++) begin
        real_operand = coef_real[tap];
        if (digit >= CARRIER_DIGITS / 2) begin
          real_operand[0] = coef_real_low[tap];
        end
        common_next = common_next + narrow_row(real_operand, code_sum[tap][3*digit +: 3], digit);
      end
      for (int digit = 0; digit < CARRIER_DIGITS; digit++) begin
        sum_operand = coef_sum[tap];
        difference_operand = coef_difference[tap];
        if (digit >= CARRIER_DIGITS / 2) begin
          sum_operand[0] = coef_sum_low[tap];
          difference_operand[0] = coef_difference_low[tap];
        end
        pair_re_next = pair_re_next + wide_row(sum_operand, code_q[tap][3*digit +: 3], 1'b1, digit);
        pair_im_next = pair_im_next + wide_row(difference_operand, code_i[tap][3*digit +: 3], 1'b0, digit);
      end
    end
  end

  // partial sums, edge 43
  logic [SUM_WIDTH-1:0] common;
  logic [SUM_WIDTH-1:0] pair_re;
  logic [SUM_WIDTH-1:0] pair_im;

  always_ff @(posedge datapath_clk) begin
    common <= common_next;
    pair_re <= pair_re_next;
    pair_im <= pair_im_next;
  end

  // round half to even on 2^14, saturate to 12 bits
  function automatic logic [11:0] round_saturate(input logic [SUM_WIDTH-1:0] value);
    logic signed [ROUNDED_WIDTH-1:0] rounded;
    logic                            round_up;
    round_up = value[13] & ((|value[12:0]) | value[14]);
    rounded = value[SUM_WIDTH-1:14] + ROUNDED_WIDTH'(round_up);
    if (rounded > 2047) begin
      return 12'h7ff;
    end else if (rounded < -2048) begin
      return 12'h800;
    end
    return rounded[11:0];
  endfunction

  // exact sum and its rounding, edge 44
  logic [11:0] result_i;
  logic [11:0] result_q;

  always_ff @(posedge datapath_clk) begin
    result_i <= round_saturate(pair_re + common);
    result_q <= round_saturate(pair_im + common);
  end

  // valid and start flags along the pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_first <= '0;
    end else begin
      stage_valid <= {stage_valid[0], window_valid[NEGATIVE_TAPS]};
      stage_first <= {stage_first[0], window_first[NEGATIVE_TAPS]};
    end
  end

  // output register, edge 45
  logic output_valid;

  assign output_valid = stage_valid[1] & active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ce_valid <= 1'b0;
      ce_sym_start <= 1'b0;
    end else begin
      ce_valid <= output_valid;
      ce_sym_start <= output_valid & stage_first[1];
    end
  end

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      ce_index <= '0;
      ce_i <= '0;
      ce_q <= '0;
    end else begin
      if (!output_valid || stage_first[1]) begin
        ce_index <= '0;
      end else begin
        ce_index <= ce_index + 13'd1;
      end
      ce_i <= output_valid ? result_i : 12'd0;
      ce_q <= output_valid ? result_q : 12'd0;
    end
  end

endmodule
