`timescale 1ns/1ps

module dubhe_regif_tb;

  localparam int TRANSACTIONS = 3000;
  localparam int EPISODES     = 800;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // clocks: axi_clk is clk divided by two, rising edges aligned
  logic clk     = 1'b0;
  logic axi_clk = 1'b0;
  logic axi_phase = 1'b0;

  initial begin
    forever begin
      clk = 1'b1;
      axi_phase = ~axi_phase;
      if (axi_phase) begin
        axi_clk = 1'b1;
      end
      #5;
      clk = 1'b0;
      if (!axi_phase) begin
        axi_clk = 1'b0;
      end
      #5;
    end
  end

  // resets
  logic rst_n_raw      = 1'b1;
  logic axi_aresetn    = 1'b1;
  logic test_mode      = 1'b0;
  logic core_clear_n;
  logic core_active;
  logic axi_rst_n;
  logic axi_active;

  dubhe_reset_sync u_core_reset (
    .clk       (clk),
    .test_mode (test_mode),
    .rst_n_in  (rst_n_raw),
    .rst_n_out (core_clear_n),
    .active    (core_active)
  );

  dubhe_reset_sync u_axi_reset (
    .clk       (axi_clk),
    .test_mode (test_mode),
    .rst_n_in  (axi_aresetn),
    .rst_n_out (axi_rst_n),
    .active    (axi_active)
  );

  // dut
  logic        awvalid = 1'b0;
  logic        awready;
  logic [11:0] awaddr = '0;
  logic        wvalid = 1'b0;
  logic        wready;
  logic [31:0] wdata = '0;
  logic [3:0]  wstrb = '0;
  logic        bvalid;
  logic        bready = 1'b0;
  logic [1:0]  bresp;
  logic        arvalid = 1'b0;
  logic        arready;
  logic [11:0] araddr = '0;
  logic        rvalid;
  logic        rready = 1'b0;
  logic [31:0] rdata;
  logic [1:0]  rresp;

  logic        reg_enable;
  logic [2:0]  reg_carrier_mode;
  logic [2:0]  reg_pp;
  logic [8:0]  reg_cp_count;
  logic [7:0]  reg_gain;
  logic [31:0] reg_cpe_floor;
  logic [15:0] reg_j0_thresh;
  logic [15:0] reg_clip;
  logic [15:0] reg_pivot_floor;
  logic [11:0] reg_kernel_sig;
  logic [7:0]  reg_frame_len;
  logic [3:0]  reg_p2_count;
  logic        reg_closing;
  logic [7:0]  reg_frame_pos;
  logic        apply_pending;
  logic        pos_pending;
  logic        apply_fresh;
  logic        pos_fresh;
  logic [5:0]  status_clear;
  logic        cpt_req;
  logic        cpt_we;
  logic [7:0]  cpt_addr;
  logic [12:0] cpt_wdata;

  logic        apply_taken = 1'b0;
  logic        pos_taken = 1'b0;
  logic        cpt_ack = 1'b0;
  logic        cpt_error = 1'b0;
  logic [12:0] cpt_rdata = '0;
  logic [5:0]  status_sticky = '0;
  logic [2:0]  status_live = '0;
  logic        cps_valid;
  logic        cs_any_valid;
  logic        pos_unknown;
  logic [15:0] ph_phase = '0;
  logic [15:0] ph_delta = '0;
  logic [15:0] ks_j0q = '0;
  logic        kernel_in_use = 1'b0;
  logic        taps_dropped = 1'b0;
  logic        cfg_enable = 1'b0;
  logic [2:0]  cfg_carrier_mode = '0;
  logic [2:0]  cfg_pp = '0;
  logic [7:0]  frame_position = '0;

  assign cps_valid    = status_live[0];
  assign cs_any_valid = status_live[1];
  assign pos_unknown  = status_live[2];
  logic [31:0] symbol_count = '0;

  dubhe_regif dut (
    .axi_clk          (axi_clk),
    .axi_rst_n        (axi_rst_n),
    .axi_active       (axi_active),
    .test_mode        (test_mode),
    .s_axi_awvalid    (awvalid),
    .s_axi_awready    (awready),
    .s_axi_awaddr     (awaddr),
    .s_axi_wvalid     (wvalid),
    .s_axi_wready     (wready),
    .s_axi_wdata      (wdata),
    .s_axi_wstrb      (wstrb),
    .s_axi_bvalid     (bvalid),
    .s_axi_bready     (bready),
    .s_axi_bresp      (bresp),
    .s_axi_arvalid    (arvalid),
    .s_axi_arready    (arready),
    .s_axi_araddr     (araddr),
    .s_axi_rvalid     (rvalid),
    .s_axi_rready     (rready),
    .s_axi_rdata      (rdata),
    .s_axi_rresp      (rresp),
    .reg_enable       (reg_enable),
    .reg_carrier_mode (reg_carrier_mode),
    .reg_pp           (reg_pp),
    .reg_cp_count     (reg_cp_count),
    .reg_gain         (reg_gain),
    .reg_cpe_floor    (reg_cpe_floor),
    .reg_j0_thresh    (reg_j0_thresh),
    .reg_clip         (reg_clip),
    .reg_pivot_floor  (reg_pivot_floor),
    .reg_kernel_sig   (reg_kernel_sig),
    .reg_frame_len    (reg_frame_len),
    .reg_p2_count     (reg_p2_count),
    .reg_closing      (reg_closing),
    .reg_frame_pos    (reg_frame_pos),
    .apply_pending    (apply_pending),
    .pos_pending      (pos_pending),
    .apply_fresh      (apply_fresh),
    .pos_fresh        (pos_fresh),
    .status_clear     (status_clear),
    .cpt_req          (cpt_req),
    .cpt_we           (cpt_we),
    .cpt_addr         (cpt_addr),
    .cpt_wdata        (cpt_wdata),
    .core_active      (core_active),
    .apply_taken      (apply_taken),
    .pos_taken        (pos_taken),
    .cpt_ack          (cpt_ack),
    .cpt_error        (cpt_error),
    .cpt_rdata        (cpt_rdata),
    .status_sticky    (status_sticky),
    .cps_valid        (cps_valid),
    .cs_any_valid     (cs_any_valid),
    .pos_unknown      (pos_unknown),
    .ph_phase         (ph_phase),
    .ph_delta         (ph_delta),
    .ks_j0q           (ks_j0q),
    .kernel_in_use    (kernel_in_use),
    .taps_dropped     (taps_dropped),
    .cfg_enable       (cfg_enable),
    .cfg_carrier_mode (cfg_carrier_mode),
    .cfg_pp           (cfg_pp),
    .frame_pos        (frame_position),
    .symbol_count     (symbol_count)
  );

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    $display("BENCH ERROR at %0t: %s", $time, text);
  endtask

  // shadow of the axi-side registers
  logic        sh_enable;
  logic [2:0]  sh_carrier_mode;
  logic [2:0]  sh_pp;
  logic [8:0]  sh_cp_count;
  logic [7:0]  sh_gain;
  logic [31:0] sh_cpe_floor;
  logic [15:0] sh_j0_thresh;
  logic [15:0] sh_clip;
  logic [15:0] sh_pivot_floor;
  logic [11:0] sh_kernel_sig;
  logic [7:0]  sh_frame_len;
  logic [3:0]  sh_p2_count;
  logic        sh_closing;
  logic [7:0]  sh_frame_pos;
  logic        sh_apply;
  logic        sh_pos;
  logic [12:0] cpt_table [256];

  task automatic shadow_reset();
    sh_enable       = 1'b0;
    sh_carrier_mode = 3'd3;
    sh_pp           = 3'd0;
    sh_cp_count     = 9'd0;
    sh_gain         = 8'd64;
    sh_cpe_floor    = 32'd1024;
    sh_j0_thresh    = 16'd2048;
    sh_clip         = 16'd4096;
    sh_pivot_floor  = 16'd16;
    sh_kernel_sig   = 12'd198;
    sh_frame_len    = 8'd64;
    sh_p2_count     = 4'd1;
    sh_closing      = 1'b0;
    sh_frame_pos    = 8'd0;
    sh_apply        = 1'b0;
    sh_pos          = 1'b0;
  endtask

  // core model
  // symbol starts copy the registers while apply is pending and load the
  // position while a load is pending, each answered by a two-cycle pulse.
  // a copy or load made while the fresh output is high holds a write of the
  // last axi cycle and is answered two cycles later. no start copies or loads
  // again while its answer is on the way.
  logic        symbols_on = 1'b0;
  int          symbol_period = 6;
  int          since_start = 0;
  logic        first_copy = 1'b1;
  int          apply_count = 0;
  int          pos_count = 0;
  int          apply_delay = 0;
  int          pos_delay = 0;
  logic [7:0]  in_gain;
  logic [7:0]  in_frame_len;
  logic [11:0] in_kernel_sig;
  logic [2:0]  in_carrier_mode;
  logic [2:0]  in_pp;
  logic        in_enable;
  int          pos_write_id = 0;
  int          pos_loaded_id = 0;
  int          pos_loads = 0;
  logic        bvalid_seen = 1'b0;
  logic        write_is_pos = 1'b0;
  logic        write_is_apply = 1'b0;
  int          apply_write_id = 0;
  int          apply_copied_id = 0;
  int          cpt_state = 0;
  int          cpt_delay = 0;
  int          cpt_slow = 0;
  logic        cpt_need_low = 1'b0;
  logic        cpt_hold_we;
  logic [7:0]  cpt_hold_addr;
  logic [12:0] cpt_hold_wdata;
  int          cpt_accesses = 0;

  always @(posedge clk) begin
    if (bvalid & ~bvalid_seen & write_is_pos & (bresp == OKAY)) begin
      pos_write_id++;
    end
    if (bvalid & ~bvalid_seen & write_is_apply & (bresp == OKAY)) begin
      apply_write_id++;
    end
    bvalid_seen <= bvalid;

    if (!core_clear_n) begin
      first_copy   <= 1'b1;
      apply_count  = 0;
      pos_count    = 0;
      apply_delay  = 0;
      pos_delay    = 0;
      cpt_state    = 0;
      cpt_need_low <= 1'b0;
      apply_taken  <= 1'b0;
      pos_taken    <= 1'b0;
      cpt_ack      <= 1'b0;
      cpt_error    <= 1'b0;
      cfg_enable   <= 1'b0;
    end else begin
      since_start++;
      if (core_active & symbols_on & (since_start >= 4) & (($urandom % symbol_period) == 0)) begin
        since_start = 0;
        if (first_copy | (apply_pending & ~apply_taken & (apply_delay == 0))) begin
          in_gain         <= reg_gain;
          in_frame_len    <= reg_frame_len;
          in_kernel_sig   <= reg_kernel_sig;
          in_carrier_mode <= reg_carrier_mode;
          in_pp           <= reg_pp;
          in_enable       <= reg_enable;
          cfg_enable      <= reg_enable;
          first_copy      <= 1'b0;
          if (apply_pending | apply_fresh) begin
            if (apply_write_id <= apply_copied_id) begin
              fail($sformatf("apply %0d copied again", apply_write_id));
            end
            apply_copied_id = apply_write_id;
            if (apply_fresh) begin
              apply_delay = 3;
            end else begin
              apply_count = 2;
            end
          end
        end
        if (pos_pending & ~pos_taken & (pos_delay == 0)) begin
          if (pos_write_id <= pos_loaded_id) begin
            fail($sformatf("position write %0d loaded again", pos_write_id));
          end
          pos_loaded_id = pos_write_id;
          pos_loads++;
          frame_position <= reg_frame_pos;
          if (pos_fresh) begin
            pos_delay = 3;
          end else begin
            pos_count = 2;
          end
        end
      end
      if (apply_delay > 0) begin
        apply_delay--;
        if (apply_delay == 0) apply_count = 2;
      end
      if (pos_delay > 0) begin
        pos_delay--;
        if (pos_delay == 0) pos_count = 2;
      end
      apply_taken <= (apply_count > 0) & core_active;
      pos_taken   <= (pos_count > 0) & core_active;
      if (apply_count > 0) apply_count--;
      if (pos_count > 0) pos_count--;

      // table port
      if (!cpt_req) begin
        cpt_need_low <= 1'b0;
      end
      case (cpt_state)
        0: begin
          cpt_ack <= 1'b0;
          if (core_active & cpt_req & ~cpt_need_low) begin
            cpt_hold_we    = cpt_we;
            cpt_hold_addr  = cpt_addr;
            cpt_hold_wdata = cpt_wdata;
            cpt_delay      = cpt_slow > 0 ? cpt_slow : int'($urandom % 4);
            cpt_state      = 1;
          end
        end
        1: begin
          if (!cpt_req) begin
            if (axi_active) begin
              fail("table request dropped before its answer");
            end
            cpt_state = 0;
          end else if ((cpt_we != cpt_hold_we) | (cpt_addr != cpt_hold_addr) | (cpt_we & (cpt_wdata != cpt_hold_wdata))) begin
            fail("table request changed while waiting");
          end else if (cpt_delay > 0) begin
            cpt_delay--;
          end else begin
            cpt_accesses++;
            cpt_ack   <= 1'b1;
            cpt_error <= cfg_enable;
            if (!cfg_enable) begin
              if (cpt_hold_we) begin
                cpt_table[cpt_hold_addr] = cpt_hold_wdata;
              end
              cpt_rdata <= cpt_table[cpt_hold_addr];
            end
            cpt_need_low <= 1'b1;
            cpt_state = 2;
          end
        end
        2: begin
          cpt_state = 3;
        end
        default: begin
          cpt_ack   <= 1'b0;
          cpt_state = 0;
        end
      endcase
      if (!core_active) begin
        cpt_state = 0;
        cpt_ack   <= 1'b0;
      end
    end
  end

  // handshakes and the reset sequence
  int   clear_pulse_cycles = 0;
  logic [5:0] clear_bits_seen = '0;
  int   active_low_run = 0;
  int   clear_high_run = 0;
  logic active_before = 1'b0;
  logic clear_before = 1'b0;

  always @(posedge axi_clk) begin
    if (($time > 400) & !axi_active & (awready | wready | arready)) begin
      fail("ready asserted while the axi domain is not active");
    end
    if (($time > 400) & !axi_rst_n & (bvalid | rvalid)) begin
      fail("response valid while the axi domain is cleared");
    end
    if (($time > 400) & !axi_active & ((status_clear != 0) | cpt_req | apply_pending | pos_pending)) begin
      fail("request to the core while the axi domain is not active");
    end
    if (status_clear != 0) begin
      clear_pulse_cycles++;
      clear_bits_seen = clear_bits_seen | status_clear;
    end
  end

  // active never stands beside a clear, and each leads or trails it by two cycles
  int   core_low_run = 0;
  int   core_high_run = 0;
  logic core_act_before = 1'b0;
  logic core_clr_before = 1'b0;
  int   axi_low_run = 0;
  int   axi_high_run = 0;
  logic axi_act_before = 1'b0;
  logic axi_clr_before = 1'b0;

  always @(posedge clk) begin
    if (!test_mode & ($time > 200)) begin
      if (core_active & ~core_clear_n) begin
        fail("core active while cleared");
      end
      if (core_active & ~core_act_before & (core_high_run < 2)) begin
        fail($sformatf("core active rose %0d cycles after the clear was released", core_high_run));
      end
      if (~core_clear_n & core_clr_before & (core_low_run < 2)) begin
        fail($sformatf("core clear asserted %0d cycles after active fell", core_low_run));
      end
    end
    core_low_run    = core_active ? 0 : core_low_run + 1;
    core_high_run   = core_clear_n ? core_high_run + 1 : 0;
    core_act_before = core_active;
    core_clr_before = core_clear_n;
  end

  always @(posedge axi_clk) begin
    if (!test_mode & ($time > 400)) begin
      if (axi_active & ~axi_rst_n) begin
        fail("axi active while cleared");
      end
      if (axi_active & ~axi_act_before & (axi_high_run < 2)) begin
        fail($sformatf("axi active rose %0d cycles after the clear was released", axi_high_run));
      end
      if (~axi_rst_n & axi_clr_before & (axi_low_run < 2)) begin
        fail($sformatf("axi clear asserted %0d cycles after active fell", axi_low_run));
      end
    end
    axi_low_run    = axi_active ? 0 : axi_low_run + 1;
    axi_high_run   = axi_rst_n ? axi_high_run + 1 : 0;
    axi_act_before = axi_active;
    axi_clr_before = axi_rst_n;
  end

  // axi master
  logic axi_abort = 1'b0;

  task automatic drive_aw(input logic [11:0] addr, input int delay);
    repeat (delay) @(posedge axi_clk);
    #1;
    awaddr  = addr;
    awvalid = 1'b1;
    do begin
      @(posedge axi_clk);
    end while (!awready & !axi_abort);
    #1;
    awvalid = 1'b0;
  endtask

  task automatic drive_w(input logic [31:0] data, input logic [3:0] strb, input int delay);
    repeat (delay) @(posedge axi_clk);
    #1;
    wdata  = data;
    wstrb  = strb;
    wvalid = 1'b1;
    do begin
      @(posedge axi_clk);
    end while (!wready & !axi_abort);
    #1;
    wvalid = 1'b0;
  endtask

  task automatic drive_ar(input logic [11:0] addr, input int delay);
    repeat (delay) @(posedge axi_clk);
    #1;
    araddr  = addr;
    arvalid = 1'b1;
    do begin
      @(posedge axi_clk);
    end while (!arready & !axi_abort);
    #1;
    arvalid = 1'b0;
  endtask

  int backpressure = 2;

  task automatic wait_b(output logic [1:0] resp);
    logic done = 1'b0;
    resp = 2'bxx;
    while (!done & !axi_abort) begin
      #1;
      bready = ($urandom % 4) >= backpressure;
      @(posedge axi_clk);
      if (bvalid & bready) begin
        resp = bresp;
        done = 1'b1;
      end
    end
    #1;
    bready = 1'b0;
  endtask

  task automatic wait_r(output logic [1:0] resp, output logic [31:0] data);
    logic done = 1'b0;
    resp = 2'bxx;
    data = 'x;
    while (!done & !axi_abort) begin
      #1;
      rready = ($urandom % 4) >= backpressure;
      @(posedge axi_clk);
      if (rvalid & rready) begin
        resp = rresp;
        data = rdata;
        done = 1'b1;
      end
    end
    #1;
    rready = 1'b0;
  endtask

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           output logic [1:0] resp);
    int aw_delay = $urandom % 3;
    int w_delay = $urandom % 3;
    write_is_pos = addr == 12'h024;
    write_is_apply = (addr == 12'h004) & data[1];
    fork
      drive_aw(addr, aw_delay);
      drive_w(data, strb, w_delay);
    join
    wait_b(resp);
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [1:0] resp, output logic [31:0] data);
    drive_ar(addr, $urandom % 3);
    wait_r(resp, data);
  endtask

  // prediction
  int hits [string];
  string required [] = '{"okay write", "okay read", "unmapped", "wstrb", "cpt core inactive", "cpt enabled",
                         "read only", "carrier_mode", "cp_count", "gain 0", "gain over 128", "frame_len 0",
                         "frame_pos", "status core inactive", "read unmapped", "cpt read core inactive",
                         "cpt read enabled", "read core inactive", "same cycle", "cpt cut by core reset",
                         "cpt refused by core", "axi reset mid-traffic", "kernel_sig in core reset"};

  function automatic logic is_core_register(input logic [11:0] addr);
    return (addr >= 12'h028) & (addr <= 12'h038);
  endfunction

  function automatic logic in_cpt(input logic [11:0] addr);
    return addr[11:10] == 2'b01;
  endfunction

  function automatic logic mapped(input logic [11:0] addr);
    return (addr[1:0] == 2'b00) & ((addr <= 12'h03c) | in_cpt(addr));
  endfunction

  function automatic string write_fault(input logic [11:0] addr, input logic [31:0] data,
                                        input logic [3:0] strb);
    if (!mapped(addr)) return "unmapped";
    if (strb != 4'hf) return "wstrb";
    if (in_cpt(addr)) begin
      if (!core_active) return "cpt core inactive";
      if (sh_enable | cfg_enable) return "cpt enabled";
      return "";
    end
    case (addr)
      12'h000, 12'h02c, 12'h030, 12'h034, 12'h038: return "read only";
      12'h008: begin
        if (data[2:0] > 4) return "carrier_mode";
        if (data[16:8] > 256) return "cp_count";
      end
      12'h00c: begin
        if (data[7:0] == 0) return "gain 0";
        if (data[7:0] > 128) return "gain over 128";
      end
      12'h020: if (data[7:0] == 0) return "frame_len 0";
      12'h024: if (data[7:0] >= sh_frame_len) return "frame_pos";
      12'h028: if (!core_active) return "status core inactive";
      default: ;
    endcase
    return "";
  endfunction

  task automatic shadow_write(input logic [11:0] addr, input logic [31:0] data);
    if (in_cpt(addr)) begin
      return;
    end
    case (addr)
      12'h004: begin
        sh_enable = data[0];
        if (data[1]) sh_apply = 1'b1;
      end
      12'h008: begin
        sh_carrier_mode = data[2:0];
        sh_pp           = data[6:4];
        sh_cp_count     = data[16:8];
      end
      12'h00c: sh_gain = data[7:0];
      12'h010: sh_cpe_floor = data;
      12'h014: sh_j0_thresh = data[15:0];
      12'h018: sh_clip = data[15:0];
      12'h01c: sh_pivot_floor = data[15:0];
      12'h03c: sh_kernel_sig = data[11:0];
      12'h020: begin
        sh_frame_len = data[7:0];
        sh_p2_count  = data[11:8];
        sh_closing   = data[12];
      end
      12'h024: begin
        sh_frame_pos = data[7:0];
        sh_pos       = 1'b1;
      end
      default: ;
    endcase
  endtask

  function automatic logic [31:0] expected_read(input logic [11:0] addr);
    case (addr)
      12'h000: return 32'h4450_4345;
      12'h004: return {30'd0, sh_apply, sh_enable};
      12'h008: return {15'd0, sh_cp_count, 1'b0, sh_pp, 1'b0, sh_carrier_mode};
      12'h00c: return {24'd0, sh_gain};
      12'h010: return sh_cpe_floor;
      12'h014: return {16'd0, sh_j0_thresh};
      12'h018: return {16'd0, sh_clip};
      12'h01c: return {16'd0, sh_pivot_floor};
      12'h020: return {19'd0, sh_closing, sh_p2_count, sh_frame_len};
      12'h024: return {sh_pos, 23'd0, sh_frame_pos};
      12'h028: return {18'd0, 1'b1, sh_pos, sh_apply, status_live, 2'd0, status_sticky};
      12'h02c: return {ph_delta, ph_phase};
      12'h030: return {14'd0, taps_dropped, kernel_in_use, ks_j0q};
      12'h034: return {15'd0, ~status_live[2], frame_position, cfg_enable, cfg_pp, 1'b0, cfg_carrier_mode};
      12'h038: return symbol_count;
      12'h03c: return {20'd0, sh_kernel_sig};
      default: return {19'd0, cpt_table[addr[9:2]]};
    endcase
  endfunction

  function automatic string read_fault(input logic [11:0] addr);
    if (!mapped(addr)) return "read unmapped";
    if (in_cpt(addr)) begin
      if (!core_active) return "cpt read core inactive";
      if (sh_enable | cfg_enable) return "cpt read enabled";
      return "";
    end
    if (is_core_register(addr) & !core_active) return "read core inactive";
    return "";
  endfunction

  function automatic logic [11:0] random_address();
    int pick = $urandom % 16;
    if (pick < 9) return 12'({$urandom % 15, 2'b00});
    if (pick < 12) return 12'h400 + 12'({$urandom % 8, 2'b00});
    if (pick < 13) return 12'h400 + 12'({$urandom % 256, 2'b00});
    if (pick < 14) return 12'({$urandom % 1024, 2'b00});
    if (pick < 15) return 12'h03c;
    return 12'($urandom);
  endfunction

  function automatic logic [31:0] random_data(input logic [11:0] addr);
    logic [31:0] value = $urandom;
    int pick = $urandom % 8;
    if (pick == 0) return value;
    case (addr)
      12'h004: value = {30'd0, 1'($urandom % 4 == 0), 1'($urandom % 3 == 0)};
      12'h008: value = {15'd0, 9'(($urandom % 2) ? $urandom % 258 : 250 + $urandom % 10), 1'b0, 3'($urandom), 1'b0,
                        3'($urandom % 6)};
      12'h00c: value = {24'd0, 8'(($urandom % 2) ? $urandom % 256 : 126 + $urandom % 5) & {8{$urandom % 8 != 0}}};
      12'h020: value = {19'd0, 13'(($urandom % 4) ? 1 + $urandom % 8191 : $urandom % 4096 & 13'h1f00)};
      12'h024: value = {24'd0, 8'(sh_frame_len - 2 + $urandom % 4)};
      12'h028: value = 32'($urandom % 64);
      default: value = ($urandom % 2) ? {19'd0, 13'($urandom)} : value;
    endcase
    return value;
  endfunction

  task automatic checked_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb);
    logic [1:0] resp;
    string fault = write_fault(addr, data, strb);
    logic status_write = (addr == 12'h028) & (fault == "");
    clear_pulse_cycles = 0;
    clear_bits_seen = '0;
    axi_write(addr, data, strb, resp);
    if (axi_abort) return;
    hits[fault == "" ? "okay write" : fault]++;
    if (resp != ((fault == "") ? OKAY : SLVERR)) begin
      fail($sformatf("write %03h = %08h strb %h: response %0d, expected %s", addr, data, strb, resp,
                     fault == "" ? "OKAY" : fault));
    end
    if (fault == "") begin
      shadow_write(addr, data);
      if (in_cpt(addr)) begin
        if (cpt_table[addr[9:2]] != data[12:0]) begin
          fail($sformatf("table entry %0d holds %h after writing %h", addr[9:2], cpt_table[addr[9:2]],
                         data[12:0]));
        end
      end
    end
    @(posedge axi_clk);
    @(posedge axi_clk);
    if (status_write & (data[5:0] != 0)) begin
      if ((clear_pulse_cycles != 1) | (clear_bits_seen != data[5:0])) begin
        fail($sformatf("status clear %b lasted %0d cycles, expected %b for one", clear_bits_seen,
                       clear_pulse_cycles, data[5:0]));
      end
    end else if (clear_pulse_cycles != 0) begin
      fail("status clear without a status write");
    end
  endtask

  task automatic checked_read(input logic [11:0] addr);
    logic [1:0]  resp;
    logic [31:0] data;
    string fault = read_fault(addr);
    logic [31:0] expected = fault == "" ? expected_read(addr) : 32'd0;
    axi_read(addr, resp, data);
    if (axi_abort) return;
    hits[fault == "" ? "okay read" : fault]++;
    if ((resp != ((fault == "") ? OKAY : SLVERR)) | (data !== expected)) begin
      fail($sformatf("read %03h: %0d %08h, expected %0d %08h (%s)", addr, resp, data,
                     fault == "" ? OKAY : SLVERR, expected, fault));
    end
  endtask

  // stimulus tasks
  task automatic core_reset(input int cycles);
    @(posedge clk);
    #(0.5 + $urandom % 10);
    rst_n_raw = 1'b0;
    repeat (cycles) @(posedge clk);
    #(0.5 + $urandom % 10);
    rst_n_raw = 1'b1;
  endtask

  task automatic wait_core_active();
    while (!core_active) @(posedge clk);
    @(posedge axi_clk);
  endtask

  task automatic randomize_core_values();
    status_sticky = 6'($urandom);
    status_live   = 3'($urandom);
    ph_phase      = 16'($urandom);
    ph_delta      = 16'($urandom);
    ks_j0q        = 16'($urandom);
    kernel_in_use = 1'($urandom);
    taps_dropped  = 1'($urandom);
    cfg_carrier_mode = 3'($urandom);
    cfg_pp        = 3'($urandom);
    symbol_count  = $urandom;
  endtask

  task automatic set_core_enable(input logic value);
    @(posedge clk);
    #1;
    cfg_enable = value;
  endtask

  // reset synchronizer: eight-cycle pulses from every phase
  task automatic reset_pulse_check(input int offset);
    int cleared = 0;
    int stopped = 0;
    int first_stop = -1;
    @(posedge clk);
    fork
      begin
        #(0.5 + offset);
        rst_n_raw = 1'b0;
        #80;
        rst_n_raw = 1'b1;
      end
      for (int edge_count = 0; edge_count < 24; edge_count++) begin
        @(posedge clk);
        if (!core_clear_n) cleared++;
        if (!core_active) stopped++;
        if (!core_active & (first_stop < 0)) first_stop = edge_count;
      end
    join
    // stage 2 at edge 1, active down at 2, clear at 4; released at 10, active at 12
    if ((cleared != 6) | (stopped != 10) | (first_stop != 3) | !core_active) begin
      fail($sformatf("eight-cycle core reset at offset %0d: cleared %0d stopped %0d from %0d active %b", offset,
                     cleared, stopped, first_stop, core_active));
    end
  endtask

  task automatic axi_pulse_check(input int offset);
    int cleared = 0;
    checked_write(12'h00c, 32'd100, 4'hf);
    checked_write(12'h03c, 32'hffff_f123, 4'hf);
    checked_write(12'h004, 32'd2, 4'hf);
    @(posedge axi_clk);
    fork
      begin
        #(0.5 + offset);
        axi_aresetn = 1'b0;
        #160;
        axi_aresetn = 1'b1;
      end
      repeat (16) begin
        @(posedge axi_clk);
        if (!axi_rst_n) cleared++;
      end
    join
    shadow_reset();
    if ((cleared != 6) | !axi_active | (reg_gain != 8'd64) | (reg_kernel_sig != 12'd198) | reg_enable | apply_pending)
    begin
      fail($sformatf("eight-cycle axi reset at offset %0d: cleared %0d active %b gain %0d kernel_sig %0d", offset,
                     cleared, axi_active, reg_gain, reg_kernel_sig));
    end
  endtask

  // one register, written and read in the same cycle
  task automatic same_cycle_check(input logic [11:0] addr, input logic [31:0] data);
    logic [1:0]  wresp;
    logic [1:0]  rresp_seen;
    logic [31:0] rdata_seen;
    logic [31:0] old_value = expected_read(addr);
    write_is_pos = addr == 12'h024;
    write_is_apply = (addr == 12'h004) & data[1];
    @(posedge axi_clk);
    #1;
    awaddr  = addr;
    awvalid = 1'b1;
    wdata   = data;
    wstrb   = 4'hf;
    wvalid  = 1'b1;
    araddr  = addr;
    arvalid = 1'b1;
    @(posedge axi_clk);
    if (!(awready & wready & arready)) begin
      fail("slave not idle for the same-cycle check");
    end
    #1;
    awvalid = 1'b0;
    wvalid  = 1'b0;
    arvalid = 1'b0;
    fork
      wait_b(wresp);
      wait_r(rresp_seen, rdata_seen);
    join
    if ((wresp != OKAY) | (rresp_seen != OKAY) | (rdata_seen != old_value)) begin
      fail($sformatf("same-cycle %03h: write %0d, read %0d %08h, expected old %08h", addr, wresp,
                     rresp_seen, rdata_seen, old_value));
    end
    shadow_write(addr, data);
    hits["same cycle"]++;
  endtask

  // stimulus
  initial begin
    logic [1:0]  resp;
    logic [31:0] data;
    logic [11:0] addr;
    int          quiet;

    for (int i = 0; i < 256; i++) begin
      cpt_table[i] = 13'($urandom);
    end
    shadow_reset();

    // power-up: the resets start high so that a two-state start still gives the clears an edge
    #61;
    rst_n_raw   = 1'b0;
    axi_aresetn = 1'b0;
    #200;
    rst_n_raw   = 1'b1;
    #33;
    axi_aresetn = 1'b1;
    @(posedge axi_clk);
    if ($isunknown({awready, wready, arready, bvalid, bresp, rvalid, rresp, rdata, apply_pending, pos_pending,
                    status_clear, cpt_req, core_active, core_clear_n, axi_active, axi_rst_n}))
    begin
      fail("control output unknown after reset");
    end

    // an access presented in the first cycle after the release
    #1;
    araddr  = 12'h00c;
    arvalid = 1'b1;
    do @(posedge axi_clk); while (!arready);
    #1;
    arvalid = 1'b0;
    wait_r(resp, data);
    if ((resp != OKAY) | (data != 32'd64)) begin
      fail($sformatf("first read after reset: %0d %08h", resp, data));
    end
    wait_core_active();

    // reset values
    for (int a = 0; a <= 12'h03c; a += 4) begin
      checked_read(12'(a));
    end

    // scan bypass
    test_mode = 1'b1;
    #3;
    rst_n_raw = 1'b0;
    #1;
    if (core_active | core_clear_n) fail("scan mode does not pass the reset through");
    #7;
    rst_n_raw = 1'b1;
    #1;
    if (!core_active | !core_clear_n) fail("scan mode does not pass the release through");
    rst_n_raw = 1'b0;
    repeat (10) @(posedge clk);
    #1;
    test_mode = 1'b0;
    repeat (2) @(posedge clk);
    #1;
    rst_n_raw = 1'b1;
    wait_core_active();

    // reset pulses of exactly eight cycles from every phase
    for (int offset = 0; offset < 10; offset++) begin
      reset_pulse_check(offset);
      wait_core_active();
    end

    // sequential random traffic, symbol starts off so the pending bits are exact
    randomize_core_values();
    for (int n = 0; n < TRANSACTIONS; n++) begin
      backpressure = $urandom % 4;
      if ($urandom % 40 == 0) begin
        randomize_core_values();
      end
      if ($urandom % 60 == 0) begin
        set_core_enable(~cfg_enable);
      end
      if ($urandom % 150 == 0) begin
        fork
          core_reset(150);
        join_none
        while (core_active) @(posedge axi_clk);
        // accesses while the core is in reset
        checked_read(12'h028);
        checked_read(12'h034);
        checked_write(12'h028, 32'h1f, 4'hf);
        checked_read(12'h400);
        checked_write(12'h404, 32'h0123, 4'hf);
        checked_write(12'h00c, 32'd100, 4'hf);
        checked_read(12'h00c);
        checked_write(12'h03c, $urandom, 4'hf);
        checked_read(12'h03c);
        hits["kernel_sig in core reset"]++;
        wait_core_active();
      end
      addr = random_address();
      if ($urandom % 2) begin
        checked_write(addr, random_data(addr), ($urandom % 6 == 0) ? 4'($urandom) : 4'hf);
      end else begin
        checked_read(addr);
      end
    end

    // read and write of one register in one cycle
    backpressure = 0;
    checked_write(12'h020, 32'h0000_0140, 4'hf);
    same_cycle_check(12'h010, 32'h1234_5678);
    same_cycle_check(12'h00c, 32'd7);
    same_cycle_check(12'h024, 32'd3);
    same_cycle_check(12'h03c, 32'h5a5a_5a5a);
    set_core_enable(1'b0);
    checked_write(12'h004, 32'd0, 4'hf);
    same_cycle_check(12'h404, 32'h0abc);
    checked_read(12'h404);

    // a table request waiting when the core reset comes
    cpt_slow = 20;
    fork
      begin
        axi_write(12'h408, 32'h0555, 4'hf, resp);
      end
      begin
        wait (cpt_req);
        repeat (4) @(posedge clk);
        core_reset(8);
      end
    join
    if (resp != SLVERR) fail("table write cut by a core reset did not end with SLVERR");
    hits["cpt cut by core reset"]++;
    cpt_slow = 0;
    wait_core_active();
    checked_read(12'h408);

    // enable in force refused by the core after the regif checks passed
    fork
      begin
        cpt_slow = 6;
        axi_write(12'h40c, 32'h0111, 4'hf, resp);
      end
      begin
        wait (cpt_req);
        #1;
        cfg_enable = 1'b1;
      end
    join
    if (resp != SLVERR) fail("table write refused by the core did not end with SLVERR");
    hits["cpt refused by core"]++;
    cpt_slow = 0;
    set_core_enable(1'b0);
    checked_read(12'h40c);

    // apply and position loads racing symbol starts
    symbols_on = 1'b1;
    for (int e = 0; e < EPISODES; e++) begin
      symbol_period = ($urandom % 2) ? 2 + $urandom % 6 : 10 + $urandom % 30;
      backpressure = $urandom % 2;
      repeat (1 + $urandom % 4) begin
        addr = 12'({2 + $urandom % 8, 2'b00});
        if (addr == 12'h024) begin
          checked_write_quiet(addr, {24'd0, 8'($urandom % sh_frame_len)});
        end else begin
          checked_write_quiet(addr, legal_data(addr));
        end
        if ($urandom % 2) begin
          checked_write_quiet(12'h024, {24'd0, 8'($urandom % sh_frame_len)});
        end
        if ($urandom % 3 == 0) begin
          checked_write_quiet(12'h03c, $urandom);
        end
        if ($urandom % 2) begin
          checked_write_quiet(12'h004, {30'd0, 1'b1, 1'($urandom)});
        end
      end
      checked_write_quiet(12'h008, legal_data(12'h008));
      checked_write_quiet(12'h004, {30'd0, 1'b1, 1'($urandom)});
      if ($urandom % 2) begin
        checked_write_quiet(12'h024, {24'd0, 8'($urandom % sh_frame_len)});
      end
      quiet = 0;
      for (int wait_cycles = 0; (wait_cycles < 2000) & (quiet < 6); wait_cycles++) begin
        @(posedge clk);
        quiet = (apply_pending | pos_pending) ? 0 : quiet + 1;
      end
      if ((in_gain != sh_gain) | (in_frame_len != sh_frame_len) | (in_carrier_mode != sh_carrier_mode) |
          (in_pp != sh_pp) | (in_enable != sh_enable) | (in_kernel_sig != sh_kernel_sig)) begin
        fail($sformatf("episode %0d: copy in force %0d %0d %0d %0d %b %0d, registers %0d %0d %0d %0d %b %0d", e,
                       in_gain, in_frame_len, in_carrier_mode, in_pp, in_enable, in_kernel_sig, sh_gain, sh_frame_len,
                       sh_carrier_mode, sh_pp, sh_enable, sh_kernel_sig));
      end
      if (frame_position != sh_frame_pos) begin
        fail($sformatf("episode %0d: position %0d loaded, %0d written last", e, frame_position,
                       sh_frame_pos));
      end
      if ((pos_loaded_id != pos_write_id) | apply_pending | pos_pending) begin
        fail($sformatf("episode %0d: load %0d of %0d, pending %b %b", e, pos_loaded_id, pos_write_id,
                       apply_pending, pos_pending));
      end
    end
    sh_apply = 1'b0;
    sh_pos   = 1'b0;
    symbols_on = 1'b0;
    cfg_enable = 1'b0;

    // axi reset in mid-traffic, then an access in the first cycle after it
    for (int r = 0; r < 20; r++) begin
      fork
        begin
          addr = random_address();
          axi_write(addr, random_data(addr), 4'hf, resp);
        end
        begin
          repeat ($urandom % 6) @(posedge clk);
          #(0.5 + $urandom % 10);
          axi_aresetn = 1'b0;
          axi_abort = 1'b1;
          #2;
          awvalid = 1'b0;
          wvalid  = 1'b0;
          arvalid = 1'b0;
        end
      join
      repeat (8) @(posedge axi_clk);
      #(0.5 + $urandom % 20);
      axi_aresetn = 1'b1;
      shadow_reset();
      axi_abort = 1'b0;
      @(posedge axi_clk);
      #1;
      if (r % 2) begin
        checked_write(12'h00c, 32'd100, 4'hf);
        checked_read(12'h00c);
      end else begin
        checked_read(12'h020);
      end
      hits["axi reset mid-traffic"]++;
    end

    for (int offset = 0; offset < 20; offset += 2) begin
      axi_pulse_check(offset);
    end

    // every response case reached
    foreach (hits[name]) begin
      $display("case %-24s %0d", name, hits[name]);
    end
    foreach (required[i]) begin
      if (!hits.exists(required[i])) begin
        fail($sformatf("case never reached: %s", required[i]));
      end
    end
    $display("table accesses %0d, position loads %0d", cpt_accesses, pos_loads);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL with %0d errors", errors);
    end
    $finish;
  end

  task automatic checked_write_quiet(input logic [11:0] addr, input logic [31:0] data);
    logic [1:0] resp;
    axi_write(addr, data, 4'hf, resp);
    if (resp != OKAY) begin
      fail($sformatf("legal write %03h = %08h answered %0d", addr, data, resp));
    end
    shadow_write(addr, data);
  endtask

  function automatic logic [31:0] legal_data(input logic [11:0] addr);
    case (addr)
      12'h008: return {15'd0, 9'($urandom % 257), 1'b0, 3'($urandom), 1'b0, 3'($urandom % 5)};
      12'h00c: return {24'd0, 8'(1 + $urandom % 128)};
      12'h020: return {19'd0, 5'($urandom), 8'(1 + $urandom % 255)};
      default: return $urandom;
    endcase
  endfunction

  initial begin
    #20ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
