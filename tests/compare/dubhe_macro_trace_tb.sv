`timescale 1ns / 1ps

module dubhe_macro_trace_tb;

  dubhe_cpe_tb bench ();

  // macro order: sb0 to sb3, cs0, cs1, cps, cpt
  dubhe_macro_trace trace (
    .clk           (bench.dut.clk),
    .memory_enable ({bench.dut.u_classifier.u_cpt.u_macro.A_MEN,
                    bench.dut.u_cpe_estimator.u_cps.u_macro.A_MEN,
                    bench.dut.u_kernel_estimator.u_cs1.u_macro.A_MEN,
                    bench.dut.u_kernel_estimator.u_cs0.u_macro.A_MEN,
                    bench.dut.u_symbol_buffer.u_sb3.u_macro.A_MEN,
                    bench.dut.u_symbol_buffer.u_sb2.u_macro.A_MEN,
                    bench.dut.u_symbol_buffer.u_sb1.u_macro.A_MEN,
                    bench.dut.u_symbol_buffer.u_sb0.u_macro.A_MEN}),
    .write_enable  ({bench.dut.u_classifier.u_cpt.u_macro.A_WEN,
                    bench.dut.u_cpe_estimator.u_cps.u_macro.A_WEN,
                    bench.dut.u_kernel_estimator.u_cs1.u_macro.A_WEN,
                    bench.dut.u_kernel_estimator.u_cs0.u_macro.A_WEN,
                    bench.dut.u_symbol_buffer.u_sb3.u_macro.A_WEN,
                    bench.dut.u_symbol_buffer.u_sb2.u_macro.A_WEN,
                    bench.dut.u_symbol_buffer.u_sb1.u_macro.A_WEN,
                    bench.dut.u_symbol_buffer.u_sb0.u_macro.A_WEN}),
    .read_enable   ({bench.dut.u_classifier.u_cpt.u_macro.A_REN,
                    bench.dut.u_cpe_estimator.u_cps.u_macro.A_REN,
                    bench.dut.u_kernel_estimator.u_cs1.u_macro.A_REN,
                    bench.dut.u_kernel_estimator.u_cs0.u_macro.A_REN,
                    bench.dut.u_symbol_buffer.u_sb3.u_macro.A_REN,
                    bench.dut.u_symbol_buffer.u_sb2.u_macro.A_REN,
                    bench.dut.u_symbol_buffer.u_sb1.u_macro.A_REN,
                    bench.dut.u_symbol_buffer.u_sb0.u_macro.A_REN}),
    .address       ({10'(bench.dut.u_classifier.u_cpt.u_macro.A_ADDR),
                    10'(bench.dut.u_cpe_estimator.u_cps.u_macro.A_ADDR),
                    bench.dut.u_kernel_estimator.u_cs1.u_macro.A_ADDR,
                    bench.dut.u_kernel_estimator.u_cs0.u_macro.A_ADDR,
                    bench.dut.u_symbol_buffer.u_sb3.u_macro.A_ADDR,
                    bench.dut.u_symbol_buffer.u_sb2.u_macro.A_ADDR,
                    bench.dut.u_symbol_buffer.u_sb1.u_macro.A_ADDR,
                    bench.dut.u_symbol_buffer.u_sb0.u_macro.A_ADDR}),
    .data          ({64'(bench.dut.u_classifier.u_cpt.u_macro.A_DIN),
                    64'(bench.dut.u_cpe_estimator.u_cps.u_macro.A_DIN),
                    bench.dut.u_kernel_estimator.u_cs1.u_macro.A_DIN,
                    bench.dut.u_kernel_estimator.u_cs0.u_macro.A_DIN,
                    bench.dut.u_symbol_buffer.u_sb3.u_macro.A_DIN,
                    bench.dut.u_symbol_buffer.u_sb2.u_macro.A_DIN,
                    bench.dut.u_symbol_buffer.u_sb1.u_macro.A_DIN,
                    bench.dut.u_symbol_buffer.u_sb0.u_macro.A_DIN}),
    .mask          ({64'(bench.dut.u_classifier.u_cpt.u_macro.A_BM),
                    64'(bench.dut.u_cpe_estimator.u_cps.u_macro.A_BM),
                    bench.dut.u_kernel_estimator.u_cs1.u_macro.A_BM,
                    bench.dut.u_kernel_estimator.u_cs0.u_macro.A_BM,
                    bench.dut.u_symbol_buffer.u_sb3.u_macro.A_BM,
                    bench.dut.u_symbol_buffer.u_sb2.u_macro.A_BM,
                    bench.dut.u_symbol_buffer.u_sb1.u_macro.A_BM,
                    bench.dut.u_symbol_buffer.u_sb0.u_macro.A_BM})
  );

endmodule
