// Rounds half away from zero by a power of two and saturates to a narrower width.
module cpr_round_saturate #(
  parameter IN_WIDTH  = 18,
  parameter SHIFT     = 1,
  parameter OUT_WIDTH = 16
) (
  input  wire [IN_WIDTH-1:0]  value,
  output wire [OUT_WIDTH-1:0] result,
  output wire                 saturated
);

  localparam SUM_WIDTH     = IN_WIDTH + 1;
  localparam ROUNDED_WIDTH = SUM_WIDTH - SHIFT;
  localparam HALF          = (1 << SHIFT) >> 1;

  // ROUNDING
  wire                     negative = value[IN_WIDTH-1];
  wire                     round_down = negative & (SHIFT != 0);
  wire [SUM_WIDTH-1:0]     extended = {negative, value};
  wire [SUM_WIDTH-1:0]     biased = extended + HALF - round_down;
  wire [ROUNDED_WIDTH-1:0] rounded = biased[SUM_WIDTH-1:SHIFT];

  // SATURATION
  generate
    if (ROUNDED_WIDTH > OUT_WIDTH) begin : clamp
      wire [ROUNDED_WIDTH-OUT_WIDTH:0] upper = rounded[ROUNDED_WIDTH-1:OUT_WIDTH-1];
      wire                             overflow = ~(&upper | ~|upper);
      wire                             sign = rounded[ROUNDED_WIDTH-1];
      wire [OUT_WIDTH-1:0]             limit = {sign, {(OUT_WIDTH-1){~sign}}};
      assign result = overflow ? limit : rounded[OUT_WIDTH-1:0];
      assign saturated = overflow;
    end else begin : extend
      assign result = {{(OUT_WIDTH-ROUNDED_WIDTH){rounded[ROUNDED_WIDTH-1]}}, rounded};
      assign saturated = 1'b0;
    end
  endgenerate

endmodule
