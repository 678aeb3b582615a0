`timescale 1ns / 1ps

module dubhe_cpe_xcheck_tb;

  localparam int CORE_RESET_CYCLES = 8;
  localparam int AXI_RESET_CYCLES = 8;
  localparam int IDLE_CYCLES = 64;
  localparam int AXI_TIMEOUT = 200;

  logic        clk = 1'b0;
  logic        axi_aclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        axi_aresetn = 1'b0;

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
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  real     period_ns = 9.943;
  longint  cycle = 0;
  int      errors = 0;
  bit      core_checked = 1'b0;
  bit      axi_checked = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
  end

  // axi_aclk rises on every other clk rising edge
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
    if (errors <= 20) begin
      $display("ERROR cycle=%0d %s", cycle, text);
    end
  endfunction

  // control outputs, sampled between edges
  always @(negedge clk) begin
    if (core_checked && $isunknown({ce_valid, ce_sym_start})) begin
      fail($sformatf("core output unknown: ce_valid=%b ce_sym_start=%b", ce_valid, ce_sym_start));
    end
    if (axi_checked && $isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp,
                                   s_axi_arready, s_axi_rvalid, s_axi_rresp})) begin
      fail($sformatf("AXI output unknown: awready=%b wready=%b bvalid=%b bresp=%b arready=%b rvalid=%b rresp=%b",
                     s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid,
                     s_axi_rresp));
    end
  end

  // axi accesses, driven between axi_aclk edges
  task automatic axi_point();
    @(negedge clk);
    while (axi_aclk) @(negedge clk);
  endtask

  task automatic axi_write(logic [11:0] addr, logic [31:0] data);
    int waited;
    s_axi_awaddr = addr;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    s_axi_wvalid = 1'b1;
    waited = 0;
    while (s_axi_awvalid || s_axi_wvalid) begin
      logic aw_fire;
      logic w_fire;
      aw_fire = s_axi_awvalid && s_axi_awready === 1'b1;
      w_fire = s_axi_wvalid && s_axi_wready === 1'b1;
      axi_point();
      if (aw_fire) begin
        s_axi_awvalid = 1'b0;
      end
      if (w_fire) begin
        s_axi_wvalid = 1'b0;
      end
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("write 0x%03h not accepted", addr));
        return;
      end
    end
    s_axi_bready = 1'b1;
    while (s_axi_bvalid !== 1'b1) begin
      axi_point();
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("write 0x%03h got no response", addr));
        s_axi_bready = 1'b0;
        return;
      end
    end
    if (s_axi_bresp !== 2'b00) begin
      fail($sformatf("write 0x%03h response %b", addr, s_axi_bresp));
    end
    axi_point();
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(logic [11:0] addr, logic [31:0] mask, logic [31:0] expected);
    int waited;
    s_axi_araddr = addr;
    s_axi_arvalid = 1'b1;
    waited = 0;
    while (s_axi_arvalid) begin
      logic ar_fire;
      ar_fire = s_axi_arready === 1'b1;
      axi_point();
      if (ar_fire) begin
        s_axi_arvalid = 1'b0;
      end
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("read 0x%03h not accepted", addr));
        return;
      end
    end
    s_axi_rready = 1'b1;
    while (s_axi_rvalid !== 1'b1) begin
      axi_point();
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("read 0x%03h got no data", addr));
        s_axi_rready = 1'b0;
        return;
      end
    end
    if (s_axi_rresp !== 2'b00 || (s_axi_rdata & mask) !== expected) begin
      fail($sformatf("read 0x%03h response %b data 0x%08h, expected 0x%08h under 0x%08h", addr, s_axi_rresp,
                     s_axi_rdata, expected, mask));
    end
    axi_point();
    s_axi_rready = 1'b0;
  endtask

  // both resets at their minimum length from an unknown start
  initial begin : resets
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    core_checked = 1'b1;
  end

  initial begin : traffic
    repeat (AXI_RESET_CYCLES) @(posedge axi_aclk);
    axi_point();
    axi_aresetn = 1'b1;
    axi_checked = 1'b1;
    repeat (IDLE_CYCLES) @(negedge clk);

    // registers of both domains
    axi_read(12'h000, 32'hffff_ffff, 32'h4450_4345);
    axi_write(12'h00c, 32'd100);
    axi_read(12'h00c, 32'hffff_ffff, 32'd100);
    axi_read(12'h028, 32'h0000_2000, 32'h0000_2000);
    axi_read(12'h034, 32'h0001_00ff, 32'h0000_0003);

    // a symbol start and a few carriers with tracking disabled
    @(negedge clk);
    for (int k = 0; k < 16; k++) begin
      fft_valid = 1'b1;
      fft_sym_start = k == 0;
      fft_index = 13'(k);
      fft_i = 12'(37 * k);
      fft_q = 12'(-53 * k);
      @(negedge clk);
    end
    fft_valid = 1'b0;
    fft_sym_start = 1'b0;
    repeat (IDLE_CYCLES) @(negedge clk);

    $display("xcheck: %0d cycles, %0d errors", cycle, errors);
    if (errors == 0) begin
      $display("XCHECK PASS");
      $finish;
    end
    $display("XCHECK FAIL");
    $error("control outputs unknown after reset");
    $finish;
  end

  initial begin : watchdog
    #(period_ns * 20000);
    fail("watchdog");
    $display("XCHECK FAIL");
    $error("no end");
    $finish;
  end

endmodule
