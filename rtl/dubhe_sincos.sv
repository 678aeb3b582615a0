module dubhe_sincos (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               near_step,
  input  logic               far_step,
  input  logic [15:0]        phase,
  output logic signed [15:0] cos_out,
  output logic signed [15:0] sin_out
);

  logic        near_clk;
  logic        far_clk;
  logic [9:0]  angle;
  logic [7:0]  far_index;
  logic [7:0]  table_index;
  logic [14:0] table_value;
  logic [14:0] far_entry;
  logic [14:0] near_entry;
  logic [7:0]  near_index;
  logic [14:0] sin_magnitude;
  logic [14:0] cos_magnitude;

  // Quadrant flags are kept in copies to stay within 16 loads. A swap select costs two loads a bit, so
  // each swap copy steers five bits and each sign copy one byte.
  logic [2:0]  sin_swap;
  logic [2:0]  cos_swap;
  logic [1:0]  sin_negative;
  logic [1:0]  cos_negative;

  // One table serves both entries: TAB(n) from the phase sum on the near step, then TAB(256 - n) on
  // the far step. The index reaches the table's decoder through logic only, so that no register
  // drives the decoder's loads.
  assign angle = 10'((phase + 16'd32) >> 6);
  assign far_index = 8'd0 - near_index;
  assign table_index = near_step ? angle[7:0] : far_index;

  dubhe_sincos_table u_table (
    .index  (table_index),
    .sine   (table_value),
    .cosine ()
  );

  // TAB(256) lies outside the table
  assign far_entry = (near_index == 8'd0) ? 15'd16384 : table_value;

  dubhe_clock_gate u_near_gate (
    .clk         (clk),
    .enable      (near_step),
    .test_enable (test_mode),
    .gclk        (near_clk)
  );

  dubhe_clock_gate u_far_gate (
    .clk         (clk),
    .enable      (far_step),
    .test_enable (test_mode),
    .gclk        (far_clk)
  );

  always_ff @(posedge near_clk or negedge rst_n) begin
    if (!rst_n) begin
      near_entry   <= 15'd0;
      near_index   <= 8'd0;
      sin_swap     <= 3'b000;
      cos_swap     <= 3'b000;
      sin_negative <= 2'b00;
      cos_negative <= 2'b00;
    end else begin
      near_entry   <= table_value;
      near_index   <= angle[7:0];
      sin_swap     <= {3{angle[8]}};
      cos_swap     <= {3{angle[8]}};
      sin_negative <= {2{angle[9]}};
      cos_negative <= {2{angle[9] ^ angle[8]}};
    end
  end

  // quadrant fold and sign
  assign sin_magnitude[4:0]   = sin_swap[0] ? far_entry[4:0] : near_entry[4:0];
  assign sin_magnitude[9:5]   = sin_swap[1] ? far_entry[9:5] : near_entry[9:5];
  assign sin_magnitude[14:10] = sin_swap[2] ? far_entry[14:10] : near_entry[14:10];
  assign cos_magnitude[4:0]   = cos_swap[0] ? near_entry[4:0] : far_entry[4:0];
  assign cos_magnitude[9:5]   = cos_swap[1] ? near_entry[9:5] : far_entry[9:5];
  assign cos_magnitude[14:10] = cos_swap[2] ? near_entry[14:10] : far_entry[14:10];

  always_ff @(posedge far_clk or negedge rst_n) begin
    if (!rst_n) begin
      cos_out <= 16'sd16384;
      sin_out <= 16'sd0;
    end else begin
      sin_out <= $signed(({{8{sin_negative[1]}}, {8{sin_negative[0]}}} ^ {1'b0, sin_magnitude}) + {15'd0, sin_negative[0]});
      cos_out <= $signed(({{8{cos_negative[1]}}, {8{cos_negative[0]}}} ^ {1'b0, cos_magnitude}) + {15'd0, cos_negative[0]});
    end
  end

endmodule
