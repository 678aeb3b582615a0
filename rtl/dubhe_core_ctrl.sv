module dubhe_core_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        reg_enable,
  input  logic [2:0]  reg_carrier_mode,
  input  logic [2:0]  reg_pp,
  input  logic [8:0]  reg_cp_count,
  input  logic [7:0]  reg_gain,
  input  logic [31:0] reg_cpe_floor,
  input  logic [15:0] reg_j0_thresh,
  input  logic [15:0] reg_clip,
  input  logic [15:0] reg_pivot_floor,
  input  logic [11:0] reg_kernel_sig,
  input  logic [7:0]  reg_frame_len,
  input  logic [3:0]  reg_p2_count,
  input  logic        reg_closing,
  input  logic [7:0]  reg_frame_pos,
  input  logic        apply_pending,
  input  logic        pos_pending,
  input  logic        apply_fresh,
  input  logic        pos_fresh,
  input  logic [5:0]  status_clear,
  output logic        apply_taken,
  output logic        pos_taken,

  input  logic        start_taken,
  input  logic        symbol_end,
  input  logic        end_admitted,
  input  logic        symbol_dropped,
  input  logic        input_error,
  input  logic        gap_error,
  input  logic        lat_mismatch,
  input  logic        kern_held,
  input  logic        kern_dropped,

  output logic        cfg_enable,
  output logic [2:0]  cfg_carrier_mode,
  output logic [2:0]  cfg_pp,
  output logic [4:0]  cfg_dx,
  output logic [4:0]  cfg_dy,
  output logic [8:0]  cfg_cp_count,
  output logic [7:0]  cfg_gain,
  output logic [31:0] cfg_cpe_floor,
  output logic [15:0] cfg_j0_thresh,
  output logic [15:0] cfg_clip,
  output logic [15:0] cfg_pivot_floor,
  output logic [11:0] cfg_kernel_sig,
  output logic [12:0] cfg_last_index,
  output logic [3:0]  sym_phase,
  output logic        sym_data,
  output logic        cl_store,

  output logic [5:0]  eos_timer,
  output logic        sym_complete,
  output logic        sym_admitted,
  output logic [12:0] sym_len,
  output logic        upd_phase,
  output logic        upd_kernel_elig,
  output logic        kern_reset,
  output logic        kern_phase_valid,
  output logic        kern_phase_valid_next,

  output logic [5:0]  status_sticky,
  output logic        cps_valid,
  output logic        cs_any_valid,
  output logic        pos_unknown,
  output logic [7:0]  frame_pos,
  output logic [31:0] symbol_count
);

  logic        first_copy;
  logic        copy_now;
  logic        config_clk;
  logic        event_clk;
  logic        timer_clk;
  logic        status_clk;
  logic        control_event;
  logic [7:0]  cfg_frame_len;
  logic [3:0]  cfg_p2_count;
  logic        cfg_closing;
  logic [4:0]  next_dx;
  logic [4:0]  next_dy;
  logic [12:0] next_last_index;
  logic        mode_change;
  logic        enable_change;
  logic        pos_load;
  logic [7:0]  next_frame_len;
  logic [8:0]  pos_succ;
  logic        pos_known;
  logic        start_seen;
  logic        start_clear;
  logic        clear_at_start;
  logic        end_eval;
  logic        end_keep;
  logic        end_clear;
  logic        end_fill;
  logic [15:0] cs_valid;
  logic        cs_phase_valid;
  logic        kern_reset_pending;
  logic        apply_second;
  logic        pos_second;
  logic        apply_take;
  logic        apply_late;
  logic        apply_later;
  logic        pos_late;
  logic        pos_later;
  logic        apply_answer;
  logic        pos_answer;
  logic [5:0]  status_clear_seen;
  logic [5:0]  status_set;
  logic [5:0]  status_clear_now;

  // Every register on event_clk changes only in a cycle that raises one of these terms, so the gate
  // leaves each next state as it was. cl_store has no such cause of its own and is compared instead.
  // The status bits keep a gate of their own, because their causes come from the kernel path.
  assign control_event = start_taken | start_seen | start_clear
                       | symbol_end | symbol_dropped | end_eval
                       | apply_taken | apply_second | pos_taken | pos_second
                       | apply_late | apply_later | pos_late | pos_later
                       | (cl_store ^ (sym_data & cfg_enable));

  dubhe_clock_gate u_event_gate (
    .clk         (clk),
    .enable      (control_event),
    .test_enable (test_mode),
    .gclk        (event_clk)
  );

  // config copy decision. from the start that takes a request until its taken pulse ends, the
  // register side still shows the request pending, so no start takes it again while the answer is
  // on the way (late stages) or being given (taken pulse).
  assign apply_answer = apply_taken | apply_late | apply_later;
  assign pos_answer   = pos_taken | pos_late | pos_later;
  assign copy_now   = start_taken & (first_copy | (apply_pending & ~apply_answer));
  assign apply_take = copy_now & (apply_pending | apply_fresh);
  assign pos_load   = start_taken & pos_pending & ~pos_answer;

  assign mode_change = ~first_copy
                     & ((reg_carrier_mode != cfg_carrier_mode)
                      | (reg_pp != cfg_pp)
                      | (reg_cp_count != cfg_cp_count));
  assign enable_change = ~first_copy & (reg_enable != cfg_enable);

  always_comb begin
    case (reg_pp)
      3'd0:    next_dx = 5'd3;
      3'd1:    next_dx = 5'd6;
      3'd2:    next_dx = 5'd6;
      3'd3:    next_dx = 5'd12;
      3'd4:    next_dx = 5'd12;
      3'd5:    next_dx = 5'd24;
      3'd6:    next_dx = 5'd24;
      default: next_dx = 5'd6;
    endcase
  end

  always_comb begin
    case (reg_pp)
      3'd1:    next_dy = 5'd2;
      3'd3:    next_dy = 5'd2;
      3'd5:    next_dy = 5'd2;
      3'd7:    next_dy = 5'd16;
      default: next_dy = 5'd4;
    endcase
  end

  always_comb begin
    case (reg_carrier_mode)
      3'd0:    next_last_index = 13'd852;
      3'd1:    next_last_index = 13'd1704;
      3'd2:    next_last_index = 13'd3408;
      3'd4:    next_last_index = 13'd6912;
      default: next_last_index = 13'd6816;
    endcase
  end

  // copies in force
  dubhe_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (copy_now),
    .test_enable (test_mode),
    .gclk        (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_enable       <= 1'b0;
      cfg_carrier_mode <= 3'd3;
      cfg_pp           <= 3'd0;
      cfg_dx           <= 5'd3;
      cfg_dy           <= 5'd4;
      cfg_cp_count     <= 9'd0;
      cfg_gain         <= 8'd64;
      cfg_cpe_floor    <= 32'd1024;
      cfg_j0_thresh    <= 16'd2048;
      cfg_clip         <= 16'd4096;
      cfg_pivot_floor  <= 16'd16;
      cfg_kernel_sig   <= 12'd0;
      cfg_frame_len    <= 8'd64;
      cfg_p2_count     <= 4'd1;
      cfg_closing      <= 1'b0;
      cfg_last_index   <= 13'd6816;
    end else begin
      cfg_enable       <= reg_enable;
      cfg_carrier_mode <= reg_carrier_mode;
      cfg_pp           <= reg_pp;
      cfg_dx           <= next_dx;
      cfg_dy           <= next_dy;
      cfg_cp_count     <= reg_cp_count;
      cfg_gain         <= reg_gain;
      cfg_cpe_floor    <= reg_cpe_floor;
      cfg_j0_thresh    <= reg_j0_thresh;
      cfg_clip         <= reg_clip;
      cfg_pivot_floor  <= reg_pivot_floor;
      cfg_kernel_sig   <= reg_kernel_sig;
      cfg_frame_len    <= reg_frame_len;
      cfg_p2_count     <= reg_p2_count;
      cfg_closing      <= reg_closing;
      cfg_last_index   <= next_last_index;
    end
  end

  always_ff @(posedge event_clk or negedge rst_n) begin
    if (!rst_n) begin
      first_copy <= 1'b1;
    end else if (start_taken) begin
      first_copy <= 1'b0;
    end
  end

  // taken pulses, two core cycles so that one axi edge sees each. a copy or
  // load that holds a request written in the last axi cycle answers two
  // cycles later, once the register side no longer reads the pulse as the
  // old request's.
  always_ff @(posedge event_clk or negedge rst_n) begin
    if (!rst_n) begin
      apply_taken  <= 1'b0;
      apply_second <= 1'b0;
      apply_late   <= 1'b0;
      apply_later  <= 1'b0;
      pos_taken    <= 1'b0;
      pos_second   <= 1'b0;
      pos_late     <= 1'b0;
      pos_later    <= 1'b0;
    end else begin
      apply_late   <= apply_take & apply_fresh;
      apply_later  <= apply_late;
      apply_taken  <= (apply_take & ~apply_fresh) | apply_later | (apply_taken & ~apply_second);
      apply_second <= apply_taken & ~apply_second;
      pos_late     <= pos_load & pos_fresh;
      pos_later    <= pos_late;
      pos_taken    <= (pos_load & ~pos_fresh) | pos_later | (pos_taken & ~pos_second);
      pos_second   <= pos_taken & ~pos_second;
    end
  end

  // frame position
  assign next_frame_len = copy_now ? reg_frame_len : cfg_frame_len;
  assign pos_succ = {1'b0, frame_pos} + 9'd1;

  always_ff @(posedge event_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_pos <= 8'd0;
      pos_known <= 1'b0;
    end else if (pos_load) begin
      frame_pos <= reg_frame_pos;
      pos_known <= 1'b1;
    end else if (start_taken) begin
      if (pos_succ >= {1'b0, next_frame_len}) begin
        frame_pos <= 8'd0;
      end else begin
        frame_pos <= pos_succ[7:0];
      end
    end
  end

  assign pos_unknown = ~pos_known;

  // symbol type and lattice phase
  assign sym_data = pos_known
                  & ~(frame_pos < {4'd0, cfg_p2_count})
                  & ~(cfg_closing & (frame_pos == cfg_frame_len - 8'd1));
  assign sym_phase = frame_pos[3:0] & (cfg_dy[3:0] - 4'd1);

  always_ff @(posedge event_clk or negedge rst_n) begin
    if (!rst_n) begin
      cl_store <= 1'b0;
    end else begin
      cl_store <= sym_data & cfg_enable;
    end
  end

  // start of symbol bookkeeping
  always_ff @(posedge event_clk or negedge rst_n) begin
    if (!rst_n) begin
      start_seen  <= 1'b0;
      start_clear <= 1'b0;
    end else begin
      start_seen  <= start_taken;
      start_clear <= pos_load | (copy_now & (mode_change | enable_change));
    end
  end

  assign clear_at_start = start_clear | ~cfg_enable;
  assign cs_phase_valid = cs_valid[sym_phase];

  // end of symbol decisions
  assign end_eval  = sym_complete & (eos_timer == 6'd4);
  assign end_fill  = sym_admitted & sym_data & cfg_enable;
  assign end_keep  = end_fill & ~lat_mismatch;
  assign end_clear = lat_mismatch | ~sym_admitted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upd_phase       <= 1'b0;
      upd_kernel_elig <= 1'b0;
      kern_reset      <= 1'b0;
    end else if (end_eval) begin
      upd_phase       <= end_keep & cps_valid;
      upd_kernel_elig <= end_keep & cs_phase_valid;
      kern_reset      <= kern_reset_pending | end_clear;
    end
  end

  // store validity
  always_ff @(posedge event_clk or negedge rst_n) begin
    if (!rst_n) begin
      cps_valid <= 1'b0;
    end else if (symbol_dropped) begin
      cps_valid <= 1'b0;
    end else if (start_seen) begin
      cps_valid <= cps_valid & ~clear_at_start & sym_data;
    end else if (end_eval) begin
      cps_valid <= ~end_clear & (cps_valid | end_fill);
    end
  end

  always_ff @(posedge event_clk or negedge rst_n) begin
    if (!rst_n) begin
      cs_valid <= 16'd0;
    end else if (symbol_dropped) begin
      cs_valid <= 16'd0;
    end else if (start_seen & clear_at_start) begin
      cs_valid <= 16'd0;
    end else if (end_eval & end_clear) begin
      cs_valid <= 16'd0;
    end else if (end_eval & end_keep) begin
      cs_valid[sym_phase] <= 1'b1;
    end
  end

  assign cs_any_valid = |cs_valid;

  always_comb begin
    kern_phase_valid_next = kern_phase_valid;
    if (symbol_dropped) begin
      kern_phase_valid_next = 1'b0;
    end else if (start_seen) begin
      kern_phase_valid_next = sym_data & cfg_enable & ~start_clear & cs_phase_valid;
    end
  end

  always_ff @(posedge event_clk or negedge rst_n) begin
    if (!rst_n) begin
      kern_phase_valid <= 1'b0;
    end else begin
      kern_phase_valid <= kern_phase_valid_next;
    end
  end

  // the reset event stays pending until an admitted symbol carries it,
  // because only admitted symbols switch coefficients
  always_ff @(posedge event_clk or negedge rst_n) begin
    if (!rst_n) begin
      kern_reset_pending <= 1'b0;
    end else if (symbol_dropped) begin
      kern_reset_pending <= 1'b1;
    end else if (start_seen & clear_at_start) begin
      kern_reset_pending <= 1'b1;
    end else if (end_eval) begin
      kern_reset_pending <= ~sym_admitted & (kern_reset_pending | end_clear);
    end
  end

  // end of symbol timing
  dubhe_clock_gate u_timer_gate (
    .clk         (clk),
    .enable      (symbol_end | (eos_timer != 6'd63)),
    .test_enable (test_mode),
    .gclk        (timer_clk)
  );

  always_ff @(posedge timer_clk or negedge rst_n) begin
    if (!rst_n) begin
      eos_timer <= 6'd63;
    end else if (symbol_end) begin
      eos_timer <= 6'd1;
    end else if (eos_timer != 6'd63) begin
      eos_timer <= eos_timer + 6'd1;
    end
  end

  always_ff @(posedge event_clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_complete <= 1'b0;
    end else if (symbol_end) begin
      sym_complete <= 1'b1;
    end else if (start_taken) begin
      sym_complete <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_admitted <= 1'b0;
      sym_len      <= 13'd0;
      symbol_count <= 32'd0;
    end else begin
      if (symbol_end) begin
        sym_admitted <= end_admitted;
        sym_len      <= cfg_last_index + 13'd1;
      end
      if (symbol_end & end_admitted) begin
        symbol_count <= symbol_count + 32'd1;
      end
    end
  end

  // status, write one to clear, set wins
  assign status_set = {kern_dropped,
                       kern_held,
                       end_eval & lat_mismatch,
                       symbol_end & ~end_admitted,
                       gap_error,
                       input_error};

  // only the first cycle of the two-cycle clear pulse clears, to keep a bit
  // that is set in its second cycle
  assign status_clear_now = status_clear & ~status_clear_seen;

  dubhe_clock_gate u_status_gate (
    .clk         (clk),
    .enable      ((|status_set) | (|status_clear) | (|status_clear_seen)),
    .test_enable (test_mode),
    .gclk        (status_clk)
  );

  always_ff @(posedge status_clk or negedge rst_n) begin
    if (!rst_n) begin
      status_clear_seen <= 6'd0;
      status_sticky     <= 6'd0;
    end else begin
      status_clear_seen <= status_clear;
      status_sticky     <= (status_sticky & ~status_clear_now) | status_set;
    end
  end

endmodule
