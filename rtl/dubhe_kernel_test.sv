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
  input  logic signed [16:0] tap,
  output logic               ks_pass
);

  localparam int FIRST_EDGE = 17;
  localparam int LAST_EDGE = 39;
  localparam int COPIES = 4;
  localparam int COPY_BITS = 12;
  localparam int ROWS = 9;

  // x operands
  localparam int X_B0_RE = 0;
  localparam int X_B0_IM = 1;
  localparam int X_A00 = 2;
  localparam int X_A01_RE = 3;
  localparam int X_A01_IM = 4;
  localparam int X_A02_RE = 5;
  localparam int X_A02_IM = 6;
  localparam int X_ACC = 7;
  localparam int X_CHAIN = 8;
  localparam int X_HIGH = 9;
  localparam int X_SOURCES = 10;

  // y operands
  localparam int Y_B0_RE = 0;
  localparam int Y_B0_IM = 1;
  localparam int Y_B1_RE = 2;
  localparam int Y_B1_IM = 3;
  localparam int Y_B2_RE = 4;
  localparam int Y_B2_IM = 5;
  localparam int Y_TAP = 6;
  localparam int Y_WEIGHT = 7;
  localparam int Y_SOURCES = 8;

  logic symbol_end;
  logic run;
  logic gclk;

  assign symbol_end = active & sym_complete;
  assign run = symbol_end & (eos_timer >= 6'(FIRST_EDGE - 2)) & (eos_timer <= 6'(LAST_EDGE - 1));

  dubhe_clock_gate u_gate (
    .clk         (clk),
    .enable      (run),
    .test_enable (test_mode),
    .gclk        (gclk)
  );

  // cycle register and operand selects, decoded a cycle ahead
  logic [LAST_EDGE:FIRST_EDGE] next_edge;
  logic [LAST_EDGE:FIRST_EDGE] at_edge;
  logic [X_SOURCES-1:0]        x_select;
  logic [Y_SOURCES-1:0]        y_select;
  logic                        keep;
  logic                        subtract;

  always_comb begin
    for (int index = FIRST_EDGE; index <= LAST_EDGE; index++) begin
      next_edge[index] = eos_timer == 6'(index - 2);
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      at_edge <= '0;
      x_select <= '0;
      y_select <= '0;
      keep <= 1'b0;
      subtract <= 1'b0;
    end else begin
      at_edge <= next_edge;
      x_select[X_B0_RE] <= next_edge[20];
      x_select[X_B0_IM] <= next_edge[21];
      x_select[X_A00] <= next_edge[22] | next_edge[25] | next_edge[28] | next_edge[31];
      x_select[X_A01_RE] <= next_edge[23] | next_edge[32];
      x_select[X_A01_IM] <= next_edge[24] | next_edge[33];
      x_select[X_A02_RE] <= next_edge[26] | next_edge[29];
      x_select[X_A02_IM] <= next_edge[27] | next_edge[30];
      x_select[X_ACC] <= next_edge[34] | next_edge[38];
      x_select[X_CHAIN] <= |next_edge[37:35];
      x_select[X_HIGH] <= next_edge[39];
      y_select[Y_B0_RE] <= next_edge[20] | next_edge[24] | next_edge[26] | next_edge[30] | next_edge[32];
      y_select[Y_B0_IM] <= next_edge[21] | next_edge[23] | next_edge[27] | next_edge[29] | next_edge[33];
      y_select[Y_B1_RE] <= next_edge[31];
      y_select[Y_B1_IM] <= next_edge[22];
      y_select[Y_B2_RE] <= next_edge[25];
      y_select[Y_B2_IM] <= next_edge[28];
      y_select[Y_TAP] <= |next_edge[37:34];
      y_select[Y_WEIGHT] <= next_edge[38] | next_edge[39];
      keep <= next_edge[21] | next_edge[23] | next_edge[24] | next_edge[26] | next_edge[27] | next_edge[29]
            | next_edge[30] | next_edge[32] | next_edge[33] | next_edge[35] | next_edge[36] | next_edge[37];
      subtract <= next_edge[20] | next_edge[21] | next_edge[23] | next_edge[26] | next_edge[27] | next_edge[29]
                | next_edge[32] | next_edge[33] | (|next_edge[37:34]);
    end
  end

  // write clocks
  localparam int GATES = 6;
  localparam int MULTIPLICAND = 0;
  localparam int DIGIT = 1;
  localparam int PARTIAL = 2;
  localparam int ACCUMULATOR = 3;
  localparam int CHAIN = 4;
  localparam int PASS = 5;

  logic [GATES-1:0] write_enable;
  logic [GATES-1:0] write_clock;

  assign write_enable[MULTIPLICAND] = (eos_timer == 6'd15) | at_edge[28] | at_edge[38];
  assign write_enable[DIGIT] = (|at_edge[26:21]) | (|at_edge[35:29]);
  assign write_enable[PARTIAL] = (|at_edge[27:22]) | (|at_edge[36:30]);
  assign write_enable[ACCUMULATOR] = |at_edge[38:20];
  assign write_enable[CHAIN] = at_edge[25] | at_edge[28] | at_edge[31] | at_edge[35] | at_edge[36];
  assign write_enable[PASS] = at_edge[39];

  for (genvar index = 0; index < GATES; index++) begin : g_write_gate
    dubhe_clock_gate u_gate (
      .clk         (clk),
      .enable      (symbol_end & write_enable[index]),
      .test_enable (test_mode),
      .gclk        (write_clock[index])
    );
  end

  // M = 16 (N - 3) + K, never read as signed since it reaches 13,279
  logic [13:0] count_weight;

  assign count_weight = {10'(pilot_count - 10'd3), 4'd0} + {2'd0, cfg_kernel_sig};

  // serial multiplier: X holds e_t, then W; bits 21 to 0 take Dh at edge 38, after the last step
  logic signed [43:0] multiplicand;
  logic signed [45:0] partial_sum;
  logic [13:0]        partial_low;
  logic signed [57:0] acc;

  always_ff @(posedge write_clock[MULTIPLICAND]) begin
    if (at_edge[28]) begin
      multiplicand <= {partial_sum[31:0], partial_low[13:2]};
    end else begin
      multiplicand <= 44'(target_energy >> norm_shift);
    end
    if (at_edge[38]) begin
      multiplicand[21:0] <= acc[43:22];
    end
  end

  // digit of the next step, formed once: a00's digits, then K's negated and zeroed where W < 0
  logic [12:0] a00_padded;
  logic [14:0] sig_padded;
  logic [2:0]  group;
  logic        sig_step;
  logic        one_next;
  logic        two_next;
  logic        negative_next;

  assign a00_padded = {1'b0, a00, 1'b0};
  assign sig_padded = {2'b00, cfg_kernel_sig, 1'b0};
  assign sig_step = |at_edge[35:29];

  always_comb begin
    group = '0;
    for (int digit = 0; digit < 6; digit++) begin
      group = group | (a00_padded[2*digit +: 3] & {3{at_edge[21 + digit]}});
    end
    for (int digit = 0; digit < 7; digit++) begin
      group = group | (sig_padded[2*digit +: 3] & {3{at_edge[29 + digit]}});
    end
    one_next = (group[1] ^ group[0]) & !(sig_step & multiplicand[43]);
    two_next = ((group == 3'b100) | (group == 3'b011)) & !(sig_step & multiplicand[43]);
    if (sig_step) begin
      negative_next = !group[2] & (group[1] | group[0]) & !multiplicand[43];
    end else begin
      negative_next = group[2] & !(group[1] & group[0]);
    end
  end

  // four copies, each steering 12 bits of the step or fewer
  logic [COPIES-1:0] one;
  logic [COPIES-1:0] two;
  logic [COPIES-1:0] negative;

  always_ff @(posedge write_clock[DIGIT]) begin
    one <= {COPIES{one_next}};
    two <= {COPIES{two_next}};
    negative <= {COPIES{negative_next}};
  end

  // S = (S + d X) >> 2, the two bits shifted out entering L at its top
  logic signed [45:0] once;
  logic signed [45:0] twice;
  logic signed [45:0] term;
  logic signed [45:0] partial_base;
  logic signed [45:0] partial_next;

  assign once = 46'(multiplicand);
  assign twice = {multiplicand[43], multiplicand, 1'b0};

  always_comb begin
    for (int index = 0; index < 46; index++) begin
      term[index] = ((one[index / COPY_BITS] & once[index]) | (two[index / COPY_BITS] & twice[index]))
                  ^ negative[index / COPY_BITS];
    end
  end

  assign partial_base = at_edge[22] ? acc[45:0] : (at_edge[30] ? 46'd0 : partial_sum);
  assign partial_next = partial_base + term + 46'(negative[COPIES - 1]);

  always_ff @(posedge write_clock[PARTIAL]) begin
    partial_sum <= partial_next >>> 2;
    partial_low <= {partial_next[1:0], partial_low[13:2]};
  end

  // -T', clamped at -2^43 where S < -2^29
  logic               clamp;
  logic signed [43:0] threshold;

  assign clamp = !((&partial_sum[45:29]) | !(|partial_sum[45:29]));
  assign threshold = clamp ? {1'b1, 43'd0} : {partial_sum[29:0], partial_low};

  // multiply-accumulate operands
  logic signed [25:0] chain [3];
  logic signed [25:0] x;
  logic signed [16:0] y;

  always_comb begin
    x = (26'(b0_re) & {26{x_select[X_B0_RE]}})
      | (26'(b0_im) & {26{x_select[X_B0_IM]}})
      | ({15'd0, a00} & {26{x_select[X_A00]}})
      | (26'(a01_re) & {26{x_select[X_A01_RE]}})
      | (26'(a01_im) & {26{x_select[X_A01_IM]}})
      | (26'(a02_re) & {26{x_select[X_A02_RE]}})
      | (26'(a02_im) & {26{x_select[X_A02_IM]}})
      | {acc[25:22] & {4{at_edge[34]}}, acc[21:0] & {22{x_select[X_ACC]}}}
      | (chain[2] & {26{x_select[X_CHAIN]}})
      | (26'(multiplicand[21:0]) & {26{x_select[X_HIGH]}});
    y = (17'(b0_re) & {17{y_select[Y_B0_RE]}})
      | (17'(b0_im) & {17{y_select[Y_B0_IM]}})
      | (17'(b1_re) & {17{y_select[Y_B1_RE]}})
      | (17'(b1_im) & {17{y_select[Y_B1_IM]}})
      | (17'(b2_re) & {17{y_select[Y_B2_RE]}})
      | (17'(b2_im) & {17{y_select[Y_B2_IM]}})
      | (tap & {17{y_select[Y_TAP]}})
      | ({3'd0, count_weight} & {17{y_select[Y_WEIGHT]}});
  end

  // start value; B >> 22 fits 36 bits and the sum at edge 39 fits 37, so only bit 36 takes the sign
  logic signed [57:0] base;

  assign base = (acc & {58{keep}})
              | ({threshold, 14'd0} & {58{at_edge[38]}})
              | ({21'd0, acc[57], acc[57:22]} & {58{at_edge[39]}});

  // radix-4 rows of x, one for each digit of y, with every digit negated to subtract
  logic [17:0]     y_padded;
  logic [26:0]     row [ROWS];
  logic [ROWS-1:0] row_negative;

  assign y_padded = {y, 1'b0};

  always_comb begin
    logic [2:0]  digit_group;
    logic        row_one;
    logic        row_two;
    logic [26:0] x_once;
    logic [26:0] x_twice;

    x_once = 27'(x);
    x_twice = {x, 1'b0};
    for (int digit = 0; digit < ROWS; digit++) begin
      digit_group = (digit == ROWS - 1) ? {y_padded[17], y_padded[17:16]} : y_padded[2*digit +: 3];
      row_one = digit_group[1] ^ digit_group[0];
      row_two = (digit_group == 3'b100) | (digit_group == 3'b011);
      row_negative[digit] = (digit_group[2] & !(digit_group[1] & digit_group[0])) ^ subtract;
      row[digit] = ((x_once & {27{row_one}}) | (x_twice & {27{row_two}})) ^ {27{row_negative[digit]}};
    end
  end

  // each row's sign bit is inverted and one constant takes every row's sign extension back
  function automatic logic [57:0] row_bias();
    logic [57:0] bias;
    bias = '0;
    for (int digit = 0; digit < ROWS; digit++) begin
      bias = bias - (58'(1) << (26 + 2 * digit));
    end
    return bias;
  endfunction

  logic signed [57:0] acc_next;

  always_comb begin
    acc_next = base + row_bias();
    for (int digit = 0; digit < ROWS; digit++) begin
      acc_next = acc_next + (58'({!row[digit][26], row[digit][25:0]}) << (2 * digit))
                          + (58'(row_negative[digit]) << (2 * digit));
    end
  end

  always_ff @(posedge write_clock[ACCUMULATOR]) begin
    acc <= acc_next;
  end

  // u(-1)i, u(+1)r and u(+1)i, read from the end of the chain at edges 35 to 37
  always_ff @(posedge write_clock[CHAIN]) begin
    chain[0] <= acc[25:0];
    chain[1] <= chain[0];
    chain[2] <= chain[1];
  end

  // pass, edge 39
  always_ff @(posedge write_clock[PASS] or negedge rst_n) begin
    if (!rst_n) begin
      ks_pass <= 1'b0;
    end else begin
      ks_pass <= (cfg_kernel_sig == 12'd0) | (!multiplicand[21] & !acc_next[36]);
    end
  end

endmodule
