module dubhe_sincos (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [15:0]        phase,
  output logic signed [15:0] cos_out,
  output logic signed [15:0] sin_out
);

  logic [9:0]  angle;
  logic [14:0] sine;
  logic [14:0] cosine;
  logic [14:0] sine_entry;
  logic [14:0] cosine_entry;
  logic [14:0] sin_magnitude;
  logic [14:0] cos_magnitude;

  // Quadrant flags are kept in copies to stay within 16 loads. A swap select costs two loads a bit, so
  // each swap copy steers five bits and each sign copy one byte.
  logic [2:0]  sin_swap;
  logic [2:0]  cos_swap;
  logic [1:0]  sin_negative;
  logic [1:0]  cos_negative;

  // table lookup straight from the phase sum, so no register drives the table's decoder
  assign angle = 10'((phase + 16'd32) >> 6);

  dubhe_sincos_table u_table (
    .index  (angle[7:0]),
    .sine   (sine),
    .cosine (cosine)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sine_entry   <= 15'd0;
      cosine_entry <= 15'd16384;
      sin_swap     <= 3'b000;
      cos_swap     <= 3'b000;
      sin_negative <= 2'b00;
      cos_negative <= 2'b00;
    end else begin
      sine_entry   <= sine;
      cosine_entry <= cosine;
      sin_swap     <= {3{angle[8]}};
      cos_swap     <= {3{angle[8]}};
      sin_negative <= {2{angle[9]}};
      cos_negative <= {2{angle[9] ^ angle[8]}};
    end
  end

  // quadrant fold and sign
  assign sin_magnitude[4:0]   = sin_swap[0] ? cosine_entry[4:0] : sine_entry[4:0];
  assign sin_magnitude[9:5]   = sin_swap[1] ? cosine_entry[9:5] : sine_entry[9:5];
  assign sin_magnitude[14:10] = sin_swap[2] ? cosine_entry[14:10] : sine_entry[14:10];
  assign cos_magnitude[4:0]   = cos_swap[0] ? sine_entry[4:0] : cosine_entry[4:0];
  assign cos_magnitude[9:5]   = cos_swap[1] ? sine_entry[9:5] : cosine_entry[9:5];
  assign cos_magnitude[14:10] = cos_swap[2] ? sine_entry[14:10] : cosine_entry[14:10];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cos_out <= 16'sd16384;
      sin_out <= 16'sd0;
    end else begin
      sin_out <= $signed(({{8{sin_negative[1]}}, {8{sin_negative[0]}}} ^ {1'b0, sin_magnitude}) + {15'd0, sin_negative[0]});
      cos_out <= $signed(({{8{cos_negative[1]}}, {8{cos_negative[0]}}} ^ {1'b0, cos_magnitude}) + {15'd0, cos_negative[0]});
    end
  end

endmodule
