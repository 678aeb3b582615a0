module dubhe_scan_mux (
  input  logic test_mode,
  input  logic test_value,
  input  logic value,
  output logic out
);

  // A multiplexer cell keeps the bypass to one gate that case analysis on
  // test_mode cuts. Built of gates, it took a consensus term through which the
  // reset port reached the other domain's logic in functional mode.
  sg13g2_mux2_1 u_cell (
    .A0 (value),
    .A1 (test_value),
    .S  (test_mode),
    .X  (out)
  );

endmodule
