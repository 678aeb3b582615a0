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
  localparam int FIRST_GROUP = (KERNEL_TAPS + 1) / 2;

  // coefficient load strobes, edges 42 to 44
  logic first_copy_load;
  logic second_copy_load;
  logic switch_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_copy_load <= 1'b0;
      second_copy_load <= 1'b0;
      switch_load <= 1'b0;
    end else begin
      first_copy_load <= sym_complete & sym_admitted & (eos_timer == 6'd40);
      second_copy_load <= first_copy_load;
      switch_load <= second_copy_load;
    end
  end

  // distribution copies
  logic first_copy_clk;
  logic second_copy_clk;
  logic switch_clk;
  logic [15:0] first_re [KERNEL_TAPS];
  logic [15:0] first_im [KERNEL_TAPS];
  logic [15:0] second_re [KERNEL_TAPS];
  logic [15:0] second_im [KERNEL_TAPS];

  dubhe_clock_gate u_first_copy_gate (
    .clk         (clk),
    .enable      (first_copy_load),
    .test_enable (test_mode),
    .gclk        (first_copy_clk)
  );

  dubhe_clock_gate u_second_copy_gate (
    .clk         (clk),
    .enable      (second_copy_load),
    .test_enable (test_mode),
    .gclk        (second_copy_clk)
  );

  dubhe_clock_gate u_switch_gate (
    .clk         (clk),
    .enable      (switch_load),
    .test_enable (test_mode),
    .gclk        (switch_clk)
  );

  always_ff @(posedge first_copy_clk) begin
    for (int tap = 0; tap < KERNEL_TAPS; tap++) begin
      first_re[tap] <= cr_re[tap];
      first_im[tap] <= cr_im[tap];
    end
  end

  always_ff @(posedge second_copy_clk) begin
    for (int tap = 0; tap < KERNEL_TAPS; tap++) begin
      second_re[tap] <= first_re[tap];
      second_im[tap] <= first_im[tap];
    end
  end

  // switch-over, one copy per real multiplier
  logic [15:0] coef_re_xi [KERNEL_TAPS];
  logic [15:0] coef_re_xq [KERNEL_TAPS];
  logic [15:0] coef_im_xi [KERNEL_TAPS];
  logic [15:0] coef_im_xq [KERNEL_TAPS];

  always_ff @(posedge switch_clk) begin
    for (int tap = 0; tap < KERNEL_TAPS; tap++) begin
      coef_re_xi[tap] <= second_re[tap];
      coef_re_xq[tap] <= second_re[tap];
      coef_im_xi[tap] <= second_im[tap];
      coef_im_xq[tap] <= second_im[tap];
    end
  end

  // carrier window, entry t feeds tap t
  logic [KERNEL_TAPS-1:0] window_valid;
  logic [KERNEL_TAPS-1:0] window_first;
  logic [11:0] window_i [KERNEL_TAPS];
  logic [11:0] window_q [KERNEL_TAPS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid <= '0;
      window_first <= '0;
    end else begin
      window_valid <= {window_valid[KERNEL_TAPS-2:0], sb_valid};
      window_first <= {window_first[KERNEL_TAPS-2:0], sb_first};
    end
  end

  always_ff @(posedge clk) begin
    window_i[0] <= sb_xi;
    window_q[0] <= sb_xq;
    for (int tap = 1; tap < KERNEL_TAPS; tap++) begin
      window_i[tap] <= window_i[tap-1];
      window_q[tap] <= window_q[tap-1];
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

  // tap products, first stage
  logic               product_valid;
  logic               product_first;
  logic signed [19:0] high_re_xi [KERNEL_TAPS];
  logic signed [19:0] high_re_xq [KERNEL_TAPS];
  logic signed [19:0] high_im_xi [KERNEL_TAPS];
  logic signed [19:0] high_im_xq [KERNEL_TAPS];
  logic signed [20:0] low_re_xi [KERNEL_TAPS];
  logic signed [20:0] low_re_xq [KERNEL_TAPS];
  logic signed [20:0] low_im_xi [KERNEL_TAPS];
  logic signed [20:0] low_im_xq [KERNEL_TAPS];
  logic signed [11:0] operand_i [KERNEL_TAPS];
  logic signed [11:0] operand_q [KERNEL_TAPS];

  always_comb begin
    for (int tap = 0; tap < KERNEL_TAPS; tap++) begin
      operand_i[tap] = keep[tap] ? window_i[tap] : 12'd0;
      operand_q[tap] = keep[tap] ? window_q[tap] : 12'd0;
    end
  end

  // each coefficient byte is multiplied as eight and-rows, written out so that
  // synthesis cannot recode the coefficient. a recoded coefficient bit drove
  // up to 27 loads, and the fanout limit is 16.
  function automatic logic signed [20:0] byte_product(input logic [7:0] coef_byte,
                                                      input logic top_negative,
                                                      input logic signed [11:0] operand);
    logic signed [20:0] sum;
    logic signed [20:0] row;
    sum = '0;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      row = coef_byte[bit_index] ? (21'(operand) <<< bit_index) : 21'sd0;
      if (top_negative && bit_index == 7) begin
        sum = sum - row;
      end else begin
        sum = sum + row;
      end
    end
    return sum;
  endfunction

  always_ff @(posedge clk) begin
    for (int tap = 0; tap < KERNEL_TAPS; tap++) begin
      high_re_xi[tap] <= 20'(byte_product(coef_re_xi[tap][15:8], 1'b1, operand_i[tap]));
      high_re_xq[tap] <= 20'(byte_product(coef_re_xq[tap][15:8], 1'b1, operand_q[tap]));
      high_im_xi[tap] <= 20'(byte_product(coef_im_xi[tap][15:8], 1'b1, operand_i[tap]));
      high_im_xq[tap] <= 20'(byte_product(coef_im_xq[tap][15:8], 1'b1, operand_q[tap]));
      low_re_xi[tap] <= byte_product(coef_re_xi[tap][7:0], 1'b0, operand_i[tap]);
      low_re_xq[tap] <= byte_product(coef_re_xq[tap][7:0], 1'b0, operand_q[tap]);
      low_im_xi[tap] <= byte_product(coef_im_xi[tap][7:0], 1'b0, operand_i[tap]);
      low_im_xq[tap] <= byte_product(coef_im_xq[tap][7:0], 1'b0, operand_q[tap]);
    end
  end

  // tap products, second stage
  logic               tap_valid;
  logic               tap_first;
  logic signed [28:0] tap_re [KERNEL_TAPS];
  logic signed [28:0] tap_im [KERNEL_TAPS];

  always_ff @(posedge clk) begin
    for (int tap = 0; tap < KERNEL_TAPS; tap++) begin
      tap_re[tap] <= (29'(high_re_xi[tap]) <<< 8) + 29'(low_re_xi[tap])
                   - (29'(high_im_xq[tap]) <<< 8) - 29'(low_im_xq[tap]);
      tap_im[tap] <= (29'(high_re_xq[tap]) <<< 8) + 29'(low_re_xq[tap])
                   + (29'(high_im_xi[tap]) <<< 8) + 29'(low_im_xi[tap]);
    end
  end

  // tap sum, two stages
  logic               group_valid;
  logic               group_first;
  logic signed [30:0] group_re [2];
  logic signed [30:0] group_im [2];
  logic signed [30:0] group_re_next [2];
  logic signed [30:0] group_im_next [2];
  logic               sum_valid;
  logic               sum_first;
  logic signed [30:0] sum_re;
  logic signed [30:0] sum_im;

  always_comb begin
    group_re_next[0] = '0;
    group_im_next[0] = '0;
    group_re_next[1] = '0;
    group_im_next[1] = '0;
    for (int tap = 0; tap < KERNEL_TAPS; tap++) begin
      if (tap < FIRST_GROUP) begin
        group_re_next[0] = group_re_next[0] + 31'(tap_re[tap]);
        group_im_next[0] = group_im_next[0] + 31'(tap_im[tap]);
      end else begin
        group_re_next[1] = group_re_next[1] + 31'(tap_re[tap]);
        group_im_next[1] = group_im_next[1] + 31'(tap_im[tap]);
      end
    end
  end

  always_ff @(posedge clk) begin
    group_re <= group_re_next;
    group_im <= group_im_next;
    sum_re <= group_re[0] + group_re[1];
    sum_im <= group_im[0] + group_im[1];
  end

  // round half to even on 2^14, saturate to 12 bits
  logic               result_valid;
  logic               result_first;
  logic signed [11:0] result_i;
  logic signed [11:0] result_q;

  function automatic logic signed [11:0] round_saturate(input logic signed [30:0] value);
    logic signed [17:0] rounded;
    logic               round_up;
    round_up = value[13] & ((|value[12:0]) | value[14]);
    rounded = 18'($signed(value[30:14])) + 18'(round_up);
    if (rounded > 18'sd2047) begin
      return 12'sd2047;
    end else if (rounded < -18'sd2048) begin
      return -12'sd2048;
    end
    return rounded[11:0];
  endfunction

  always_ff @(posedge clk) begin
    result_i <= round_saturate(sum_re);
    result_q <= round_saturate(sum_im);
  end

  // valid and start flags along the pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_first <= 1'b0;
      tap_valid <= 1'b0;
      tap_first <= 1'b0;
      group_valid <= 1'b0;
      group_first <= 1'b0;
      sum_valid <= 1'b0;
      sum_first <= 1'b0;
      result_valid <= 1'b0;
      result_first <= 1'b0;
    end else begin
      product_valid <= window_valid[NEGATIVE_TAPS];
      product_first <= window_first[NEGATIVE_TAPS];
      tap_valid <= product_valid;
      tap_first <= product_first;
      group_valid <= tap_valid;
      group_first <= tap_first;
      sum_valid <= group_valid;
      sum_first <= group_first;
      result_valid <= sum_valid;
      result_first <= sum_first;
    end
  end

  // output register
  logic output_valid;

  assign output_valid = result_valid & active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ce_valid <= 1'b0;
      ce_sym_start <= 1'b0;
      ce_index <= '0;
      ce_i <= '0;
      ce_q <= '0;
    end else begin
      ce_valid <= output_valid;
      ce_sym_start <= output_valid & result_first;
      if (!output_valid || result_first) begin
        ce_index <= '0;
      end else begin
        ce_index <= ce_index + 13'd1;
      end
      ce_i <= output_valid ? result_i : 12'sd0;
      ce_q <= output_valid ? result_q : 12'sd0;
    end
  end

endmodule
