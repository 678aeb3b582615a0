module dubhe_sram_accesses (
  input logic clk,
  input logic memory_enable,
  input logic write_enable,
  input logic read_enable
);

  // cycles by the enables' state, indexed {memory, write, read}
  longint unsigned cycles = 0;
  longint unsigned states [8] = '{default: 0};

  always @(posedge clk) begin
    cycles <= cycles + 1;
    states[{memory_enable, write_enable, read_enable}] <= states[{memory_enable, write_enable, read_enable}] + 1;
  end

  final begin
    $display("ACCESSES %m cycles %0d states %0d %0d %0d %0d %0d %0d %0d %0d", cycles,
             states[0], states[1], states[2], states[3], states[4], states[5], states[6], states[7]);
  end

endmodule

bind RM_IHPSG13_1P_1024x64_c2_bm_bist dubhe_sram_accesses u_accesses (
  .clk           (A_CLK),
  .memory_enable (A_MEN),
  .write_enable  (A_WEN),
  .read_enable   (A_REN)
);

bind RM_IHPSG13_1P_256x32_c2_bm_bist dubhe_sram_accesses u_accesses (
  .clk           (A_CLK),
  .memory_enable (A_MEN),
  .write_enable  (A_WEN),
  .read_enable   (A_REN)
);

bind RM_IHPSG13_1P_256x16_c2_bm_bist dubhe_sram_accesses u_accesses (
  .clk           (A_CLK),
  .memory_enable (A_MEN),
  .write_enable  (A_WEN),
  .read_enable   (A_REN)
);
