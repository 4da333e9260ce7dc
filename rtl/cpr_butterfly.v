// Exact radix-4 butterfly on complex values packed as {Q, I}.
module cpr_butterfly #(
  parameter WIDTH   = 10,
  parameter INVERSE = 0
) (
  input  wire [2*WIDTH-1:0]     x0,
  input  wire [2*WIDTH-1:0]     x1,
  input  wire [2*WIDTH-1:0]     x2,
  input  wire [2*WIDTH-1:0]     x3,
  output wire [2*WIDTH+3:0]     y0,
  output wire [2*WIDTH+3:0]     y1,
  output wire [2*WIDTH+3:0]     y2,
  output wire [2*WIDTH+3:0]     y3
);

  localparam SUM_WIDTH = WIDTH + 1;
  localparam OUT_WIDTH = WIDTH + 2;

  // UNPACK
  wire signed [WIDTH-1:0] x0_real = x0[WIDTH-1:0];
  wire signed [WIDTH-1:0] x0_imag = x0[2*WIDTH-1:WIDTH];
  wire signed [WIDTH-1:0] x1_real = x1[WIDTH-1:0];
  wire signed [WIDTH-1:0] x1_imag = x1[2*WIDTH-1:WIDTH];
  wire signed [WIDTH-1:0] x2_real = x2[WIDTH-1:0];
  wire signed [WIDTH-1:0] x2_imag = x2[2*WIDTH-1:WIDTH];
  wire signed [WIDTH-1:0] x3_real = x3[WIDTH-1:0];
  wire signed [WIDTH-1:0] x3_imag = x3[2*WIDTH-1:WIDTH];

  // FIRST LEVEL
  wire signed [SUM_WIDTH-1:0] even_sum_real = x0_real + x2_real;
  wire signed [SUM_WIDTH-1:0] even_sum_imag = x0_imag + x2_imag;
  wire signed [SUM_WIDTH-1:0] even_diff_real = x0_real - x2_real;
  wire signed [SUM_WIDTH-1:0] even_diff_imag = x0_imag - x2_imag;
  wire signed [SUM_WIDTH-1:0] odd_sum_real = x1_real + x3_real;
  wire signed [SUM_WIDTH-1:0] odd_sum_imag = x1_imag + x3_imag;
  wire signed [SUM_WIDTH-1:0] odd_diff_real = x1_real - x3_real;
  wire signed [SUM_WIDTH-1:0] odd_diff_imag = x1_imag - x3_imag;

  // SECOND LEVEL
  wire signed [OUT_WIDTH-1:0] y0_real = even_sum_real + odd_sum_real;
  wire signed [OUT_WIDTH-1:0] y0_imag = even_sum_imag + odd_sum_imag;
  wire signed [OUT_WIDTH-1:0] y2_real = even_sum_real - odd_sum_real;
  wire signed [OUT_WIDTH-1:0] y2_imag = even_sum_imag - odd_sum_imag;

  // The forward transform turns the odd difference by -j in y1, the inverse by +j.
  wire signed [OUT_WIDTH-1:0] minus_real = even_diff_real + odd_diff_imag;
  wire signed [OUT_WIDTH-1:0] minus_imag = even_diff_imag - odd_diff_real;
  wire signed [OUT_WIDTH-1:0] plus_real = even_diff_real - odd_diff_imag;
  wire signed [OUT_WIDTH-1:0] plus_imag = even_diff_imag + odd_diff_real;

  assign y0 = {y0_imag, y0_real};
  assign y2 = {y2_imag, y2_real};
  assign y1 = INVERSE ? {plus_imag, plus_real} : {minus_imag, minus_real};
  assign y3 = INVERSE ? {minus_imag, minus_real} : {plus_imag, plus_real};

endmodule
