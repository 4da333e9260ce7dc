// Signed multiply reduced to a carry-save pair, to be registered before the final add.
module cpr_multiply_rows #(
  parameter A_WIDTH = 18,
  parameter B_WIDTH = 17,
  parameter WIDTH   = 35
) (
  input  wire [A_WIDTH-1:0] a,
  input  wire [B_WIDTH-1:0] b,
  output wire [WIDTH-1:0]   sum,
  output wire [WIDTH-1:0]   carry
);

  localparam DIGITS = (B_WIDTH + 1) / 2;

  wire [WIDTH*(DIGITS+1)-1:0] rows;

  cpr_booth_rows #(
    .A_WIDTH (A_WIDTH),
    .B_WIDTH (B_WIDTH),
    .WIDTH   (WIDTH)
  ) u_rows (
    .a    (a),
    .b    (b),
    .rows (rows)
  );

  cpr_csa_tree #(
    .WIDTH (WIDTH),
    .ROWS  (DIGITS + 1)
  ) u_tree (
    .rows  (rows),
    .sum   (sum),
    .carry (carry)
  );

endmodule
