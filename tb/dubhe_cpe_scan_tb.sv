`timescale 1ns / 1ps

module dubhe_cpe_scan_tb;

  localparam int CHAINS = 8;
  localparam int PATTERN_BITS = 64;
  localparam int REPORT_LIMIT = 20;
  localparam realtime HALF_PERIOD = 20ns;

  // shift mode clocks, both 40 ns and in phase
  logic clk = 1'b0;
  logic axi_aclk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  always begin
    #(HALF_PERIOD);
    clk = ~clk;
    axi_aclk = ~axi_aclk;
  end

  dubhe_cpe dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .axi_aclk      (axi_aclk),
    .axi_aresetn   (1'b1),
    .fft_valid     (1'b0),
    .fft_sym_start (1'b0),
    .fft_index     (13'd0),
    .fft_i         (12'd0),
    .fft_q         (12'd0),
    .ce_valid      (),
    .ce_sym_start  (),
    .ce_index      (),
    .ce_i          (),
    .ce_q          (),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_awaddr  (12'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b0),
    .s_axi_bresp   (),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_araddr  (12'd0),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b0),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // chain lengths traced from the netlist
  int length [CHAINS];
  bit invert [CHAINS];
  bit pattern [CHAINS][PATTERN_BITS];
  int longest = 0;

  initial begin
    int chains;
    int inverted;
    logic [15:0] lfsr;

    if (!$value$plusargs("scan_chains=%d", chains) || chains != CHAINS) begin
      $fatal(1, "scan: the netlist's chain lengths were not given for %0d chains", CHAINS);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("scan_length%0d=%%d", chain), length[chain])
          || !$value$plusargs($sformatf("scan_invert%0d=%%d", chain), inverted)
          || length[chain] < 1) begin
        $fatal(1, "scan: no length for chain %0d", chain);
      end
      invert[chain] = inverted != 0;
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end

    // a different pseudo-random pattern on each chain, so that crossed chains show
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr = 16'hace1 ^ 16'(chain * 16'h1f35);
      for (int bit_index = 0; bit_index < PATTERN_BITS; bit_index++) begin
        pattern[chain][bit_index] = lfsr[0];
        lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
      end
    end
  end

  initial begin
    int errors;
    int position;
    logic expected;

    errors = 0;
    #1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = pattern[chain][0];
    end

    // scan_out of a chain of n flops shows bit k after n + k rising edges
    for (int edge_count = 1; edge_count < longest + PATTERN_BITS; edge_count++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        position = edge_count - length[chain];
        if (position >= 0 && position < PATTERN_BITS) begin
          expected = pattern[chain][position] ^ invert[chain];
          if (scan_out[chain] !== expected) begin
            errors++;
            if (errors <= REPORT_LIMIT) begin
              $display("scan: chain %0d bit %0d after %0d shifts: scan_out %b, expected %b",
                       chain, position, edge_count, scan_out[chain], expected);
            end
          end
        end
        scan_in[chain] = edge_count < PATTERN_BITS ? pattern[chain][edge_count] : 1'b0;
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %0d, %0d flops, %0d bits checked at scan_out", chain, length[chain], PATTERN_BITS);
    end
    if (errors != 0) begin
      $fatal(1, "scan: %0d bits wrong at the scan outputs", errors);
    end
    $display("SCAN PASS");
    $finish;
  end

endmodule
