// Serial vectoring CORDIC that turns one 16-bit bin into its angle, one iteration a cycle.
module cpr_cordic_vector (
  input  wire        clk,
  input  wire        load,
  input  wire [31:0] bin,            // {Q, I}
  input  wire        iterate,
  input  wire [3:0]  iteration,
  output wire [17:0] angle           // 65,536 counts a turn
);

  reg signed [18:0] x;
  reg signed [18:0] y;
  reg signed [17:0] z;

  wire signed [18:0] in_i = {{3{bin[15]}}, bin[15:0]};
  wire signed [18:0] in_q = {{3{bin[31]}}, bin[31:16]};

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
      if (in_i[18]) begin
        x <= -in_i;
        y <= -in_q;
        z <= 18'sd32768;
      end else begin
        x <= in_i;
        y <= in_q;
        z <= 18'sd0;
      end
    end else if (iterate) begin
      if (!y[18]) begin
        x <= x + y_shifted;
        y <= y - x_shifted;
        z <= z + $signed(arctangent);
      end else begin
        x <= x - y_shifted;
        y <= y + x_shifted;
        z <= z - $signed(arctangent);
      end
    end
  end

  assign angle = z;

endmodule
