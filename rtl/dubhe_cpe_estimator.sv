module dubhe_cpe_estimator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               active,
  input  logic               active_next,
  input  logic               test_mode,
  input  logic               cl_valid,
  input  logic               cl_first,
  input  logic               cl_last,
  input  logic               cl_continual,
  input  logic [7:0]         cl_cp_rank,
  input  logic signed [11:0] cl_xi,
  input  logic signed [11:0] cl_xq,
  input  logic               cl_store,
  output logic signed [32:0] cpe_ci,
  output logic signed [32:0] cpe_cq,
  output logic [9:0]         cpe_ci_sign,
  output logic [4:0]         cpe_cq_sign
);

  localparam int QUEUE_DEPTH = 3;

  logic               pilot;
  logic               write_request;
  logic               read_request;
  logic               pop;
  logic               restart;
  logic               read_now;
  logic [1:0]         read_pending;
  logic [2:0]         owned;
  logic [1:0]         count;
  logic [1:0]         push_slot;
  logic [7:0]         fetch_rank;
  logic [23:0]        queue [QUEUE_DEPTH];
  logic [23:0]        queue_popped [QUEUE_DEPTH];
  logic [31:0]        cps_rdata;

  logic               port_en;
  logic               port_we;
  logic               macro_enable;
  logic               macro_write;
  logic               macro_read;
  logic [7:0]         port_addr;
  logic [23:0]        port_wdata;
  logic               write_clk;
  logic               control_busy;
  logic               control_clk;

  logic               operand_clk;
  logic               product_clk;
  logic               sum_clk;
  logic               operand_valid;
  logic               operand_first;
  logic               product_valid;
  logic               product_first;
  logic signed [11:0] pilot_xi;
  logic signed [11:0] pilot_xq;
  logic signed [11:0] shared_xq;
  logic signed [11:0] pilot_pi;
  logic signed [11:0] pilot_pq;
  logic signed [12:0] sum_x;
  logic signed [12:0] difference_p;
  logic signed [12:0] sum_p;
  logic signed [24:0] common_product;
  logic [1:0]         second_step;
  logic signed [11:0] shared_x;
  logic signed [12:0] shared_y;
  logic signed [24:0] shared_product;
  logic signed [11:0] operand_xi;
  logic signed [12:0] operand_sum_p;
  logic signed [24:0] common_held;
  logic signed [24:0] partial_re;
  logic signed [24:0] product_re;
  logic signed [24:0] product_im;
  logic signed [32:0] ci_next;
  logic signed [32:0] cq_next;

  assign pilot = cl_valid & cl_continual;

  // The carrier is zeroed outside a pilot's cycle, so that the multipliers and the write data stay
  // still between pilots. Only a pilot's products are ever loaded.
  assign pilot_xi = cl_xi & {12{pilot}};
  assign pilot_xq = cl_xq & {12{pilot}};

  // operand_valid also opens the shared multiplier's Xq, so that product_im's next state does not rest
  // on second_step and operand_valid agreeing. In that cycle second_step picks the held Xi anyway.
  assign shared_xq = cl_xq & {12{pilot | operand_valid}};

  // Writes take the port first and reads fill the other cycles. Three entries are enough for continual
  // pilots two carriers apart, the closest that the port can serve.
  assign read_now      = port_en & ~port_we;
  assign owned         = 3'(count) + 3'(read_now) + 3'(read_pending[0]) + 3'(read_pending[1]);
  assign pop           = pilot & (count != 2'd0);
  assign write_request = pilot & cl_store;
  assign read_request  = ~write_request & ~restart & (owned - 3'(pop) < 3'(QUEUE_DEPTH));

  // The port, queue and pipeline flags change only on a pilot, a symbol's first or last carrier, a
  // fetch, or while one of them is set. The port address is read only with port_en and holds otherwise.
  assign control_busy = pilot | read_request | restart | (cl_valid & (cl_first | cl_last)) | port_en | port_we |
                        (|read_pending) | operand_valid | operand_first | (|second_step) | product_valid |
                        product_first;

  dubhe_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_busy),
    .test_enable (test_mode),
    .gclk        (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      port_en <= 1'b0;
      port_we <= 1'b0;
    end else begin
      port_en <= active & (write_request | read_request);
      port_we <= write_request;
    end
  end

  // The macro's enables are port_en and port_we gated by active, loaded one edge early. They can share
  // the control clock, because port_en and port_we are both low whenever that clock stops.
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_enable <= 1'b0;
      macro_write  <= 1'b0;
      macro_read   <= 1'b0;
    end else begin
      macro_enable <= active_next & active & (write_request | read_request);
      macro_write  <= active_next & active & write_request;
      macro_read   <= active_next & active & read_request;
    end
  end

  always_ff @(posedge control_clk) begin
    port_addr <= write_request ? cl_cp_rank : fetch_rank;
  end

  dubhe_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_request),
    .test_enable (test_mode),
    .gclk        (write_clk)
  );

  always_ff @(posedge write_clk) begin
    port_wdata <= {pilot_xq, pilot_xi};
  end

  dubhe_sram_256x32 u_cps (
    .clk           (clk),
    .memory_enable (macro_enable),
    .write_enable  (macro_write),
    .read_enable   (macro_read),
    .addr          (port_addr),
    .wdata         ({{4{port_wdata[23]}}, port_wdata[23:12], {4{port_wdata[11]}}, port_wdata[11:0]}),
    .wmask         ('1),
    .rdata         (cps_rdata)
  );

  // The queue restarts at rank 0 after every last carrier. A symbol that breaks off before its last carrier
  // leaves the next symbol's sums misaligned, which is harmless because that symbol makes no phase update.
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      restart      <= 1'b0;
      read_pending <= 2'b00;
      count        <= 2'd0;
      fetch_rank   <= 8'd0;
    end else begin
      restart <= cl_valid & cl_last;
      if (restart) begin
        read_pending <= 2'b00;
        count        <= 2'd0;
        fetch_rank   <= 8'd0;
      end else begin
        read_pending <= {read_pending[0], read_now};
        count        <= count - 2'(pop) + 2'(read_pending[1]);
        fetch_rank   <= fetch_rank + 8'(read_request);
      end
    end
  end

  assign push_slot = count - 2'(pop);

  always_comb begin
    for (int e = 0; e < QUEUE_DEPTH - 1; e++) begin
      queue_popped[e] = pop ? queue[e + 1] : queue[e];
    end
    queue_popped[QUEUE_DEPTH - 1] = queue[QUEUE_DEPTH - 1];
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      queue[e] <= (read_pending[1] && push_slot == 2'(e)) ? {cps_rdata[27:16], cps_rdata[11:0]} : queue_popped[e];
    end
  end

  // X conj(P) from three real products: re = Pi (Xi + Xq) - Xq (Pi - Pq) on the pilot's cycle, then
  // im = Pi (Xi + Xq) - Xi (Pi + Pq) on the next. The second and third products share one multiplier,
  // which the table's spacing of at least two carriers between continual pilots leaves free.
  assign pilot_pi = queue[0][11:0];
  assign pilot_pq = queue[0][23:12];
  assign sum_x = pilot_xi + pilot_xq;
  assign difference_p = pilot_pi - pilot_pq;
  assign sum_p = pilot_pi + pilot_pq;
  assign common_product = pilot_pi * sum_x;

  assign shared_x = second_step[0] ? operand_xi : shared_xq;
  assign shared_y = second_step[1] ? operand_sum_p : difference_p;
  assign shared_product = shared_x * shared_y;

  // real part, edge 3 for the last carrier
  dubhe_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (pilot),
    .test_enable (test_mode),
    .gclk        (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    partial_re    <= common_product - shared_product;
    common_held   <= common_product;
    operand_xi    <= pilot_xi;
    operand_sum_p <= sum_p;
  end

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      operand_first <= 1'b0;
      product_valid <= 1'b0;
      product_first <= 1'b0;
      second_step   <= 2'b00;
    end else begin
      operand_valid <= pilot;
      second_step   <= {2{pilot}};
      operand_first <= cl_valid & cl_first;
      product_valid <= operand_valid;
      product_first <= operand_first;
    end
  end

  // imaginary part, edge 4
  dubhe_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (operand_valid),
    .test_enable (test_mode),
    .gclk        (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_re <= partial_re;
    product_im <= common_held - shared_product;
  end

  // sums, closed at edge 5
  dubhe_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (product_valid | product_first),
    .test_enable (test_mode),
    .gclk        (sum_clk)
  );

  assign ci_next = (product_first ? 33'sd0 : cpe_ci) + (product_valid ? 33'(product_re) : 33'sd0);
  assign cq_next = (product_first ? 33'sd0 : cpe_cq) + (product_valid ? 33'(product_im) : 33'sd0);

  // The sum signs steer the phase tracker's fold, 66 bits for CI and 33 for CQ. Copies of each sign steer
  // seven bits apiece, so that no register drives more than 16 loads.
  always_ff @(posedge sum_clk) begin
    cpe_ci      <= ci_next;
    cpe_cq      <= cq_next;
    cpe_ci_sign <= {10{ci_next[32]}};
    cpe_cq_sign <= {5{cq_next[32]}};
  end

endmodule
