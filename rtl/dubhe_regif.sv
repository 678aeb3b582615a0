module dubhe_regif (
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  logic        axi_active,
  input  logic        test_mode,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  output logic        reg_enable,
  output logic [2:0]  reg_carrier_mode,
  output logic [2:0]  reg_pp,
  output logic [8:0]  reg_cp_count,
  output logic [7:0]  reg_gain,
  output logic [31:0] reg_cpe_floor,
  output logic [15:0] reg_j0_thresh,
  output logic [15:0] reg_clip,
  output logic [15:0] reg_pivot_floor,
  output logic [11:0] reg_kernel_sig,
  output logic [7:0]  reg_frame_len,
  output logic [3:0]  reg_p2_count,
  output logic        reg_closing,
  output logic [7:0]  reg_frame_pos,
  output logic        apply_pending,
  output logic        pos_pending,
  output logic        apply_fresh,
  output logic        pos_fresh,
  output logic [5:0]  status_clear,
  output logic        cpt_req,
  output logic        cpt_we,
  output logic [7:0]  cpt_addr,
  output logic [12:0] cpt_wdata,

  input  logic        core_active,
  input  logic        apply_taken,
  input  logic        pos_taken,
  input  logic        cpt_ack,
  input  logic        cpt_error,
  input  logic [12:0] cpt_rdata,
  input  logic [5:0]  status_sticky,
  input  logic        cps_valid,
  input  logic        cs_any_valid,
  input  logic        pos_unknown,
  input  logic [15:0] ph_phase,
  input  logic [15:0] ph_delta,
  input  logic [15:0] ks_j0q,
  input  logic        kernel_in_use,
  input  logic        taps_dropped,
  input  logic        cfg_enable,
  input  logic [2:0]  cfg_carrier_mode,
  input  logic [2:0]  cfg_pp,
  input  logic [7:0]  frame_pos,
  input  logic [31:0] symbol_count
);

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam logic [3:0] INDEX_ID          = 4'd0;
  localparam logic [3:0] INDEX_CTRL        = 4'd1;
  localparam logic [3:0] INDEX_MODE        = 4'd2;
  localparam logic [3:0] INDEX_GAIN        = 4'd3;
  localparam logic [3:0] INDEX_CPE_FLOOR   = 4'd4;
  localparam logic [3:0] INDEX_J0_THRESH   = 4'd5;
  localparam logic [3:0] INDEX_CLIP        = 4'd6;
  localparam logic [3:0] INDEX_PIVOT_FLOOR = 4'd7;
  localparam logic [3:0] INDEX_FRAME       = 4'd8;
  localparam logic [3:0] INDEX_FRAME_POS   = 4'd9;
  localparam logic [3:0] INDEX_STATUS      = 4'd10;
  localparam logic [3:0] INDEX_PHASE       = 4'd11;
  localparam logic [3:0] INDEX_KERNEL      = 4'd12;
  localparam logic [3:0] INDEX_IN_FORCE    = 4'd13;
  localparam logic [3:0] INDEX_SYMBOLS     = 4'd14;
  localparam logic [3:0] INDEX_KERNEL_SIG  = 4'd15;

  localparam logic [31:0] ID_VALUE = 32'h4450_4345;

  logic        aw_full;
  logic [11:0] aw_addr;
  logic        w_full;
  logic [31:0] w_data;
  logic [3:0]  w_strb;
  logic        ar_full;
  logic [11:0] ar_addr;

  logic        cpt_busy;
  logic        cpt_for_write;
  logic        cpt_done;
  logic        cpt_failed;

  logic        apply_flag;
  logic        apply_written;
  logic        apply_held;
  logic        pos_flag;
  logic        pos_written;
  logic        pos_held;
  logic [5:0]  clear_bits;

  // channel capture
  // the readies also fall with axi_active, which drops two cycles before the
  // clear, so no transfer is taken that the clear would then lose.
  assign s_axi_awready = axi_active & ~aw_full;
  assign s_axi_wready  = axi_active & ~w_full;
  assign s_axi_arready = axi_active & ~ar_full;

  always_ff @(posedge axi_clk) begin
    if (s_axi_awvalid & s_axi_awready) begin
      aw_addr <= s_axi_awaddr;
    end
    if (s_axi_wvalid & s_axi_wready) begin
      w_data <= s_axi_wdata;
      w_strb <= s_axi_wstrb;
    end
    if (s_axi_arvalid & s_axi_arready) begin
      ar_addr <= s_axi_araddr;
    end
  end

  // write decode
  logic       write_aligned;
  logic       write_in_regs;
  logic       write_in_cpt;
  logic [3:0] write_index;
  logic       write_to_cpt;
  logic       write_error;

  assign write_aligned = aw_addr[1:0] == 2'b00;
  assign write_in_regs = aw_addr[11:6] == 6'd0;
  assign write_in_cpt  = aw_addr[11:10] == 2'b01;
  assign write_index   = aw_addr[5:2];
  assign write_to_cpt  = write_aligned & write_in_cpt;

  always_comb begin
    write_error = 1'b1;
    if (write_aligned & (w_strb == 4'hf)) begin
      if (write_in_cpt) begin
        write_error = ~core_active | reg_enable | cfg_enable;
      end else if (write_in_regs) begin
        case (write_index)
          INDEX_CTRL:        write_error = 1'b0;
          INDEX_MODE:        write_error = (w_data[2:0] > 3'd4) | (w_data[16:8] > 9'd256);
          INDEX_GAIN:        write_error = (w_data[7:0] == 8'd0) | (w_data[7:0] > 8'd128);
          INDEX_CPE_FLOOR:   write_error = 1'b0;
          INDEX_J0_THRESH:   write_error = 1'b0;
          INDEX_CLIP:        write_error = 1'b0;
          INDEX_PIVOT_FLOOR: write_error = 1'b0;
          INDEX_KERNEL_SIG:  write_error = 1'b0;
          INDEX_FRAME:       write_error = w_data[7:0] == 8'd0;
          INDEX_FRAME_POS:   write_error = w_data[7:0] >= reg_frame_len;
          INDEX_STATUS:      write_error = ~core_active;
          default:           write_error = 1'b1;
        endcase
      end
    end
  end

  // read decode
  logic        read_aligned;
  logic        read_in_regs;
  logic        read_in_cpt;
  logic [3:0]  read_index;
  logic        read_to_cpt;
  logic        read_error;
  logic [31:0] read_value;

  assign read_aligned = ar_addr[1:0] == 2'b00;
  assign read_in_regs = ar_addr[11:6] == 6'd0;
  assign read_in_cpt  = ar_addr[11:10] == 2'b01;
  assign read_index   = ar_addr[5:2];
  assign read_to_cpt  = read_aligned & read_in_cpt;

  always_comb begin
    read_error = 1'b1;
    read_value = 32'd0;
    if (read_aligned) begin
      if (read_in_cpt) begin
        read_error = ~core_active | reg_enable | cfg_enable;
      end else if (read_in_regs) begin
        read_error = 1'b0;
        case (read_index)
          INDEX_ID:          read_value = ID_VALUE;
          INDEX_CTRL:        read_value = {30'd0, apply_flag, reg_enable};
          INDEX_MODE:        read_value = {15'd0, reg_cp_count, 1'b0, reg_pp, 1'b0, reg_carrier_mode};
          INDEX_GAIN:        read_value = {24'd0, reg_gain};
          INDEX_CPE_FLOOR:   read_value = reg_cpe_floor;
          INDEX_J0_THRESH:   read_value = {16'd0, reg_j0_thresh};
          INDEX_CLIP:        read_value = {16'd0, reg_clip};
          INDEX_PIVOT_FLOOR: read_value = {16'd0, reg_pivot_floor};
          INDEX_FRAME:       read_value = {19'd0, reg_closing, reg_p2_count, reg_frame_len};
          INDEX_FRAME_POS:   read_value = {pos_flag, 23'd0, reg_frame_pos};
          INDEX_STATUS:      read_value = {18'd0, core_active, pos_flag, apply_flag, pos_unknown, cs_any_valid, cps_valid, 2'd0, status_sticky};
          INDEX_PHASE:       read_value = {ph_delta, ph_phase};
          INDEX_KERNEL:      read_value = {14'd0, taps_dropped, kernel_in_use, ks_j0q};
          INDEX_IN_FORCE:    read_value = {15'd0, ~pos_unknown, frame_pos, cfg_enable, cfg_pp, 1'b0, cfg_carrier_mode};
          INDEX_SYMBOLS:     read_value = symbol_count;
          INDEX_KERNEL_SIG:  read_value = {20'd0, reg_kernel_sig};
          default:           read_error = 1'b1;
        endcase
        if ((read_index >= INDEX_STATUS) & (read_index <= INDEX_SYMBOLS)) begin
          read_error = read_error | ~core_active;
        end
        if (read_error) begin
          read_value = 32'd0;
        end
      end
    end
  end

  // execution and table port arbitration
  // a read wins the table port over a write waiting in the same cycle, so a
  // read and a write of one entry in one cycle return the old value, as for
  // every other register. neither side can starve the other because a
  // direction needs at least two cycles between requests.
  logic write_ready;
  logic read_ready;
  logic read_takes_cpt;
  logic write_takes_cpt;
  logic write_commit;
  logic write_finish;
  logic read_finish;

  assign write_ready     = axi_active & aw_full & w_full & ~s_axi_bvalid & ~(cpt_busy & cpt_for_write);
  assign read_ready      = axi_active & ar_full & ~s_axi_rvalid & ~(cpt_busy & ~cpt_for_write);
  assign read_takes_cpt  = read_ready & read_to_cpt & ~read_error & ~cpt_busy;
  assign write_takes_cpt = write_ready & write_to_cpt & ~write_error & ~cpt_busy & ~read_takes_cpt;
  assign write_commit    = write_ready & ~write_to_cpt & ~write_error;
  assign write_finish    = write_ready & (write_error | ~write_to_cpt);
  assign read_finish     = read_ready & (read_error | ~read_to_cpt);

  assign cpt_failed = cpt_error | ~core_active;
  assign cpt_done   = cpt_busy & (cpt_ack | ~core_active);

  // table port request
  logic table_load;
  logic table_clk;

  assign table_load = cpt_done | read_takes_cpt | write_takes_cpt;

  dubhe_clock_gate u_table_gate (
    .clk         (axi_clk),
    .enable      (table_load),
    .test_enable (test_mode),
    .gclk        (table_clk)
  );

  always_ff @(posedge table_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      cpt_busy      <= 1'b0;
      cpt_for_write <= 1'b0;
      cpt_we        <= 1'b0;
      cpt_addr      <= 8'd0;
      cpt_wdata     <= 13'd0;
    end else if (cpt_done) begin
      cpt_busy <= 1'b0;
    end else if (read_takes_cpt) begin
      cpt_busy      <= 1'b1;
      cpt_for_write <= 1'b0;
      cpt_we        <= 1'b0;
      cpt_addr      <= ar_addr[9:2];
    end else if (write_takes_cpt) begin
      cpt_busy      <= 1'b1;
      cpt_for_write <= 1'b1;
      cpt_we        <= 1'b1;
      cpt_addr      <= aw_addr[9:2];
      cpt_wdata     <= w_data[12:0];
    end
  end

  assign cpt_req = cpt_busy & axi_active;

  // write response
  logic write_done_cpt;
  logic write_update;
  logic write_clk;

  assign write_done_cpt = cpt_done & cpt_for_write;

  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      aw_full      <= 1'b0;
      w_full       <= 1'b0;
      s_axi_bvalid <= 1'b0;
    end else begin
      if (s_axi_awvalid & s_axi_awready) begin
        aw_full <= 1'b1;
      end
      if (s_axi_wvalid & s_axi_wready) begin
        w_full <= 1'b1;
      end
      if (write_finish | write_done_cpt) begin
        s_axi_bvalid <= 1'b1;
      end else if (s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
        if (s_axi_bvalid) begin
          aw_full <= 1'b0;
          w_full  <= 1'b0;
        end
      end
    end
  end

  // the write clock also serves the pending flags and the status clear
  // below, which load only on a write, a taken pulse, or the cycle after
  assign write_update = write_finish | write_done_cpt | apply_taken | pos_taken | apply_written | pos_written
                      | (|clear_bits);

  dubhe_clock_gate u_write_gate (
    .clk         (axi_clk),
    .enable      (write_update),
    .test_enable (test_mode),
    .gclk        (write_clk)
  );

  always_ff @(posedge write_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      s_axi_bresp <= RESP_OKAY;
    end else if (write_finish) begin
      s_axi_bresp <= write_error ? RESP_SLVERR : RESP_OKAY;
    end else if (write_done_cpt) begin
      s_axi_bresp <= cpt_failed ? RESP_SLVERR : RESP_OKAY;
    end
  end

  // read response
  logic read_done_cpt;
  logic read_load;
  logic read_clk;

  assign read_done_cpt = cpt_done & ~cpt_for_write;
  assign read_load     = read_finish | read_done_cpt;

  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      ar_full      <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end else begin
      if (s_axi_arvalid & s_axi_arready) begin
        ar_full <= 1'b1;
      end
      if (read_load) begin
        s_axi_rvalid <= 1'b1;
      end else if (s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
        if (s_axi_rvalid) begin
          ar_full <= 1'b0;
        end
      end
    end
  end

  dubhe_clock_gate u_read_gate (
    .clk         (axi_clk),
    .enable      (read_load),
    .test_enable (test_mode),
    .gclk        (read_clk)
  );

  // the read clock runs only on read_load, so the data needs no hold term
  always_ff @(posedge read_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      s_axi_rresp <= RESP_OKAY;
      s_axi_rdata <= 32'd0;
    end else if (read_finish) begin
      s_axi_rresp <= read_error ? RESP_SLVERR : RESP_OKAY;
      s_axi_rdata <= read_value;
    end else begin
      s_axi_rresp <= cpt_failed ? RESP_SLVERR : RESP_OKAY;
      s_axi_rdata <= cpt_failed ? 32'd0 : {19'd0, cpt_rdata};
    end
  end

  // configuration registers
  logic config_write;
  logic config_clk;

  assign config_write = write_commit & (write_index != INDEX_STATUS);

  dubhe_clock_gate u_config_gate (
    .clk         (axi_clk),
    .enable      (config_write),
    .test_enable (test_mode),
    .gclk        (config_clk)
  );

  always_ff @(posedge config_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      reg_enable       <= 1'b0;
      reg_carrier_mode <= 3'd3;
      reg_pp           <= 3'd0;
      reg_cp_count     <= 9'd0;
      reg_gain         <= 8'd64;
      reg_cpe_floor    <= 32'd1024;
      reg_j0_thresh    <= 16'd2048;
      reg_clip         <= 16'd4096;
      reg_pivot_floor  <= 16'd16;
      reg_kernel_sig   <= 12'd198;
      reg_frame_len    <= 8'd64;
      reg_p2_count     <= 4'd1;
      reg_closing      <= 1'b0;
      reg_frame_pos    <= 8'd0;
    end else if (config_write) begin
      case (write_index)
        INDEX_CTRL: begin
          reg_enable <= w_data[0];
        end
        INDEX_MODE: begin
          reg_carrier_mode <= w_data[2:0];
          reg_pp           <= w_data[6:4];
          reg_cp_count     <= w_data[16:8];
        end
        INDEX_GAIN: begin
          reg_gain <= w_data[7:0];
        end
        INDEX_CPE_FLOOR: begin
          reg_cpe_floor <= w_data;
        end
        INDEX_J0_THRESH: begin
          reg_j0_thresh <= w_data[15:0];
        end
        INDEX_CLIP: begin
          reg_clip <= w_data[15:0];
        end
        INDEX_PIVOT_FLOOR: begin
          reg_pivot_floor <= w_data[15:0];
        end
        INDEX_KERNEL_SIG: begin
          reg_kernel_sig <= w_data[11:0];
        end
        INDEX_FRAME: begin
          reg_frame_len <= w_data[7:0];
          reg_p2_count  <= w_data[11:8];
          reg_closing   <= w_data[12];
        end
        default: begin
          reg_frame_pos <= w_data[7:0];
        end
      endcase
    end
  end

  // pending flags and status clear
  // a new request wins over a taken pulse in the same cycle. for one cycle
  // after a request is written the core may copy either the old or the new
  // CTRL.enable or FRAME_POS, depending on the phase of its edge, and a taken
  // pulse seen then is read as the old request's. a request that was already
  // pending (held) stays visible to the core in that cycle; a new one is
  // hidden until the next. the fresh outputs tell the core that what it copies
  // holds the new write, and it then answers late enough that the pulse falls
  // after the written cycle and clears the flag.
  logic       apply_write;
  logic       pos_write;

  assign apply_write = write_commit & (write_index == INDEX_CTRL) & w_data[1];
  assign pos_write   = write_commit & (write_index == INDEX_FRAME_POS);

  always_ff @(posedge write_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      apply_flag    <= 1'b0;
      apply_written <= 1'b0;
      apply_held    <= 1'b0;
      pos_flag      <= 1'b0;
      pos_written   <= 1'b0;
      pos_held      <= 1'b0;
      clear_bits    <= 6'd0;
    end else begin
      if (apply_write) begin
        apply_flag <= 1'b1;
      end else if (apply_taken & ~apply_written) begin
        apply_flag <= 1'b0;
      end
      apply_written <= apply_write;
      apply_held    <= apply_write & apply_flag & ~(apply_taken & ~apply_written);
      if (pos_write) begin
        pos_flag <= 1'b1;
      end else if (pos_taken & ~pos_written) begin
        pos_flag <= 1'b0;
      end
      pos_written <= pos_write;
      pos_held    <= pos_write & pos_flag & ~(pos_taken & ~pos_written);
      if (write_commit & (write_index == INDEX_STATUS)) begin
        clear_bits <= w_data[5:0];
      end else begin
        clear_bits <= 6'd0;
      end
    end
  end

  assign apply_pending = apply_flag & (~apply_written | apply_held) & axi_active;
  assign pos_pending   = pos_flag & (~pos_written | pos_held) & axi_active;
  assign apply_fresh   = apply_written & axi_active;
  assign pos_fresh     = pos_written & axi_active;
  assign status_clear  = clear_bits & {6{axi_active}};

endmodule
