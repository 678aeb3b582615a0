module dubhe_phase_tracker (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               active,
  input  logic               test_mode,
  input  logic [5:0]         eos_timer,
  input  logic               sym_complete,
  input  logic               upd_phase,
  input  logic               cfg_enable,
  input  logic [7:0]         cfg_gain,
  input  logic [31:0]        cfg_cpe_floor,
  input  logic signed [32:0] cpe_ci,
  input  logic signed [32:0] cpe_cq,
  input  logic [9:0]         cpe_ci_sign,
  input  logic [4:0]         cpe_cq_sign,
  output logic [15:0]        ph_phase,
  output logic [15:0]        ph_delta,
  output logic signed [15:0] ph_cos,
  output logic signed [15:0] ph_sin
);

  logic               symbol_end;
  logic               enable_seen;
  logic               disable_clear;
  logic               disable_clear_late;
  logic               control_clk;
  logic               cordic_clk;
  logic               loop_clk;
  logic               phase_clk;

  logic        [32:0] ci_negated;
  logic        [32:0] cq_negated;
  logic        [32:0] fold_x;
  logic signed [32:0] fold_y;
  logic        [32:0] magnitude_y;
  logic        [32:0] magnitude_any;
  logic        [5:0]  bit_length;
  logic        [5:0]  norm_shift;
  logic signed [15:0] norm_x;
  logic signed [15:0] norm_y;
  logic               measured;
  logic signed [15:0] delta;

  logic               apply;
  logic signed [23:0] error;
  logic signed [31:0] gain_product;
  logic signed [23:0] step;
  logic signed [23:0] residual;
  logic [15:0]        phase_next;

  assign symbol_end = active & sym_complete;

  // disable in force
  dubhe_clock_gate u_control_gate (
    .clk         (clk),
    .enable      ((cfg_enable ^ enable_seen) | disable_clear | disable_clear_late),
    .test_enable (test_mode),
    .gclk        (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_seen        <= 1'b0;
      disable_clear      <= 1'b0;
      disable_clear_late <= 1'b0;
    end else begin
      enable_seen        <= cfg_enable;
      disable_clear      <= enable_seen & ~cfg_enable;
      disable_clear_late <= disable_clear;
    end
  end

  // The sums hold still from edge 5 until the next symbol's first pilot, which comes after edge 56, so the
  // fold and the normalization read them directly for the CORDIC at edge 7 and for the floor test at edge 24.
  assign ci_negated = 33'(-cpe_ci);
  assign cq_negated = 33'(-cpe_cq);

  // fold, each sign copy selecting seven bits
  always_comb begin
    for (int b = 0; b < 33; b++) begin
      fold_x[b]      = cpe_ci_sign[b / 7] ? ci_negated[b] : cpe_ci[b];
      fold_y[b]      = cpe_ci_sign[5 + b / 7] ? cq_negated[b] : cpe_cq[b];
      magnitude_y[b] = cpe_cq_sign[b / 7] ? cq_negated[b] : cpe_cq[b];
    end
  end

  // normalize
  assign magnitude_any = fold_x | magnitude_y;

  always_comb begin
    bit_length = 6'd0;
    for (int b = 0; b < 33; b++) begin
      if (magnitude_any[b]) begin
        bit_length = 6'(b + 1);
      end
    end
  end

  assign norm_shift = (bit_length > 6'd15) ? bit_length - 6'd15 : 6'd0;
  assign norm_x     = 16'(fold_x >> norm_shift);
  assign norm_y     = 16'(fold_y >>> norm_shift);

  assign measured = (magnitude_any != 33'd0) & ((fold_x >= {1'b0, cfg_cpe_floor}) | (magnitude_y >= {1'b0, cfg_cpe_floor}));

  dubhe_clock_gate u_cordic_gate (
    .clk         (clk),
    .enable      (symbol_end & (eos_timer >= 6'd6) & (eos_timer <= 6'd22)),
    .test_enable (test_mode),
    .gclk        (cordic_clk)
  );

  // vectoring, edges 8 to 23
  dubhe_cordic u_cordic (
    .clk   (cordic_clk),
    .start (eos_timer == 6'd6),
    .x_in  (norm_x),
    .y_in  (norm_y),
    .angle (delta)
  );

  // loop gain, edges 24 to 26
  dubhe_clock_gate u_loop_gate (
    .clk         (clk),
    .enable      ((symbol_end & (eos_timer >= 6'd23) & (eos_timer <= 6'd25)) | disable_clear),
    .test_enable (test_mode),
    .gclk        (loop_clk)
  );

  // The residual and the angle hold still from edge 23 to the update at edge 26, so the error is formed
  // where it is read. The step reloads unchanged inputs at each loop edge, so it needs no enable.
  assign error = residual + 24'(delta);
  assign gain_product = error * $signed({1'b0, cfg_gain}) + 32'sd64;

  always_ff @(posedge loop_clk) begin
    apply <= upd_phase & measured;
    step  <= 24'(gain_product >>> 7);
  end

  always_comb begin
    phase_next = ph_phase;
    if (disable_clear) begin
      phase_next = 16'd0;
    end else if (apply & (eos_timer == 6'd25)) begin
      phase_next = ph_phase + 16'(step);
    end
  end

  // running phase, edge 26
  dubhe_clock_gate u_phase_gate (
    .clk         (clk),
    .enable      ((symbol_end & apply & (eos_timer == 6'd25)) | disable_clear),
    .test_enable (test_mode),
    .gclk        (phase_clk)
  );

  always_ff @(posedge phase_clk or negedge rst_n) begin
    if (!rst_n) begin
      ph_phase <= 16'd0;
      residual <= 24'sd0;
      ph_delta <= 16'd0;
    end else if (disable_clear) begin
      ph_phase <= 16'd0;
      residual <= 24'sd0;
      ph_delta <= 16'd0;
    end else begin
      ph_phase <= phase_next;
      residual <= error - step;
      ph_delta <= delta;
    end
  end

  // sine and cosine, edges 26 to 27
  dubhe_sincos u_sincos (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .near_step ((symbol_end & (eos_timer == 6'd25)) | disable_clear),
    .far_step  ((symbol_end & (eos_timer == 6'd26)) | disable_clear_late),
    .phase     (phase_next),
    .cos_out   (ph_cos),
    .sin_out   (ph_sin)
  );

endmodule
