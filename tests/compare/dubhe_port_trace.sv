`timescale 1ns / 1ps

module dubhe_port_trace (
  input logic        clk,
  input logic        axi_aclk,
  input logic        ce_valid,
  input logic        ce_sym_start,
  input logic [12:0] ce_index,
  input logic [11:0] ce_i,
  input logic [11:0] ce_q,
  input logic        s_axi_awvalid,
  input logic        s_axi_awready,
  input logic [11:0] s_axi_awaddr,
  input logic        s_axi_wready,
  input logic        s_axi_bvalid,
  input logic        s_axi_bready,
  input logic [1:0]  s_axi_bresp,
  input logic        s_axi_arvalid,
  input logic        s_axi_arready,
  input logic [11:0] s_axi_araddr,
  input logic        s_axi_rvalid,
  input logic        s_axi_rready,
  input logic [31:0] s_axi_rdata,
  input logic [1:0]  s_axi_rresp,
  input logic [7:0]  scan_out
);

  int          file;
  longint      cycle = 0;
  logic        last_axi_aclk = 1'b0;
  logic [11:0] read_address = '0;
  logic [11:0] write_address = '0;

  initial begin
    string path;
    if (!$value$plusargs("trace=%s", path)) begin
      $fatal(1, "port trace: no +trace=PATH");
    end
    file = $fopen(path, "w");
    if (file == 0) begin
      $fatal(1, "port trace: cannot open %s", path);
    end
  end

  // Every line is written on a clk edge, before that edge's updates, from one process, so that both
  // releases order their lines alike. axi_aclk rises with every other clk edge, in the same time step.
  always @(posedge clk) begin
    if (cycle > 0 && axi_aclk == last_axi_aclk) begin
      $fatal(1, "port trace: axi_aclk did not toggle at clk cycle %0d", cycle);
    end
    $fwrite(file, "%0d %b %b%b %h %h %h %b%b%b%b%h %b%b%h %h %h\n", cycle, axi_aclk,
            ce_valid, ce_sym_start, ce_index, ce_i, ce_q,
            s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_bresp,
            s_axi_rvalid, s_axi_rready, s_axi_rresp, s_axi_rdata, scan_out);

    // handshakes on the axi_aclk edge
    if (axi_aclk) begin
      if (s_axi_awvalid && s_axi_awready) begin
        write_address <= s_axi_awaddr;
      end
      if (s_axi_arvalid && s_axi_arready) begin
        read_address <= s_axi_araddr;
      end
      if (s_axi_bvalid && s_axi_bready) begin
        $fwrite(file, "write %0d %h %h\n", cycle, write_address, s_axi_bresp);
      end
      if (s_axi_rvalid && s_axi_rready) begin
        $fwrite(file, "read %0d %h %h %h\n", cycle, read_address, s_axi_rresp, s_axi_rdata);
      end
    end
    last_axi_aclk <= axi_aclk;
    cycle <= cycle + 1;
  end

  final begin
    $fclose(file);
  end

endmodule
