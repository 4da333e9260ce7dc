// Radix-4 Booth partial products of a signed multiply, with the negation bits in one extra row.
module cpr_booth_rows #(
  parameter A_WIDTH = 16,
  parameter B_WIDTH = 12,
  parameter WIDTH   = 28,
  parameter DIGITS  = (B_WIDTH + 1) / 2
) (
  input  wire [A_WIDTH-1:0]          a,
  input  wire [B_WIDTH-1:0]          b,
  output wire [WIDTH*(DIGITS+1)-1:0] rows
);

  wire [2*DIGITS+B_WIDTH:0] b_extended = {{(2*DIGITS){b[B_WIDTH-1]}}, b, 1'b0};
  wire [WIDTH-1:0]   a_single   = {{(WIDTH-A_WIDTH){a[A_WIDTH-1]}}, a};
  wire [WIDTH-1:0]   a_double   = {a_single[WIDTH-2:0], 1'b0};
  wire [DIGITS-1:0]  negative;

  genvar digit;
  generate
    for (digit = 0; digit < DIGITS; digit = digit + 1) begin : select
      wire high = b_extended[2*digit+2];
      wire mid  = b_extended[2*digit+1];
      wire low  = b_extended[2*digit];
      wire one  = mid ^ low;
      wire two  = (high & ~mid & ~low) | (~high & mid & low);
      wire [WIDTH-1:0] magnitude = ({WIDTH{one}} & a_single) | ({WIDTH{two}} & a_double);
      wire [WIDTH-1:0] signed_row = magnitude ^ {WIDTH{high}};

      assign negative[digit] = high;

      if (digit == 0) begin : first
        assign rows[0 +: WIDTH] = signed_row;
      end else begin : shifted
        assign rows[digit*WIDTH +: WIDTH] = {signed_row[WIDTH-1-2*digit:0], {(2*digit){1'b0}}};
      end
    end
  endgenerate

  // Negation bits
  genvar position;
  generate
    for (position = 0; position < WIDTH; position = position + 1) begin : correction
      if (position % 2 == 0 && position / 2 < DIGITS) begin : set
        assign rows[DIGITS*WIDTH+position] = negative[position/2];
      end else begin : clear
        assign rows[DIGITS*WIDTH+position] = 1'b0;
      end
    end
  endgenerate

endmodule
