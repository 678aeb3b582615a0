`timescale 1ns / 1ps

module dubhe_cpe_tb;

  localparam int GRACE_CYCLES = 8;
  localparam int AXI_RESET_SETTLE = 6;
  localparam int AXI_TIMEOUT = 2000;
  localparam int REPORT_LIMIT = 20;
  localparam int ERROR_LIMIT = 500;

  typedef struct {
    bit          write;
    logic [11:0] addr;
    logic [31:0] data;
    logic [31:0] mask;
    logic [3:0]  strb;
    int          expect_code;
    int          order;
    int          line;
  } axi_op_t;

  typedef struct {
    longint      due;
    int          symbol;
    int          index;
    logic [11:0] i;
    logic [11:0] q;
  } carrier_t;

  // clocks and ports
  logic        clk = 1'b0;
  logic        axi_aclk = 1'b0;
  logic        rst_n = 1'b1;
  logic        axi_aresetn = 1'b1;

  logic        fft_valid = 1'b0;
  logic        fft_sym_start = 1'b0;
  logic [12:0] fft_index = '0;
  logic [11:0] fft_i = '0;
  logic [11:0] fft_q = '0;

  logic        ce_valid;
  logic        ce_sym_start;
  logic [12:0] ce_index;
  logic [11:0] ce_i;
  logic [11:0] ce_q;

  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;

  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  dubhe_cpe dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_aclk      (axi_aclk),
    .axi_aresetn   (axi_aresetn),
    .fft_valid     (fft_valid),
    .fft_sym_start (fft_sym_start),
    .fft_index     (fft_index),
    .fft_i         (fft_i),
    .fft_q         (fft_q),
    .ce_valid      (ce_valid),
    .ce_sym_start  (ce_sym_start),
    .ce_index      (ce_index),
    .ce_i          (ce_i),
    .ce_q          (ce_q),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // run state
  string       test_name = "workload";
  string       then_name = "";
  string       case_dir = "tests/cases";
  string       label = "";
  real         period_ns = 9.943;
  longint      cycle = 0;
  longint      watchdog_limit = 64'd4_000_000;
  int          errors = 0;
  int          warnings = 0;
  int          current_line = 0;
  bit          figures = 1'b0;
  bit          checking = 1'b0;
  longint      grace_until = 0;
  longint      last_edge = 0;

  carrier_t    expected[$];
  longint      pending_ends[$];
  int          pending_sizes[$];
  axi_op_t     axi_queue[$];
  bit          axi_busy = 1'b0;
  int          axi_reset_age = 0;

  // output figures
  longint      worst_latency = -1;
  real         worst_rate = -1.0;
  longint      burst_first = -1;
  int          burst_count = 0;
  int          burst_size = 0;
  int          bursts = 0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("then=%s", then_name));
    void'($value$plusargs("case_dir=%s", case_dir));
    void'($value$plusargs("period_ns=%f", period_ns));
  end

  // axi_aclk rises on every other clk rising edge, in the same time step
  initial begin
    #1;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axi_aclk = ~axi_aclk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic void fail(string text);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("ERROR test=%s line=%0d cycle=%0d [%s] %s", test_name, current_line, cycle, label, text);
    end
  endfunction

  function automatic int to_int12(logic [11:0] value);
    return int'($signed(value));
  endfunction

  // output checker
  always @(negedge clk) begin
    if (checking && cycle >= grace_until) begin
      if (expected.size() > 0 && expected[0].due == cycle) begin
        carrier_t want;
        want = expected.pop_front();
        if (ce_valid !== 1'b1 || ce_sym_start !== (want.index == 0) || ce_index !== 13'(want.index)
            || ce_i !== want.i || ce_q !== want.q) begin
          fail($sformatf("MISMATCH symbol=%0d carrier=%0d expected i=%0d q=%0d, got valid=%b start=%b index=%0d i=%0d q=%0d",
                         want.symbol, want.index, to_int12(want.i), to_int12(want.q), ce_valid, ce_sym_start,
                         ce_index, to_int12(ce_i), to_int12(ce_q)));
        end
      end else if (expected.size() > 0 && expected[0].due < cycle) begin
        fail($sformatf("expected carrier %0d of symbol %0d was skipped", expected[0].index, expected[0].symbol));
        void'(expected.pop_front());
      end else if (ce_valid !== 1'b0 || ce_sym_start !== 1'b0 || ce_index !== '0 || ce_i !== '0 || ce_q !== '0) begin
        fail($sformatf("unexpected output valid=%b start=%b index=%0d i=%0d q=%0d",
                       ce_valid, ce_sym_start, ce_index, to_int12(ce_i), to_int12(ce_q)));
      end
    end
    // a burst runs from the first carrier of a symbol to its last index
    if (checking && cycle >= grace_until && ce_valid === 1'b1) begin
      if (ce_sym_start === 1'b1 && pending_ends.size() > 0) begin
        longint latency;
        latency = cycle - pending_ends.pop_front();
        if (latency > worst_latency) begin
          worst_latency = latency;
        end
        burst_first = cycle;
        burst_count = 0;
        burst_size = pending_sizes.pop_front();
      end
      if (burst_first >= 0) begin
        burst_count++;
        if (int'(ce_index) == burst_size - 1) begin
          real rate;
          rate = real'(burst_count) / real'(cycle - burst_first + 1);
          if (worst_rate < 0.0 || rate < worst_rate) begin
            worst_rate = rate;
          end
          bursts++;
          burst_first = -1;
        end
      end
    end
    if (cycle > watchdog_limit) begin
      fail($sformatf("watchdog: no end after %0d cycles", cycle));
      finish_run();
    end
    if (errors > ERROR_LIMIT) begin
      finish_run();
    end
  end

  // stream side
  task automatic idle_cycle();
    @(negedge clk);
    fft_valid = 1'b0;
    fft_sym_start = 1'b0;
    fft_index = '0;
    fft_i = '0;
    fft_q = '0;
  endtask

  task automatic drive_carrier(bit start, int index, logic [23:0] value, int spacing);
    repeat (spacing) idle_cycle();
    @(negedge clk);
    fft_valid = 1'b1;
    fft_sym_start = start;
    fft_index = 13'(index);
    fft_i = value[23:12];
    fft_q = value[11:0];
    last_edge = cycle + 1;
  endtask

  task automatic core_reset_assert();
    rst_n = 1'b0;
    expected.delete();
    pending_ends.delete();
    pending_sizes.delete();
    burst_first = -1;
    grace_until = cycle + GRACE_CYCLES;
  endtask

  task automatic run_reset(string domain, int core_cycles, int axi_cycles);
    int core_left;
    int axi_left;
    idle_cycle();
    if (domain != "c") begin
      while (axi_aclk) idle_cycle();
    end
    core_left = domain == "a" ? 0 : core_cycles;
    axi_left = domain == "c" ? 0 : axi_cycles;
    if (core_left > 0) begin
      core_reset_assert();
    end
    if (axi_left > 0) begin
      axi_aresetn = 1'b0;
    end
    if (!checking) begin
      checking = 1'b1;
    end
    while (core_left > 0 || axi_left > 0) begin
      bit axi_edge;
      axi_edge = !axi_aclk;
      idle_cycle();
      if (core_left > 0) begin
        core_left--;
        if (core_left == 0) begin
          rst_n = 1'b1;
        end
      end
      if (axi_left > 0 && axi_edge) begin
        axi_left--;
      end
      if (axi_left == 0 && !axi_aresetn && !axi_aclk) begin
        axi_aresetn = 1'b1;
      end
    end
    while (!axi_aresetn) begin
      idle_cycle();
      if (!axi_aclk) begin
        axi_aresetn = 1'b1;
      end
    end
  endtask

  // axi side
  task automatic axi_point();
    @(negedge clk);
    while (axi_aclk) @(negedge clk);
    #0.1;
  endtask

  function automatic void axi_idle_outputs();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
  endfunction

  function automatic void axi_result(axi_op_t op, logic [1:0] response, logic [31:0] data, bit aborted);
    string what;
    what = $sformatf("%s 0x%03h (line %0d)", op.write ? "write" : "read", op.addr, op.line);
    if (aborted) begin
      if (op.expect_code != 'hA) begin
        fail($sformatf("%s cut by the AXI reset", what));
      end
      return;
    end
    if (op.expect_code == 'hA || op.expect_code == 'hF) begin
      if (response != 2'b00 && response != 2'b10) begin
        fail($sformatf("%s response %0d", what, response));
      end
      if (op.expect_code == 'hA || response != 2'b00) begin
        return;
      end
    end else if (response != 2'(op.expect_code)) begin
      fail($sformatf("%s response %0d, expected %0d", what, response, op.expect_code));
      return;
    end
    if (!op.write && ((data ^ op.data) & op.mask) != 0) begin
      fail($sformatf("%s data 0x%08h, expected 0x%08h under mask 0x%08h", what, data, op.data, op.mask));
    end
  endfunction

  task automatic axi_write(axi_op_t op);
    bit aw_done;
    bit w_done;
    bit aw_fire;
    bit w_fire;
    bit b_fire;
    logic [1:0] response;
    int waited;
    aw_done = 1'b0;
    w_done = 1'b0;
    waited = 0;
    s_axi_awaddr = op.addr;
    s_axi_wdata = op.data;
    s_axi_wstrb = op.strb;
    s_axi_awvalid = op.order != 2;
    s_axi_wvalid = op.order != 1;
    while (!(aw_done && w_done)) begin
      if (!axi_aresetn) begin
        axi_idle_outputs();
        axi_result(op, 2'b00, '0, 1'b1);
        return;
      end
      aw_fire = s_axi_awvalid && s_axi_awready === 1'b1;
      w_fire = s_axi_wvalid && s_axi_wready === 1'b1;
      axi_point();
      if (aw_fire) begin
        s_axi_awvalid = 1'b0;
        aw_done = 1'b1;
      end
      if (w_fire) begin
        s_axi_wvalid = 1'b0;
        w_done = 1'b1;
      end
      if (!aw_done && !s_axi_awvalid && (w_done || waited > 0)) begin
        s_axi_awvalid = 1'b1;
      end
      if (!w_done && !s_axi_wvalid && (aw_done || waited > 0)) begin
        s_axi_wvalid = 1'b1;
      end
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("write 0x%03h not accepted", op.addr));
        finish_run();
      end
    end
    s_axi_bready = 1'b1;
    forever begin
      if (!axi_aresetn) begin
        axi_idle_outputs();
        axi_result(op, 2'b00, '0, 1'b1);
        return;
      end
      b_fire = s_axi_bvalid === 1'b1;
      response = s_axi_bresp;
      axi_point();
      if (b_fire) begin
        break;
      end
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("write 0x%03h got no response", op.addr));
        finish_run();
      end
    end
    s_axi_bready = 1'b0;
    axi_result(op, response, '0, 1'b0);
  endtask

  task automatic axi_read(axi_op_t op);
    bit ar_fire;
    bit r_fire;
    logic [1:0] response;
    logic [31:0] data;
    int waited;
    waited = 0;
    s_axi_araddr = op.addr;
    s_axi_arvalid = 1'b1;
    forever begin
      if (!axi_aresetn) begin
        axi_idle_outputs();
        axi_result(op, 2'b00, '0, 1'b1);
        return;
      end
      ar_fire = s_axi_arready === 1'b1;
      axi_point();
      if (ar_fire) begin
        break;
      end
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("read 0x%03h not accepted", op.addr));
        finish_run();
      end
    end
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    forever begin
      if (!axi_aresetn) begin
        axi_idle_outputs();
        axi_result(op, 2'b00, '0, 1'b1);
        return;
      end
      r_fire = s_axi_rvalid === 1'b1;
      response = s_axi_rresp;
      data = s_axi_rdata;
      axi_point();
      if (r_fire) begin
        break;
      end
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("read 0x%03h got no data", op.addr));
        finish_run();
      end
    end
    s_axi_rready = 1'b0;
    axi_result(op, response, data, 1'b0);
  endtask

  initial begin : axi_master
    axi_op_t op;
    forever begin
      axi_point();
      if (axi_aresetn && axi_queue.size() > 0) begin
        axi_busy = 1'b1;
        op = axi_queue[0];
        if (op.write) begin
          axi_write(op);
        end else begin
          axi_read(op);
        end
        void'(axi_queue.pop_front());
        axi_busy = 1'b0;
      end
    end
  end

  // no handshake while the register domain is held in reset
  always @(posedge axi_aclk) begin
    if (!axi_aresetn) begin
      axi_reset_age <= axi_reset_age + 1;
      if (axi_reset_age >= AXI_RESET_SETTLE && (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0
          || s_axi_arready !== 1'b0 || s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0)) begin
        fail("AXI handshake signal high during the AXI reset");
      end
    end else begin
      axi_reset_age <= 0;
    end
  end

  // case player
  task automatic finish_run();
    if (figures && bursts > 0) begin
      $display("FIGURE carriers_per_cycle %0.4f", worst_rate);
      $display("FIGURE latency_cycles %0d", worst_latency);
    end
    $display("test %s: %0d cycles, %0d errors, %0d warnings", test_name, cycle, errors, warnings);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "test %s failed with %0d errors", test_name, errors);
    end
  endtask

  initial begin : player
    int          fd;
    string       line;
    string       path;
    byte         command;
    int          symbol_id;
    int          next_index;
    int          number;
    int          offset;
    int          total;
    int          start;
    int          index;
    int          spacing;
    int          core_cycles;
    int          axi_cycles;
    int          flag;
    logic [23:0] value;
    string       domain;
    axi_op_t     op;
    carrier_t    item;

    #2;
    path = {case_dir, "/", test_name, ".case"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      finish_run();
    end
    symbol_id = 0;
    next_index = 0;
    while ($fgets(line, fd) > 0) begin
      current_line++;
      command = line.getc(0);
      if (command == "#" || command == "\n") begin
        continue;
      end
      if ((command >= "0" && command <= "9") || (command >= "a" && command <= "f")) begin
        spacing = 0;
        void'($sscanf(line, "%h %d", value, spacing));
        drive_carrier(next_index == 0, next_index, value, spacing);
        next_index++;
        continue;
      end
      case (command)
        "N": begin
          label = line.substr(2, line.len() - 2);
        end
        "T": begin
          void'($sscanf(line, "T %d", watchdog_limit));
          watchdog_limit += cycle;
        end
        "I": begin
          void'($sscanf(line, "I %d", number));
          repeat (number) idle_cycle();
        end
        "S": begin
          void'($sscanf(line, "S %d", symbol_id));
          next_index = 0;
        end
        "K": begin
          void'($sscanf(line, "K %d %d %h %d", start, index, value, spacing));
          drive_carrier(start != 0, index, value, spacing);
        end
        "O": begin
          void'($sscanf(line, "O %d %d %d", number, offset, total));
          pending_ends.push_back(last_edge);
          pending_sizes.push_back(total);
          for (int k = 0; k < total; k++) begin
            void'($fgets(line, fd));
            current_line++;
            void'($sscanf(line, "%h", value));
            item.due = last_edge + offset + k;
            item.symbol = number;
            item.index = k;
            item.i = value[23:12];
            item.q = value[11:0];
            expected.push_back(item);
          end
        end
        "W": begin
          void'($sscanf(line, "W %h %h %h %h %d", op.addr, op.data, op.strb, op.expect_code, op.order));
          op.write = 1'b1;
          op.mask = '0;
          op.line = current_line;
          axi_queue.push_back(op);
        end
        "R": begin
          void'($sscanf(line, "R %h %h %h %h", op.addr, op.data, op.mask, op.expect_code));
          op.write = 1'b0;
          op.strb = '0;
          op.order = 0;
          op.line = current_line;
          axi_queue.push_back(op);
        end
        "Y": begin
          void'($sscanf(line, "Y %d", flag));
          if (flag != 0 && (axi_queue.size() > 0 || axi_busy)) begin
            warnings++;
            $display("note: line %0d waits for the register port", current_line);
          end
          while (axi_queue.size() > 0 || axi_busy) idle_cycle();
        end
        "Z": begin
          core_cycles = 0;
          axi_cycles = 0;
          void'($sscanf(line, "Z %s %d %d", domain, core_cycles, axi_cycles));
          if (domain == "a") begin
            axi_cycles = core_cycles;
          end
          run_reset(domain, core_cycles, axi_cycles);
        end
        "F": begin
          figures = 1'b1;
        end
        "E": begin
          if (then_name == "") begin
            break;
          end
          while (axi_queue.size() > 0 || axi_busy || expected.size() > 0) idle_cycle();
          $fclose(fd);
          test_name = then_name;
          then_name = "";
          current_line = 0;
          path = {case_dir, "/", test_name, ".case"};
          fd = $fopen(path, "r");
          if (fd == 0) begin
            fail($sformatf("cannot open %s", path));
            break;
          end
        end
        default: begin
          fail($sformatf("unknown line '%s'", line));
        end
      endcase
    end
    $fclose(fd);
    while (axi_queue.size() > 0 || axi_busy) idle_cycle();
    while (expected.size() > 0) idle_cycle();
    repeat (16) idle_cycle();
    finish_run();
  end

endmodule
