module dubhe_input_stage (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              active,
  input  logic              table_ready,
  input  logic              test_mode,

  input  logic              fft_valid,
  input  logic              fft_sym_start,
  input  logic [12:0]       fft_index,
  input  logic [11:0]       fft_i,
  input  logic [11:0]       fft_q,

  input  logic [12:0]       cfg_last_index,
  input  logic [5:0]        eos_timer,

  output logic signed [11:0] port_i,
  output logic signed [11:0] port_q,
  output logic              start_taken,
  output logic              symbol_end,
  output logic              end_admitted,
  output logic              symbol_dropped,
  output logic              input_error,
  output logic              gap_error,

  output logic              stage1_valid,
  output logic              stage1_first,
  output logic [12:0]       stage1_index,
  output logic signed [11:0] stage1_i,
  output logic signed [11:0] stage1_q,

  output logic              cl_valid,
  output logic              cl_first,
  output logic              cl_last,
  output logic [12:0]       cl_index,
  output logic [11:0]       cl_xi,
  output logic [11:0]       cl_xq,
  output logic              cl_accept,
  output logic              sym_start
);

  logic        port_valid;
  logic        port_start;
  logic [12:0] port_index;
  logic        live;
  logic        carrier;
  logic        gap_ok;
  logic        first_ok;
  logic        in_order;
  logic        accept;
  logic        last;
  logic        in_symbol;
  logic        after_end;
  logic [12:0] expected;
  logic [12:0] since_admitted;
  logic [12:0] admitted_len;
  logic        stage1_last;
  logic        stage1_accept;
  logic        stage1_clk;
  logic        carrier_clk;

  // port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_start <= 1'b0;
    end else begin
      port_valid <= fft_valid;
      port_start <= fft_sym_start;
    end
  end

  always_ff @(posedge clk) begin
    port_index <= fft_index;
    port_i     <= fft_i;
    port_q     <= fft_q;
  end

  // carrier checks
  assign live     = active & table_ready & port_valid;
  assign gap_ok   = eos_timer >= 6'd56;
  assign carrier  = live & ~port_start;

  assign start_taken = live & port_start & gap_ok;
  assign gap_error   = live & port_start & ~gap_ok;

  assign first_ok = start_taken & (port_index == 13'd0);
  assign in_order = carrier & in_symbol & (port_index == expected);
  assign accept   = first_ok | in_order;
  assign last     = in_order & (port_index == cfg_last_index);

  assign symbol_dropped = (start_taken & (in_symbol | (port_index != 13'd0)))
                        | (carrier & in_symbol & (port_index != expected));
  assign input_error    = symbol_dropped | (carrier & after_end);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_symbol <= 1'b0;
      after_end <= 1'b0;
      expected  <= 13'd0;
    end else if (start_taken) begin
      in_symbol <= first_ok;
      after_end <= 1'b0;
      expected  <= 13'd1;
    end else if (gap_error) begin
      after_end <= 1'b0;
    end else if (last) begin
      in_symbol <= 1'b0;
      after_end <= 1'b1;
    end else if (in_order) begin
      expected  <= expected + 13'd1;
    end else if (carrier & in_symbol) begin
      in_symbol <= 1'b0;
    end
  end

  // admission against the last admitted symbol
  assign symbol_end   = last;
  assign end_admitted = since_admitted >= admitted_len;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_admitted <= 13'd0;
      admitted_len   <= 13'd0;
    end else if (last & end_admitted) begin
      since_admitted <= 13'd1;
      admitted_len   <= cfg_last_index + 13'd1;
    end else if (since_admitted != 13'h1fff) begin
      since_admitted <= since_admitted + 13'd1;
    end
  end

  // classification stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid  <= 1'b0;
      stage1_first  <= 1'b0;
      stage1_last   <= 1'b0;
      stage1_accept <= 1'b0;
    end else begin
      stage1_valid  <= accept;
      stage1_first  <= first_ok;
      stage1_last   <= last;
      stage1_accept <= accept | (in_symbol & ~live);
    end
  end

  // stage 1 data holds while no carrier is at the port
  dubhe_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (port_valid),
    .test_enable (test_mode),
    .gclk        (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_index <= port_index;
    stage1_i     <= port_i;
    stage1_q     <= port_q;
  end

  // classified carrier bus
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cl_valid  <= 1'b0;
      cl_first  <= 1'b0;
      cl_last   <= 1'b0;
      cl_accept <= 1'b0;
    end else begin
      cl_valid  <= stage1_valid;
      cl_first  <= stage1_first;
      cl_last   <= stage1_last;
      cl_accept <= stage1_accept;
    end
  end

  dubhe_clock_gate u_carrier_gate (
    .clk         (clk),
    .enable      (stage1_valid),
    .test_enable (test_mode),
    .gclk        (carrier_clk)
  );

  always_ff @(posedge carrier_clk) begin
    cl_index <= stage1_index;
    cl_xi    <= stage1_i;
    cl_xq    <= stage1_q;
  end

  assign sym_start = cl_first;

endmodule
