module dubhe_pilot_classifier (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               active,
  input  logic               test_mode,

  input  logic signed [11:0] port_i,
  input  logic signed [11:0] port_q,
  input  logic               start_taken,
  input  logic               stage1_valid,
  input  logic               stage1_first,
  input  logic [12:0]        stage1_index,
  input  logic               cl_valid,
  input  logic               cl_first,

  input  logic               cfg_enable,
  input  logic [2:0]         cfg_carrier_mode,
  input  logic [2:0]         cfg_pp,
  input  logic [8:0]         cfg_cp_count,
  input  logic [3:0]         sym_phase,
  input  logic               sym_data,
  input  logic [5:0]         eos_timer,
  input  logic               sym_complete,
  input  logic               reg_enable,

  input  logic               cpt_req,
  input  logic               cpt_we,
  input  logic [7:0]         cpt_addr,
  input  logic [12:0]        cpt_wdata,
  output logic               cpt_ack,
  output logic [12:0]        cpt_rdata,
  output logic               cpt_error,
  output logic               table_ready,

  output logic [1:0]         cl_class,
  output logic [1:0]         cl_class_next,
  output logic               cl_neg,
  output logic [7:0]         cl_cp_rank,
  output logic               lat_mismatch
);

  logic        table_clk;
  logic        table_event;
  logic        rank_clk;
  logic        table_en;
  logic        table_we;
  logic [7:0]  table_addr;
  logic [15:0] table_rdata;

  logic [1:0]  init_step;
  logic        init_read;
  logic [1:0]  init_pipe;
  logic [1:0]  init_addr_pipe;

  logic [12:0] first_position;
  logic [12:0] second_position;
  logic [12:0] current_position;
  logic        current_ok;
  logic [12:0] next_position;
  logic        next_ok;
  logic [8:0]  fetch_addr;
  logic [1:0]  fetch_pipe;
  logic [2:0]  held;
  logic        fetch_read;
  logic        fetch_arrives;
  logic        current_free;
  logic [8:0]  rank;
  logic        continual;

  logic        access_busy;
  logic        access_start;
  logic        access_refused;
  logic        access_serve;
  logic [1:0]  access_pipe;
  logic        access_error;
  logic        access_read;
  logic        ack_second;
  logic        ack_pulse;

  logic [6:0]  lattice_count;
  logic [6:0]  lattice_now;
  logic [6:0]  lattice_init;
  logic [6:0]  lattice_last;
  logic [6:0]  lattice_target;
  logic [5:0]  phase_times3;
  logic [1:0]  dx_shift;
  logic        scattered;

  logic [10:0] prbs_state;
  logic [10:0] prbs_now;

  logic [22:0] square_i;
  logic [22:0] square_q;
  logic [23:0] power_sum;
  logic [25:0] power_x5;
  logic [24:0] power_x3;
  logic [22:0] square_i_next;
  logic [22:0] square_q_next;
  logic [25:0] power_x5_next;
  logic [24:0] power_x3_next;
  logic [19:0] square_i_low;
  logic [19:0] square_q_low;
  logic [21:0] power_x5_low;
  logic [21:0] power_x3_low;
  logic [2:0]  square_i_high;
  logic [2:0]  square_q_high;
  logic [3:0]  power_x5_high;
  logic [2:0]  power_x3_high;
  logic        wide_input;
  logic        high_clk;
  logic        power_clk;
  logic [38:0] all_power_x5;
  logic [34:0] pilot_power_x3;
  logic [41:0] pilot_power_weighted;
  logic        lattice_eval;

  // position table
  dubhe_sram_256x16 u_cpt (
    .clk           (clk),
    .memory_enable (table_en),
    .write_enable  (table_en & table_we),
    .read_enable   (table_en & ~table_we),
    .addr          (table_addr),
    .wdata         ({3'd0, cpt_wdata}),
    .wmask         (16'hffff),
    .rdata         (table_rdata)
  );

  // entries 0 and 1 are fetched once after reset and then follow every table
  // write, because a start right after a dropped symbol needs them at once
  assign init_read = active & ~init_step[1];

  // The table's start-up reads, its register accesses and the lattice check change the registers on
  // table_clk only in cycles that raise one of these terms.
  assign table_event = init_read | init_step[0] | (|init_pipe) | (|init_addr_pipe)
                     | access_start | (|access_pipe) | ack_pulse | ack_second
                     | lattice_eval;

  dubhe_clock_gate u_table_gate (
    .clk         (clk),
    .enable      (table_event),
    .test_enable (test_mode),
    .gclk        (table_clk)
  );

  always_ff @(posedge table_clk or negedge rst_n) begin
    if (!rst_n) begin
      init_step      <= 2'd0;
      init_pipe      <= 2'd0;
      init_addr_pipe <= 2'd0;
      table_ready    <= 1'b0;
    end else begin
      if (init_read) begin
        init_step <= init_step + 2'd1;
      end
      init_pipe      <= {init_pipe[0], init_read};
      init_addr_pipe <= {init_addr_pipe[0], init_step[0]};
      if (init_pipe[1] & init_addr_pipe[1]) begin
        table_ready <= 1'b1;
      end
    end
  end

  always_ff @(posedge table_clk) begin
    if (init_pipe[1] & ~init_addr_pipe[1]) begin
      first_position <= table_rdata[12:0];
    end else if (access_serve & cpt_we & (cpt_addr == 8'd0)) begin
      first_position <= cpt_wdata;
    end
    if (init_pipe[1] & init_addr_pipe[1]) begin
      second_position <= table_rdata[12:0];
    end else if (access_serve & cpt_we & (cpt_addr == 8'd1)) begin
      second_position <= cpt_wdata;
    end
  end

  // prefetch, one position compared and one held ready
  assign held          = {2'd0, current_ok} + {2'd0, next_ok} + {2'd0, fetch_pipe[0]} + {2'd0, fetch_pipe[1]};
  assign fetch_read    = active & table_ready & (held < 3'd2) & (fetch_addr < cfg_cp_count);
  assign fetch_arrives = fetch_pipe[1];

  assign continual    = stage1_valid & current_ok & (stage1_index == current_position) & (rank < cfg_cp_count);
  assign current_free = ~current_ok | continual;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_ok <= 1'b0;
      next_ok    <= 1'b0;
      fetch_addr <= 9'd0;
      fetch_pipe <= 2'd0;
      rank       <= 9'd0;
    end else if (start_taken) begin
      current_ok <= 1'b1;
      next_ok    <= 1'b1;
      fetch_addr <= 9'd2;
      fetch_pipe <= 2'd0;
      rank       <= 9'd0;
    end else begin
      fetch_pipe <= {fetch_pipe[0], fetch_read};
      if (fetch_read) begin
        fetch_addr <= fetch_addr + 9'd1;
      end
      if (continual) begin
        rank <= rank + 9'd1;
      end
      if (current_free) begin
        current_ok <= next_ok | fetch_arrives;
        next_ok    <= next_ok & fetch_arrives;
      end else if (fetch_arrives) begin
        next_ok    <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_taken) begin
      current_position <= first_position;
      next_position    <= second_position;
    end else if (current_free) begin
      if (next_ok) begin
        current_position <= next_position;
        next_position    <= table_rdata[12:0];
      end else begin
        current_position <= table_rdata[12:0];
      end
    end else if (fetch_arrives) begin
      next_position <= table_rdata[12:0];
    end
  end

  // register interface access, only while tracking is off in both domains
  assign access_busy    = access_pipe[0] | access_pipe[1] | ack_pulse;
  assign access_start   = active & table_ready & cpt_req & ~access_busy & ~fetch_read;
  assign access_refused = cfg_enable | reg_enable;
  assign access_serve   = access_start & ~access_refused;

  always_ff @(posedge table_clk or negedge rst_n) begin
    if (!rst_n) begin
      access_pipe  <= 2'd0;
      access_error <= 1'b0;
      access_read  <= 1'b0;
      ack_pulse    <= 1'b0;
      ack_second   <= 1'b0;
    end else begin
      access_pipe <= {access_pipe[0], access_start};
      if (access_start) begin
        access_error <= access_refused;
        access_read  <= ~access_refused & ~cpt_we;
      end
      ack_pulse  <= access_pipe[1] | (ack_pulse & ~ack_second);
      ack_second <= ack_pulse & ~ack_second;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cpt_error <= 1'b0;
      cpt_rdata <= 13'd0;
    end else if (access_pipe[1]) begin
      cpt_error <= access_error;
      cpt_rdata <= access_read ? table_rdata[12:0] : 13'd0;
    end
  end

  assign cpt_ack = ack_pulse & active;

  // table port
  assign table_en   = init_read | fetch_read | access_serve;
  assign table_we   = access_serve & cpt_we;
  assign table_addr = init_read  ? {7'd0, init_step[0]} :
                      fetch_read ? fetch_addr[7:0] :
                                   cpt_addr;

  // scattered lattice, kr mod DxDy counted from index 0
  always_comb begin
    case (cfg_pp)
      3'd0:    dx_shift = 2'd0;
      3'd1:    dx_shift = 2'd1;
      3'd2:    dx_shift = 2'd1;
      3'd3:    dx_shift = 2'd2;
      3'd4:    dx_shift = 2'd2;
      3'd5:    dx_shift = 2'd3;
      3'd6:    dx_shift = 2'd3;
      default: dx_shift = 2'd1;
    endcase
  end

  assign phase_times3   = {2'd0, sym_phase} + {1'd0, sym_phase, 1'b0};
  assign lattice_target = {1'b0, phase_times3} << dx_shift;
  assign lattice_last   = (7'd12 << cfg_pp[2:1]) - 7'd1;

  // in 8K extended kr starts at -48, which is 48 modulo 96 and 0 modulo the
  // smaller lattice periods
  assign lattice_init = ((cfg_carrier_mode == 3'd4) & (cfg_pp[2:1] == 2'd3)) ? 7'd48 : 7'd0;
  assign lattice_now  = stage1_first ? lattice_init : lattice_count;
  assign scattered    = stage1_valid & sym_data & (lattice_now == lattice_target);

  always_ff @(posedge clk) begin
    if (stage1_valid) begin
      if (lattice_now == lattice_last) begin
        lattice_count <= 7'd0;
      end else begin
        lattice_count <= lattice_now + 7'd1;
      end
    end
  end

  // reference sign, x^11 + x^2 + 1 from all ones at index 0
  assign prbs_now = stage1_first ? 11'h7ff : prbs_state;

  always_ff @(posedge clk) begin
    if (stage1_valid) begin
      prbs_state <= {prbs_now[0] ^ prbs_now[2], prbs_now[10:1]};
    end
  end

  // class outputs
  assign cl_class_next = {scattered, continual};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cl_class <= 2'd0;
    end else begin
      cl_class <= cl_class_next;
    end
  end

  always_ff @(posedge clk) begin
    cl_neg <= prbs_now[0];
  end

  // the rank moves at few pilots, so its copy is clocked only when the two differ
  dubhe_clock_gate u_rank_gate (
    .clk         (clk),
    .enable      (rank[7:0] != cl_cp_rank),
    .test_enable (test_mode),
    .gclk        (rank_clk)
  );

  always_ff @(posedge rank_clk) begin
    cl_cp_rank <= rank[7:0];
  end

  // lattice power check
  // weighted in advance so that each accumulator adds one term
  assign power_sum = {1'b0, square_i} + {1'b0, square_q};

  assign square_i_next = port_i * port_i;
  assign square_q_next = port_q * port_q;
  assign power_x5_next = {2'd0, square_i} + {2'd0, square_q} + {square_i, 2'd0} + {square_q, 2'd0};
  assign power_x3_next = {1'd0, power_sum} + {power_sum, 1'd0};

  always_ff @(posedge clk) begin
    square_i_low <= square_i_next[19:0];
    square_q_low <= square_q_next[19:0];
    power_x5_low <= power_x5_next[21:0];
    power_x3_low <= power_x3_next[21:0];
  end

  // Only carriers of 1024 and more in magnitude reach the squares' top bits, and only large sums
  // the weighted powers' top bits, so these bits are clocked only when they change.
  assign wide_input = (port_i >= 12'sd1024) | (port_i <= -12'sd1024)
                    | (port_q >= 12'sd1024) | (port_q <= -12'sd1024);

  dubhe_clock_gate u_high_gate (
    .clk         (clk),
    .enable      (wide_input | (|square_i_high) | (|square_q_high)
                | (power_x5_next[25:22] != power_x5_high) | (power_x3_next[24:22] != power_x3_high)),
    .test_enable (test_mode),
    .gclk        (high_clk)
  );

  always_ff @(posedge high_clk) begin
    square_i_high <= square_i_next[22:20];
    square_q_high <= square_q_next[22:20];
    power_x5_high <= power_x5_next[25:22];
    power_x3_high <= power_x3_next[24:22];
  end

  assign square_i = {square_i_high, square_i_low};
  assign square_q = {square_q_high, square_q_low};
  assign power_x5 = {power_x5_high, power_x5_low};
  assign power_x3 = {power_x3_high, power_x3_low};

  dubhe_clock_gate u_power_gate (
    .clk         (clk),
    .enable      (cl_valid),
    .test_enable (test_mode),
    .gclk        (power_clk)
  );

  always_ff @(posedge power_clk) begin
    if (cl_first) begin
      all_power_x5   <= {13'd0, power_x5};
      pilot_power_x3 <= cl_class[1] ? {10'd0, power_x3} : 35'd0;
    end else begin
      all_power_x5   <= all_power_x5 + {13'd0, power_x5};
      pilot_power_x3 <= pilot_power_x3 + (cl_class[1] ? {10'd0, power_x3} : 35'd0);
    end
  end

  // 4 DxDy Psp is 3 Psp shifted left by 4 to 7
  assign pilot_power_weighted = {3'd0, pilot_power_x3, 4'd0} << cfg_pp[2:1];
  assign lattice_eval         = sym_complete & (eos_timer == 6'd3);

  always_ff @(posedge table_clk or negedge rst_n) begin
    if (!rst_n) begin
      lat_mismatch <= 1'b0;
    end else if (lattice_eval) begin
      lat_mismatch <= sym_data & (pilot_power_weighted < {3'd0, all_power_x5});
    end
  end

endmodule
