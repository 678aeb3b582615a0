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
  input  logic                               ks_pass,
  input  logic [KERNEL_TAPS-2:0][15:0]       ks_c_re,
  input  logic [KERNEL_TAPS-2:0][15:0]       ks_c_im,
  input  logic signed [15:0]                 ph_cos,
  input  logic signed [15:0]                 ph_sin,
  output logic [KERNEL_TAPS-1:0][15:0]       cr_re,
  output logic [KERNEL_TAPS-1:0][15:0]       cr_im,
  output logic                               kernel_in_use,
  output logic                               kern_held,
  output logic                               kern_dropped,
  output logic                               taps_dropped
);

  // the schedule gives one edge to each of the four side-tap results
  if (KERNEL_TAPS != 3) begin : g_taps_check
    $error("dubhe_coef_rotator supports KERNEL_TAPS = 3 only");
  end

  localparam int SIDE_TAPS = KERNEL_TAPS - 1;
  localparam int CENTER    = (KERNEL_TAPS - 1) / 2;

  logic symbol_end;
  logic phase_clk;
  logic kernel_clk;
  logic select_clk;
  logic held_clk;
  logic output_clk;
  logic status_clk;

  logic signed [15:0] cosine;
  logic signed [15:0] sine;
  logic signed [15:0] sine_negated;

  logic signed [15:0] kernel_re [SIDE_TAPS];
  logic signed [15:0] kernel_im [SIDE_TAPS];
  logic [SIDE_TAPS*2-1:0] kernel_nonzero;

  // one-hot selects, one copy for each byte they steer
  logic       select_update;
  logic       select_keep;
  logic       select_minus;
  logic [3:0] select_plus;
  logic [3:0] select_real;
  logic [3:0] select_imag;
  logic       select_clear;
  logic [7:0] select_drop;
  logic       select_drop_gate;
  logic       select_drop_status;
  logic       drop_next;
  logic       take_solver;
  logic       take_minus;

  logic signed [15:0] operand_re;
  logic signed [15:0] operand_im;
  logic signed [15:0] factor_re;
  logic signed [15:0] factor_im;
  logic signed [30:0] rotation;
  logic signed [16:0] rounded;
  logic signed [15:0] rotated;
  logic signed [15:0] held [3];

  assign symbol_end = active & sym_complete;

  // phase copies, edge 29
  dubhe_clock_gate u_phase_gate (
    .clk         (clk),
    .enable      (symbol_end & (eos_timer == 6'd28)),
    .test_enable (test_mode),
    .gclk        (phase_clk)
  );

  always_ff @(posedge phase_clk) begin
    cosine       <= ph_cos;
    sine         <= ph_sin;
    sine_negated <= -ph_sin;
  end

  // kernel in force, edge 38, clocked only when it changes, and cleared at edge 41 when the side taps fail
  dubhe_clock_gate u_kernel_gate (
    .clk         (clk),
    .enable      (symbol_end & (((eos_timer == 6'd37) & (kern_reset | (upd_kernel_elig & ks_ok))) | select_drop_gate)),
    .test_enable (test_mode),
    .gclk        (kernel_clk)
  );

  always_ff @(posedge kernel_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < SIDE_TAPS; j++) begin
        kernel_re[j] <= 16'sd0;
        kernel_im[j] <= 16'sd0;
      end
    end else begin
      for (int j = 0; j < SIDE_TAPS; j++) begin
        kernel_re[j] <= (kern_reset | select_clear) ? 16'sd0 : $signed(ks_c_re[j]);
        kernel_im[j] <= (kern_reset | select_clear) ? 16'sd0 : $signed(ks_c_im[j]);
      end
    end
  end

  // step selects: tap -1 real part at edge 38, imaginary at 39, tap +1 at 40 and 41, and the drop at 41
  dubhe_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (symbol_end & (eos_timer >= 6'd36) & (eos_timer <= 6'd40)),
    .test_enable (test_mode),
    .gclk        (select_clk)
  );

  always_ff @(posedge select_clk or negedge rst_n) begin
    if (!rst_n) begin
      select_update <= 1'b0;
      select_keep   <= 1'b0;
      select_minus  <= 1'b0;
      select_plus   <= '0;
      select_real   <= '0;
      select_imag   <= '0;
      select_clear  <= 1'b0;
      select_drop   <= '0;
      select_drop_gate   <= 1'b0;
      select_drop_status <= 1'b0;
    end else begin
      select_update <= (eos_timer == 6'd36) & ~kern_reset & upd_kernel_elig;
      select_keep   <= (eos_timer == 6'd36) & ~kern_reset & ~upd_kernel_elig;
      select_minus  <= eos_timer == 6'd37;
      select_plus   <= {4{(eos_timer == 6'd38) | (eos_timer == 6'd39)}};
      select_real   <= {4{(eos_timer == 6'd36) | (eos_timer == 6'd38)}};
      select_imag   <= {4{(eos_timer == 6'd37) | (eos_timer == 6'd39)}};
      select_clear  <= eos_timer == 6'd39;
      select_drop   <= {8{drop_next}};
      select_drop_gate   <= drop_next;
      select_drop_status <= drop_next;
    end
  end

  // a valid solve whose side taps fail commits phase correction alone
  assign drop_next = (eos_timer == 6'd39) & upd_kernel_elig & ks_ok & ~ks_pass;

  // status pulses
  dubhe_clock_gate u_status_gate (
    .clk         (clk),
    .enable      ((symbol_end & (eos_timer == 6'd39)) | select_drop_status | kern_held | kern_dropped),
    .test_enable (test_mode),
    .gclk        (status_clk)
  );

  always_ff @(posedge status_clk or negedge rst_n) begin
    if (!rst_n) begin
      kern_held <= 1'b0;
      kern_dropped <= 1'b0;
    end else begin
      kern_held <= symbol_end & (eos_timer == 6'd39) & upd_kernel_elig & ~ks_ok;
      kern_dropped <= select_drop_status;
    end
  end

  // the first step reads the kernel that edge 38 is about to write
  assign take_solver = select_update & ks_ok;
  assign take_minus  = select_minus | select_keep | (select_update & ~ks_ok);

  // operand multiplexers
  for (genvar half = 0; half < 2; half++) begin : g_operand
    assign operand_re[8*half +: 8] = (ks_c_re[0][8*half +: 8] & {8{take_solver}})
                                   | (kernel_re[0][8*half +: 8] & {8{take_minus}})
                                   | (kernel_re[1][8*half +: 8] & {8{select_plus[half]}});
    assign operand_im[8*half +: 8] = (ks_c_im[0][8*half +: 8] & {8{take_solver}})
                                   | (kernel_im[0][8*half +: 8] & {8{take_minus}})
                                   | (kernel_im[1][8*half +: 8] & {8{select_plus[2 + half]}});
    assign factor_re[8*half +: 8]  = (cosine[8*half +: 8] & {8{select_real[half]}})
                                   | (sine_negated[8*half +: 8] & {8{select_imag[half]}});
    assign factor_im[8*half +: 8]  = (sine[8*half +: 8] & {8{select_real[2 + half]}})
                                   | (cosine[8*half +: 8] & {8{select_imag[2 + half]}});
  end

  // kr C + ki S for the real part, kr (-S) + ki C for the imaginary part
  assign rotation = operand_re * factor_re + operand_im * factor_im + 31'sd8192;
  assign rounded  = rotation[30:14];
  assign rotated  = (rounded > 17'sd32767) ? 16'sd32767 : (rounded < -17'sd32768) ? -16'sd32768 : 16'(rounded);

  // first three results, edges 38 to 40
  dubhe_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (symbol_end & (eos_timer >= 6'd37) & (eos_timer <= 6'd39)),
    .test_enable (test_mode),
    .gclk        (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held[2] <= rotated;
    held[1] <= held[2];
    held[0] <= held[1];
  end

  // rotated coefficients, edge 41
  for (genvar j = 0; j < SIDE_TAPS; j++) begin : g_nonzero
    assign kernel_nonzero[2*j]     = kernel_re[j] != 16'sd0;
    assign kernel_nonzero[2*j + 1] = kernel_im[j] != 16'sd0;
  end

  dubhe_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (symbol_end & (eos_timer == 6'd40)),
    .test_enable (test_mode),
    .gclk        (output_clk)
  );

  // side taps with the drop applied, one drop copy for each byte
  logic [15:0] side_re [SIDE_TAPS];
  logic [15:0] side_im [SIDE_TAPS];

  for (genvar half = 0; half < 2; half++) begin : g_drop
    assign side_re[0][8*half +: 8] = held[0][8*half +: 8] & ~{8{select_drop[half]}};
    assign side_im[0][8*half +: 8] = held[1][8*half +: 8] & ~{8{select_drop[2 + half]}};
    assign side_re[1][8*half +: 8] = held[2][8*half +: 8] & ~{8{select_drop[4 + half]}};
    assign side_im[1][8*half +: 8] = rotated[8*half +: 8] & ~{8{select_drop[6 + half]}};
  end

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      cr_re         <= '0;
      cr_im         <= '0;
      cr_re[CENTER] <= 16'd16384;
      kernel_in_use <= 1'b0;
      taps_dropped  <= 1'b0;
    end else begin
      cr_re[CENTER - 1] <= side_re[0];
      cr_im[CENTER - 1] <= side_im[0];
      cr_re[CENTER]     <= cosine;
      cr_im[CENTER]     <= sine_negated;
      cr_re[CENTER + 1] <= side_re[1];
      cr_im[CENTER + 1] <= side_im[1];
      kernel_in_use     <= |kernel_nonzero & ~select_drop_status;
      taps_dropped      <= select_drop_status | (taps_dropped & ~kern_reset & ~(upd_kernel_elig & ks_ok));
    end
  end

endmodule
