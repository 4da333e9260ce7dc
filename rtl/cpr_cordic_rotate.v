// Serial rotation CORDIC that turns a 12-bit phase into a 12-bit cosine and sine.
module cpr_cordic_rotate (
  input  wire        clk,
  input  wire        load,
  input  wire [11:0] angle,          // 4096 counts a turn
  input  wire        iterate,
  input  wire [3:0]  iteration,
  output wire [1:0]  quadrant,
  output wire [18:0] cosine,         // before the quadrant, scaled by 16384
  output wire [18:0] sine
);

  reg signed [18:0] x;
  reg signed [18:0] y;
  reg signed [17:0] z;
  reg        [1:0]  quadrant_held;

  // ARCTANGENT TABLE
  reg [17:0] arctangent;
  always @(*) begin
    case (iteration)
      4'd0:    arctangent = 18'd8192;
      4'd1:    arctangent = 18'd4836;
      4'd2:    arctangent = 18'd2555;
      4'd3:    arctangent = 18'd1297;
      4'd4:    arctangent = 18'd651;
      4'd5:    arctangent = 18'd326;
      4'd6:    arctangent = 18'd163;
      4'd7:    arctangent = 18'd81;
      4'd8:    arctangent = 18'd41;
      4'd9:    arctangent = 18'd20;
      4'd10:   arctangent = 18'd10;
      4'd11:   arctangent = 18'd5;
      4'd12:   arctangent = 18'd3;
      default: arctangent = 18'd1;
    endcase
  end

  wire signed [18:0] x_shifted = x >>> iteration;
  wire signed [18:0] y_shifted = y >>> iteration;

  // ITERATION
  always @(posedge clk) begin
    if (load) begin
      x <= 19'sd9949;
      y <= 19'sd0;
      z <= {4'd0, angle[9:0], 4'd0};
      quadrant_held <= angle[11:10];
    end else if (iterate) begin
      if (!z[17]) begin
        x <= x - y_shifted;
        y <= y + x_shifted;
        z <= z - $signed(arctangent);
      end else begin
        x <= x + y_shifted;
        y <= y - x_shifted;
        z <= z + $signed(arctangent);
      end
    end
  end

  assign quadrant = quadrant_held;
  assign cosine = x;
  assign sine = y;

endmodule
