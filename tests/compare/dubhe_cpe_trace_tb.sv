`timescale 1ns / 1ps

module dubhe_cpe_trace_tb;

  dubhe_cpe_tb bench ();

  dubhe_port_trace trace (
    .clk           (bench.dut.clk),
    .axi_aclk      (bench.dut.axi_aclk),
    .ce_valid      (bench.dut.ce_valid),
    .ce_sym_start  (bench.dut.ce_sym_start),
    .ce_index      (bench.dut.ce_index),
    .ce_i          (bench.dut.ce_i),
    .ce_q          (bench.dut.ce_q),
    .s_axi_awvalid (bench.dut.s_axi_awvalid),
    .s_axi_awready (bench.dut.s_axi_awready),
    .s_axi_awaddr  (bench.dut.s_axi_awaddr),
    .s_axi_wready  (bench.dut.s_axi_wready),
    .s_axi_bvalid  (bench.dut.s_axi_bvalid),
    .s_axi_bready  (bench.dut.s_axi_bready),
    .s_axi_bresp   (bench.dut.s_axi_bresp),
    .s_axi_arvalid (bench.dut.s_axi_arvalid),
    .s_axi_arready (bench.dut.s_axi_arready),
    .s_axi_araddr  (bench.dut.s_axi_araddr),
    .s_axi_rvalid  (bench.dut.s_axi_rvalid),
    .s_axi_rready  (bench.dut.s_axi_rready),
    .s_axi_rdata   (bench.dut.s_axi_rdata),
    .s_axi_rresp   (bench.dut.s_axi_rresp),
    .scan_out      (bench.dut.scan_out)
  );

endmodule
