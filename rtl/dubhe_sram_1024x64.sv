module dubhe_sram_1024x64 (
  input  logic          clk,
  input  logic          memory_enable,
  input  logic          write_enable,
  input  logic          read_enable,
  input  logic [9:0]   addr,
  input  logic [63:0]  wdata,
  input  logic [63:0]  wmask,
  output logic [63:0]  rdata
);

  logic [63:0] macro_dout;
  logic        read_issued;

  RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
    .A_CLK      (clk),
    .A_MEN      (memory_enable),
    .A_WEN      (write_enable),
    .A_REN      (read_enable),
    .A_ADDR     (addr),
    .A_DIN      (wdata),
    .A_DLY      (1'b1),
    .A_DOUT     (macro_dout),
    .A_BM       (wmask),
    .A_BIST_CLK (1'b0),
    .A_BIST_EN  (1'b0),
    .A_BIST_MEN (1'b0),
    .A_BIST_WEN (1'b0),
    .A_BIST_REN (1'b0),
    .A_BIST_ADDR('0),
    .A_BIST_DIN ('0),
    .A_BIST_BM  ('0)
  );

  // capture beside the pin edge, no logic in between
  always_ff @(posedge clk) begin
    read_issued <= read_enable;
  end

  always_ff @(posedge clk) begin
    if (read_issued) begin
      rdata <= macro_dout;
    end
  end

endmodule
