`timescale 1ns / 1ps

module dubhe_requests_tb;

  localparam int GAP = 60;
  localparam int LATENCY = 45;
  localparam int CP_COUNT = 16;
  localparam int CP_FIRST = 4;
  localparam int CP_STEP = 51;
  localparam int DX = 3;
  localparam int DY = 4;
  localparam int FRAME_LEN = 16;
  localparam int P2_COUNT = 1;
  localparam int CONFIG_CYCLES = 400;
  localparam int FIRST_OFFSET = -8;
  localparam int LAST_OFFSET = 3;
  localparam int READ_DELAY = 30;
  localparam int AXI_TIMEOUT = 64;
  localparam longint WATCHDOG = 64'd1_200_000;

  // frame positions: loaded at the first start, first request, second or lone
  // request.
  // 6 (advanced), 9 and 3 at S and 4 after it have lattice phases of their own in
  // PP1, so a wrong position shows as a lattice mismatch.
  localparam int POS_FIRST = 5;
  localparam int POS_P1 = 9;
  localparam int POS_P2 = 3;

  localparam logic [11:0] ADDR_CTRL      = 12'h004;
  localparam logic [11:0] ADDR_MODE      = 12'h008;
  localparam logic [11:0] ADDR_GAIN      = 12'h00C;
  localparam logic [11:0] ADDR_FRAME     = 12'h020;
  localparam logic [11:0] ADDR_FRAME_POS = 12'h024;
  localparam logic [11:0] ADDR_STATUS    = 12'h028;
  localparam logic [11:0] ADDR_IN_FORCE  = 12'h034;
  localparam logic [11:0] ADDR_CPT       = 12'h400;

  localparam int MODE_1K = 0;
  localparam int MODE_2K = 1;
  localparam int GAIN_NEW = 128;

  typedef enum int {APPLY, GAIN, POSITION, RESET_POSITION, LONE_APPLY, LONE_POSITION} scenario_t;
  typedef logic [38:0] trace_t[$];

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
  logic        s_axi_bready = 1'b1;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b1;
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

  real         period_ns = 7.954;
  longint      cycle = 0;
  int          errors = 0;
  int          trial_errors = 0;
  string       trial_name = "";

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
  end

  // axi_aclk rises on every other clk rising edge, in the same time step, so the
  // odd clk edges are the axi edges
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
    trial_errors++;
    $display("ERROR %s cycle=%0d: %s", trial_name, cycle, text);
  endfunction

  always @(negedge clk) begin
    if (cycle > WATCHDOG) begin
      $display("ERROR watchdog: no end after %0d cycles", cycle);
      $display("BENCH FAIL");
      $fatal(1, "watchdog");
    end
  end

  function automatic bit axi_edge(longint clock_edge);
    return clock_edge % 2 == 1;
  endfunction

  function automatic longint axi_edge_from(longint clock_edge);
    return axi_edge(clock_edge) ? clock_edge : clock_edge + 1;
  endfunction

  // every wait returns at the falling edge after clk edge number target
  task automatic wait_until(longint target);
    if (cycle > target) begin
      fail($sformatf("schedule overran: edge %0d wanted at %0d", target, cycle));
    end
    while (cycle < target) begin
      @(negedge clk);
    end
  endtask

  // output trace
  bit          recording = 1'b0;
  longint      record_from = 0;
  longint      record_to = 0;
  logic [38:0] record[$];

  always @(negedge clk) begin
    if (recording && cycle >= record_from && cycle < record_to) begin
      record.push_back({ce_valid, ce_sym_start, ce_index, ce_i, ce_q});
    end
  end

  // copies and position loads that the core makes, counted inside the block between
  // two edges: a second copy of values that have not changed shows at no port. The
  // count names the core controller's instance and signals, so it is built only where
  // the block's hierarchy is the RTL's (make sim-requests, CORE_COUNT defined); other
  // builds of the bench check the ports alone.
  longint      count_from = 0;
  longint      count_to = 0;
  int          core_copies = 0;
  int          core_loads = 0;

`ifdef CORE_COUNT
  always @(posedge clk) begin
    if (cycle >= count_from && cycle < count_to) begin
      if (dut.u_core_ctrl.copy_now === 1'b1) begin
        core_copies <= core_copies + 1;
      end
      if (dut.u_core_ctrl.pos_load === 1'b1) begin
        core_loads <= core_loads + 1;
      end
    end
  end
`endif

  // stream side
  function automatic bit continual(int index);
    return index >= CP_FIRST && (index - CP_FIRST) % CP_STEP == 0 && (index - CP_FIRST) / CP_STEP < CP_COUNT;
  endfunction

  // pilots at 1000 and data at +-400 on each axis, each symbol turned by 0.15 rad
  // more than the one before so that the tracker has a step to follow
  function automatic logic [23:0] carrier_value(int symbol, int position, int index);
    int unsigned hash;
    real         angle;
    real         re;
    real         im;
    int          turned_i;
    int          turned_q;
    angle = 0.15 * real'(symbol);
    if (continual(index) || index % (DX * DY) == DX * (position % DY)) begin
      re = 1000.0;
      im = 0.0;
    end else begin
      hash = 32'(symbol) * 32'd2654435761 + 32'(index) * 32'd40503 + 32'd12345;
      hash = hash ^ (hash >> 15);
      hash = hash * 32'd2246822519;
      hash = hash ^ (hash >> 13);
      re = hash[7] ? 400.0 : -400.0;
      im = hash[11] ? 400.0 : -400.0;
    end
    turned_i = int'(re * $cos(angle) - im * $sin(angle));
    turned_q = int'(re * $sin(angle) + im * $cos(angle));
    return {12'(turned_i), 12'(turned_q)};
  endfunction

  task automatic stream_symbol(longint start_edge, int carriers, int symbol, int position);
    logic [23:0] value;
    wait_until(start_edge - 1);
    for (int index = 0; index < carriers; index++) begin
      value = carrier_value(symbol, position, index);
      fft_valid = 1'b1;
      fft_sym_start = index == 0;
      fft_index = 13'(index);
      fft_i = value[23:12];
      fft_q = value[11:0];
      @(negedge clk);
    end
    fft_valid = 1'b0;
    fft_sym_start = 1'b0;
    fft_index = '0;
    fft_i = '0;
    fft_q = '0;
  endtask

  // axi side, bready and rready held high
  task automatic axi_write(logic [11:0] address, logic [31:0] data, longint target, output longint response_edge,
                           input logic [1:0] response = 2'b00);
    int waited;
    if (!axi_edge(target)) begin
      fail($sformatf("write 0x%03h placed at edge %0d, which is no axi edge", address, target));
    end
    wait_until(target - 1);
    if (s_axi_awready !== 1'b1 || s_axi_wready !== 1'b1) begin
      fail($sformatf("write 0x%03h not ready at edge %0d", address, target));
    end
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    @(negedge clk);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    waited = 0;
    while (s_axi_bvalid !== 1'b1) begin
      @(negedge clk);
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("write 0x%03h got no response", address));
        break;
      end
    end
    response_edge = cycle;
    if (s_axi_bresp !== response) begin
      fail($sformatf("write 0x%03h response %0d, expected %0d", address, s_axi_bresp, response));
    end
    while (s_axi_bvalid === 1'b1) begin
      @(negedge clk);
    end
  endtask

  task automatic write_next(logic [11:0] address, logic [31:0] data);
    longint response_edge;
    axi_write(address, data, axi_edge_from(cycle + 1), response_edge);
  endtask

  task automatic axi_read(logic [11:0] address, longint target, output logic [31:0] data,
                          input logic [1:0] response = 2'b00);
    int waited;
    wait_until(axi_edge_from(target) - 1);
    if (s_axi_arready !== 1'b1) begin
      fail($sformatf("read 0x%03h not ready", address));
    end
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    @(negedge clk);
    s_axi_arvalid = 1'b0;
    waited = 0;
    while (s_axi_rvalid !== 1'b1) begin
      @(negedge clk);
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("read 0x%03h got no data", address));
        break;
      end
    end
    data = s_axi_rdata;
    if (s_axi_rresp !== response) begin
      fail($sformatf("read 0x%03h response %0d, expected %0d", address, s_axi_rresp, response));
    end
    while (s_axi_rvalid === 1'b1) begin
      @(negedge clk);
    end
  endtask

  task automatic expect_read(logic [11:0] address, longint target, logic [31:0] mask, logic [31:0] value,
                             string what);
    logic [31:0] data;
    axi_read(address, target, data);
    if (((data ^ value) & mask) != 0) begin
      fail($sformatf("%s: read 0x%03h = 0x%08h, expected 0x%08h under 0x%08h", what, address, data, value, mask));
    end
  endtask

  // both domains reset, the table loaded and the block configured in 1K with PP1
  task automatic start_block(longint base);
    wait_until(base);
    rst_n = 1'b0;
    axi_aresetn = 1'b0;
    wait_until(base + 20);
    rst_n = 1'b1;
    axi_aresetn = 1'b1;
    wait_until(base + 60);
    for (int entry = 0; entry < CP_COUNT; entry++) begin
      write_next(ADDR_CPT + 12'(4 * entry), 32'(CP_FIRST + CP_STEP * entry));
    end
    write_next(ADDR_MODE, mode_value(MODE_1K));
    write_next(ADDR_FRAME, 32'(FRAME_LEN + (P2_COUNT << 8)));
    write_next(ADDR_CTRL, 32'h3);
    write_next(ADDR_FRAME_POS, 32'(POS_FIRST));
    if (cycle > base + CONFIG_CYCLES - 20) begin
      fail("configuration overran the stream start");
    end
  endtask

  function automatic logic [31:0] mode_value(int carrier_mode);
    return 32'(carrier_mode + (CP_COUNT << 8));
  endfunction

  // output bursts that the rule gives, as first output edge and length
  longint      burst_first[$];
  int          burst_length[$];

  function automatic void add_burst(longint start_edge, int carriers);
    burst_first.push_back(start_edge + carriers - 1 + LATENCY);
    burst_length.push_back(carriers);
  endfunction

  function automatic void check_structure();
    for (int position = 0; position < record.size(); position++) begin
      longint clock_edge;
      bit     valid;
      int     index;
      clock_edge = record_from + position;
      valid = 1'b0;
      index = 0;
      for (int burst = 0; burst < burst_first.size(); burst++) begin
        if (clock_edge >= burst_first[burst] && clock_edge < burst_first[burst] + burst_length[burst]) begin
          valid = 1'b1;
          index = int'(clock_edge - burst_first[burst]);
        end
      end
      if (record[position][38] !== valid || record[position][37] !== (valid && index == 0)
          || (valid && record[position][36:24] !== 13'(index))) begin
        fail($sformatf("output at edge %0d: valid=%b start=%b index=%0d, expected valid=%b index=%0d",
                       clock_edge, record[position][38], record[position][37], record[position][36:24], valid, index));
        return;
      end
    end
  endfunction

  function automatic int first_difference(trace_t left, trace_t right);
    if (left.size() != right.size()) begin
      return 0;
    end
    for (int position = 0; position < left.size(); position++) begin
      if (left[position] !== right[position]) begin
        return position;
      end
    end
    return -1;
  endfunction

  // one run from full reset: second_at and gain_at are the handshake edges of the
  // second (or lone) request and of the gain relative to S, and phase 1 puts S on
  // an axi edge. broken > 0 breaks the symbol at S after that many carriers by a new
  // start, the first carrier of a complete symbol; an apply run then also writes MODE
  // back to 1K once the second apply is answered, which no start may take without a
  // new apply.
  task automatic run_trial(scenario_t scenario, int second_at, bit has_gain, int gain_at, int phase,
                           output trace_t trace, output bit taken, output bit gain_taken,
                           output int second_relative, input int broken = 0);
    longint base;
    longint start_first;
    longint start;
    longint start_full;
    longint start_next;
    longint mode_response;
    int     shift;
    longint reset_edge;
    longint second_edge;
    longint gain_edge;
    longint second_response;
    longint gain_response;
    longint response_edge;
    longint read_edge;
    longint take_by;
    int     carriers;
    int     symbol;
    int     position_at_start;
    int     position_next;
    bit     position_scenario;
    bit     lone;
    bit     second_late;
    bit     pending_read;
    logic [31:0] request_bit;
    logic [31:0] status_mask;
    logic [31:0] end_status;
    logic [11:0] request_address;
    logic [31:0] request_value;

    base = cycle + 4;
    if (base % 2 == 1) begin
      base++;
    end
    start_first = base + CONFIG_CYCLES + phase;
    start = start_first + 853 - 1 + GAP;
    reset_edge = start + 300;
    if (scenario == RESET_POSITION) begin
      start = reset_edge + 12 + 160;
    end
    position_scenario = scenario == POSITION || scenario == RESET_POSITION || scenario == LONE_POSITION;
    lone = scenario == LONE_APPLY || scenario == LONE_POSITION;
    carriers = position_scenario ? 853 : 1705;
    shift = broken > 0 ? 1 : 0;
    start_full = start + broken;
    start_next = start_full + carriers - 1 + GAP;
    symbol = scenario == RESET_POSITION ? 2 : 1;
    second_edge = start + second_at;
    second_late = second_at > READ_DELAY;
    gain_edge = start + gain_at;
    request_bit = position_scenario ? 32'h1000 : 32'h0800;
    request_address = position_scenario ? ADDR_FRAME_POS : ADDR_CTRL;
    request_value = position_scenario ? 32'(POS_P2) : 32'h3;
    status_mask = lone ? 32'h1800 : request_bit;

    // the core sees a lone request two edges after its response, and a second one
    // at its response
    take_by = lone ? start - 2 : start;

    burst_first.delete();
    burst_length.delete();
    if (scenario != RESET_POSITION) begin
      add_burst(start_first, 853);
    end
    add_burst(start_full, carriers);
    add_burst(start_next, carriers);
    record.delete();
    count_from = start;
    count_to = start_full + 20;
    core_copies = 0;
    core_loads = 0;
    record_from = start - 16;
    record_to = burst_first[burst_first.size() - 1] + carriers + 16;
    recording = 1'b1;
    gain_response = 0;

    start_block(base);

    fork
      begin : stream
        stream_symbol(start_first, 853, 0, POS_FIRST);
        if (scenario == RESET_POSITION) begin
          stream_symbol(start_first + 853 - 1 + GAP, 300, 1, POS_FIRST + 1);
        end
        // a broken symbol is dropped, and the complete symbol after it is one position on
        if (position_scenario) begin
          if (broken > 0) begin
            stream_symbol(start, broken, symbol, POS_P2);
          end
          stream_symbol(start_full, carriers, symbol + shift, POS_P2 + shift);
          stream_symbol(start_next, carriers, symbol + shift + 1, POS_P2 + shift + 1);
        end else begin
          if (broken > 0) begin
            stream_symbol(start, broken, symbol, POS_FIRST + 1);
          end
          stream_symbol(start_full, carriers, symbol + shift, POS_FIRST + shift + 1);
          stream_symbol(start_next, carriers, symbol + shift + 1, POS_FIRST + shift + 2);
        end
      end
      begin : control
        // first request, left pending
        if (scenario == RESET_POSITION) begin
          axi_write(ADDR_FRAME_POS, 32'(POS_P1), axi_edge_from(reset_edge - 200), response_edge);
          expect_read(ADDR_FRAME_POS, cycle + 1, 32'h800000ff, 32'h80000000 | 32'(POS_P1), "load pending");
          wait_until(reset_edge - 1);
          rst_n = 1'b0;
          wait_until(reset_edge + 11);
          rst_n = 1'b1;
          expect_read(ADDR_FRAME_POS, reset_edge + 40, 32'h800000ff, 32'h80000000 | 32'(POS_P1),
                      "load pending over the core reset");
          expect_read(ADDR_STATUS, reset_edge + 60, 32'h3400, 32'h3400, "load pending, position unknown");
        end else if (scenario == POSITION) begin
          axi_write(ADDR_FRAME_POS, 32'(POS_P1), axi_edge_from(start - 84), response_edge);
          expect_read(ADDR_STATUS, cycle + 1, request_bit, request_bit, "load pending");
          expect_read(ADDR_FRAME_POS, cycle + 1, 32'h800000ff, 32'h80000000 | 32'(POS_P1), "load pending");
        end else if (scenario == LONE_POSITION) begin
          expect_read(ADDR_STATUS, start - 84, status_mask, 32'h0, "nothing pending");
          expect_read(ADDR_FRAME_POS, cycle + 1, 32'h800000ff, 32'(POS_FIRST), "nothing pending");
        end else if (scenario == LONE_APPLY) begin
          axi_write(ADDR_MODE, mode_value(MODE_2K), axi_edge_from(start - 90), response_edge);
          expect_read(ADDR_STATUS, cycle + 1, status_mask, 32'h0, "nothing pending");
          expect_read(ADDR_CTRL, cycle + 1, 32'h3, 32'h1, "nothing pending");
        end else begin
          axi_write(ADDR_MODE, mode_value(MODE_2K), axi_edge_from(start - 90), response_edge);
          write_next(ADDR_CTRL, 32'h3);
          expect_read(ADDR_STATUS, cycle + 1, request_bit, request_bit, "apply pending");
          expect_read(ADDR_CTRL, cycle + 1, 32'h3, 32'h3, "apply pending");
        end

        // second or lone request and the gain, before the reads after S
        if (!second_late) begin
          axi_write(request_address, request_value, second_edge, second_response);
          if (has_gain) begin
            axi_write(ADDR_GAIN, 32'(GAIN_NEW), gain_edge, gain_response);
          end
          if (broken > 0 && !position_scenario) begin
            axi_write(ADDR_MODE, mode_value(MODE_1K), axi_edge_from(cycle + 1 > start - 1 ? cycle + 1 : start - 1),
                      mode_response);
            if (mode_response <= start) begin
              fail("the MODE write after the second apply is answered by S, so the case does not hold");
            end
          end
        end

        // after S (after the new start where the symbol is broken); the copy and the
        // load at S take the registers as they stand after edge S, so they hold a
        // request whose response came by then, and the new start takes neither again
        read_edge = start_full + READ_DELAY;
        taken = !second_late && second_response <= take_by;
        if (broken > 0 && !taken) begin
          fail("the broken-start case wants the second request answered by S");
        end
        if (position_scenario) begin
          position_at_start = taken ? POS_P2 : POS_P1;
          if (lone && !taken) begin
            position_at_start = POS_FIRST + 1;
          end
          expect_read(ADDR_IN_FORCE, read_edge, 32'h1ff00, 32'h10000 | 32'((position_at_start + shift) << 8),
                      "position after S");
        end else begin
          expect_read(ADDR_IN_FORCE, read_edge, 32'h1ffff,
                      32'h10000 | 32'((POS_FIRST + shift + 1) << 8) | 32'h80
                      | 32'(lone && !taken ? MODE_1K : MODE_2K), "mode after S");
        end
        pending_read = !second_late && !taken;
        expect_read(ADDR_STATUS, cycle + 1, status_mask, pending_read ? request_bit : 32'h0, "request after S");
        if (position_scenario) begin
          expect_read(ADDR_FRAME_POS, cycle + 1, 32'h80000000, pending_read ? 32'h80000000 : 32'h0,
                      "load after S");
        end else begin
          expect_read(ADDR_CTRL, cycle + 1, 32'h2, pending_read ? 32'h2 : 32'h0, "apply after S");
        end

        // second or lone request well after S
        if (second_late) begin
          axi_write(request_address, request_value, second_edge, second_response);
          taken = 1'b0;
        end

        // after the next start
        read_edge = start_next + READ_DELAY;
        if (position_scenario) begin
          position_next = taken ? POS_P2 + shift + 1 : POS_P2;
          expect_read(ADDR_IN_FORCE, read_edge, 32'h1ff00, 32'h10000 | 32'(position_next << 8),
                      "position after the next start");
        end else begin
          expect_read(ADDR_IN_FORCE, read_edge, 32'h1ffff,
                      32'h10000 | 32'((POS_FIRST + shift + 2) << 8) | 32'h80 | 32'(MODE_2K),
                      "mode after the next start");
        end
        expect_read(ADDR_STATUS, cycle + 1, status_mask, 32'h0, "request after the next start");
        if (position_scenario) begin
          expect_read(ADDR_FRAME_POS, cycle + 1, 32'h800000ff, 32'(POS_P2), "load after the next start");
        end else begin
          expect_read(ADDR_CTRL, cycle + 1, 32'h3, 32'h1, "apply after the next start");
          if (broken > 0) begin
            expect_read(ADDR_MODE, cycle + 1, 32'h7, 32'(MODE_1K), "MODE written after S, in the register only");
          end
        end

        // input and lattice status once both symbols are out; a symbol at a wrong
        // position finds no pilots on its lattice, and a 2K symbol in 1K ends at
        // carrier 852 and flags the rest
        end_status = 32'h0;
        if (position_scenario && !taken) begin
          end_status = 32'h0008;
        end else if (scenario == LONE_APPLY && !taken) begin
          end_status = 32'h0001;
        end
        if (broken > 0) begin
          end_status |= 32'h0001;
`ifdef CORE_COUNT
          if (core_copies != (position_scenario ? 0 : 1) || core_loads != (position_scenario ? 1 : 0)) begin
            fail($sformatf("from S to the new start the core made %0d copies and %0d position loads",
                           core_copies, core_loads));
          end
`endif
        end
        expect_read(ADDR_STATUS, record_to, 32'h000f, end_status, "status at the end");
      end
    join

    recording = 1'b0;
    if (scenario == LONE_APPLY && !taken) begin
      burst_first[1] = start + 853 - 1 + LATENCY;
      burst_length[1] = 853;
    end
    gain_taken = has_gain && (gain_response <= start || !taken);
    second_relative = int'(second_response - start);
    check_structure();
    trace = record;
  endtask

  // references per phase: the second request well before S, and well after S;
  // for the gain, with the gain taken, against the apply's references without it
  trace_t      reference_before[2];
  trace_t      reference_after[2];

  function automatic string relative(int offset);
    if (offset == 0) begin
      return "S";
    end
    return offset < 0 ? $sformatf("S-%0d", -offset) : $sformatf("S+%0d", offset);
  endfunction

  function automatic string yes_no(bit value);
    string text;
    text = "no";
    if (value) begin
      text = "yes";
    end
    return text;
  endfunction

  function automatic void report(string name, string placement, int second_relative, int phase, bit taken,
                                 string more);
    string side;
    string result;
    side = "off the";
    if (phase == 1) begin
      side = "on an";
    end
    result = "FAIL";
    if (trial_errors == 0) begin
      result = "pass";
    end
    $display("%s %s, B at %s, S %s axi edge: taken at S %s%s, %s", name, placement, relative(second_relative),
             side, yes_no(taken), more, result);
  endfunction

  task automatic run_references(scenario_t scenario, string name);
    trace_t trace;
    bit     taken;
    bit     gain_taken;
    int     second_relative;
    int     early;
    int     late;
    for (int phase = 0; phase < 2; phase++) begin
      early = phase == 1 ? -50 : -51;
      late = phase == 1 ? 100 : 101;
      trial_errors = 0;
      trial_name = $sformatf("%s reference before, phase %0d", name, phase);
      run_trial(scenario, early, scenario == GAIN, early + 6, phase, trace, taken, gain_taken, second_relative);
      reference_before[phase] = trace;
      if (!taken || (scenario == GAIN && !gain_taken)) begin
        fail("a request written well before S is not taken at S");
      end
      report(name, $sformatf("reference at %s", relative(early)), second_relative, phase, taken, "");
      if (scenario != APPLY && scenario != GAIN) begin
        trial_errors = 0;
        trial_name = $sformatf("%s reference after, phase %0d", name, phase);
        run_trial(scenario, late, 1'b0, 0, phase, trace, taken, gain_taken, second_relative);
        reference_after[phase] = trace;
        report(name, $sformatf("reference at %s", relative(late)), second_relative, phase, taken, "");
      end
      if (scenario != APPLY && first_difference(reference_before[phase], reference_after[phase]) < 0) begin
        fail("both references give the same outputs, which then cannot show the rule");
      end
    end
    if (first_difference(reference_before[0], reference_before[1]) >= 0) begin
      fail("the references of the two phases differ");
    end
  endtask

  task automatic run_offsets(scenario_t scenario, string name);
    trace_t trace;
    bit     taken;
    bit     gain_taken;
    bit     pick_before;
    int     second_relative;
    int     phase;
    int     difference;
    string  more;
    for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
      phase = offset % 2 == 0 ? 1 : 0;
      trial_errors = 0;
      trial_name = $sformatf("%s offset %0d", name, offset);
      run_trial(scenario, offset, scenario == GAIN, offset + 6, phase, trace, taken, gain_taken, second_relative);
      case (scenario)
        APPLY:   pick_before = 1'b1;
        GAIN:    pick_before = gain_taken;
        default: pick_before = taken;
      endcase
      difference = first_difference(trace, pick_before ? reference_before[phase] : reference_after[phase]);
      if (difference >= 0) begin
        fail($sformatf("outputs differ from the reference that the rule picks, first at %s",
                       relative(difference - 16)));
      end
      more = "";
      if (scenario == GAIN) begin
        more = $sformatf(", gain in force at the next start %s", yes_no(gain_taken));
      end
      report(name, $sformatf("offset %s", relative(offset)), second_relative, phase, taken, more);
    end
  endtask

  // a start at S broken after 1 to 4 carriers by a new start, with the second
  // request answered from S-3 to S (both phases); the references write it well
  // before S, so that the start at S takes it without the late answer
  task automatic run_broken(scenario_t scenario, string kind);
    trace_t trace;
    bit     taken;
    bit     gain_taken;
    int     second_relative;
    int     phase;
    int     early;
    int     difference;
    string  name;
    for (int broken = 1; broken <= 4; broken++) begin
      name = $sformatf("broken %s %0d", kind, broken);
      for (phase = 0; phase < 2; phase++) begin
        early = phase == 1 ? -50 : -51;
        trial_errors = 0;
        trial_name = $sformatf("%s reference, phase %0d", name, phase);
        run_trial(scenario, early, 1'b0, 0, phase, trace, taken, gain_taken, second_relative, broken);
        reference_before[phase] = trace;
        report(name, $sformatf("reference at %s", relative(early)), second_relative, phase, taken,
               $sformatf(", new start at %s", relative(broken)));
      end
      if (first_difference(reference_before[0], reference_before[1]) >= 0) begin
        fail("the references of the two phases differ");
      end
      for (int offset = -5; offset <= -2; offset++) begin
        phase = offset % 2 == 0 ? 1 : 0;
        trial_errors = 0;
        trial_name = $sformatf("%s offset %0d", name, offset);
        run_trial(scenario, offset, 1'b0, 0, phase, trace, taken, gain_taken, second_relative, broken);
        difference = first_difference(trace, reference_before[phase]);
        if (difference >= 0) begin
          fail($sformatf("outputs differ from the reference, first at %s", relative(difference - 16)));
        end
        report(name, $sformatf("offset %s", relative(offset)), second_relative, phase, taken,
               $sformatf(", new start at %s", relative(broken)));
      end
    end
  endtask

  initial begin
    #2;
    run_references(APPLY, "apply");
    run_offsets(APPLY, "apply");
    reference_after = reference_before;
    run_references(GAIN, "gain");
    run_offsets(GAIN, "gain");
    run_references(POSITION, "position");
    run_offsets(POSITION, "position");
    run_references(RESET_POSITION, "reset");
    run_offsets(RESET_POSITION, "reset");
    run_references(LONE_APPLY, "lone apply");
    run_offsets(LONE_APPLY, "lone apply");
    run_references(LONE_POSITION, "lone position");
    run_offsets(LONE_POSITION, "lone position");
    run_broken(POSITION, "position");
    run_broken(APPLY, "apply");
    $display("requests: %0d cycles, %0d errors", cycle, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "%0d errors", errors);
    end
  end

endmodule
