module dubhe_cordic (
  input  logic               clk,
  input  logic               start,
  input  logic signed [15:0] x_in,
  input  logic signed [15:0] y_in,
  output logic signed [15:0] angle
);

  logic        [3:0]  iteration;
  logic signed [17:0] x;
  logic signed [17:0] y;
  logic signed [17:0] z;
  logic               z_sign;
  logic        [17:0] arctangent;
  logic        [17:0] x_shifted;
  logic        [17:0] y_shifted;
  logic        [17:0] x_operand;
  logic        [17:0] y_operand;
  logic        [17:0] z_operand;
  logic signed [17:0] x_next;
  logic signed [17:0] y_next;
  logic signed [17:0] z_next;

  // Six copies of the sign of y, each steering half of one adder, keep every copy within 16 loads.
  logic        [5:0]  y_negative;

  always_comb begin
    case (iteration)
      4'd0:    arctangent = 18'd32768;
      4'd1:    arctangent = 18'd19344;
      4'd2:    arctangent = 18'd10221;
      4'd3:    arctangent = 18'd5188;
      4'd4:    arctangent = 18'd2604;
      4'd5:    arctangent = 18'd1303;
      4'd6:    arctangent = 18'd652;
      4'd7:    arctangent = 18'd326;
      4'd8:    arctangent = 18'd163;
      4'd9:    arctangent = 18'd81;
      4'd10:   arctangent = 18'd41;
      4'd11:   arctangent = 18'd20;
      4'd12:   arctangent = 18'd10;
      4'd13:   arctangent = 18'd5;
      4'd14:   arctangent = 18'd3;
      default: arctangent = 18'd1;
    endcase
  end

  assign x_shifted = x >>> iteration;
  assign y_shifted = y >>> iteration;

  // add or subtract by conditional inversion
  assign x_operand = {y_shifted[17:9] ^ {9{y_negative[1]}}, y_shifted[8:0] ^ {9{y_negative[0]}}};
  assign y_operand = {x_shifted[17:9] ^ {9{~y_negative[3]}}, x_shifted[8:0] ^ {9{~y_negative[2]}}};
  assign z_operand = {arctangent[17:9] ^ {9{y_negative[5]}}, arctangent[8:0] ^ {9{y_negative[4]}}};

  assign x_next = x + $signed(x_operand) + $signed({17'd0, y_negative[0]});
  assign y_next = y + $signed(y_operand) + $signed({17'd0, ~y_negative[2]});
  assign z_next = z + $signed(z_operand) + $signed({17'd0, y_negative[4]});

  // z starts at 2 so that the rounded angle is a plain slice
  always_ff @(posedge clk) begin
    if (start) begin
      iteration  <= 4'd0;
      x          <= 18'(x_in);
      y          <= 18'(y_in);
      z          <= 18'sd2;
      z_sign     <= 1'b0;
      y_negative <= {6{y_in[15]}};
    end else begin
      iteration  <= iteration + 4'd1;
      x          <= x_next;
      y          <= y_next;
      z          <= z_next;
      z_sign     <= z_next[17];
      y_negative <= {6{y_next[17]}};
    end
  end

  // the angle takes its sign from a copy of z[17], which the loop sign-extends widely
  assign angle = {z_sign, z[16:2]};

endmodule
