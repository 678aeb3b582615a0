module dubhe_cpe_address_checks (
  input logic       clk,
  input logic       rst_n,
  input logic       macro_enable,
  input logic       address_load,
  input logic [7:0] address,
  input logic [7:0] address_next
);

  // port_addr holds while the port is idle; the macro reads it only when enabled, one edge after a
  // load, and then finds the rank that a load on every edge would have given
  oper_address_read_after_load: assert property (
    @(posedge clk) disable iff (!rst_n) macro_enable |-> $past(address_load));

  oper_address_as_free_running: assert property (
    @(posedge clk) disable iff (!rst_n) macro_enable |-> address == $past(address_next));

endmodule

bind dubhe_cpe_estimator dubhe_cpe_address_checks u_address_checks (
  .clk          (clk),
  .rst_n        (rst_n),
  .macro_enable (u_cps.memory_enable),
  .address_load (u_control_gate.enable),
  .address      (port_addr),
  .address_next (write_request ? cl_cp_rank : fetch_rank)
);
