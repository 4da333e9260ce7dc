// Finishes rnd(v, SHIFT) on a value that already carries the half, then saturates.
module cpr_round_tie #(
  parameter WIDTH     = 30,
  parameter SHIFT     = 10,
  parameter OUT_WIDTH = 16
) (
  input  wire [WIDTH-1:0]     value,      // v + 2^(SHIFT-1)
  output wire [OUT_WIDTH-1:0] result,
  output wire                 saturating
);

  localparam HIGH = WIDTH - SHIFT;

  // A negative exact half sits on a multiple of 2^SHIFT at or below zero and must round one further down.
  wire [HIGH-1:0] high = value[WIDTH-1:SHIFT];
  wire            tie = value[SHIFT-1:0] == {SHIFT{1'b0}} && (value[WIDTH-1] || high == {HIGH{1'b0}});
  wire [HIGH-1:0] rounded = high - {{(HIGH-1){1'b0}}, tie};

  wire above = !rounded[HIGH-1] && rounded[HIGH-2:OUT_WIDTH-1] != {(HIGH-OUT_WIDTH){1'b0}};
  wire below = rounded[HIGH-1] && rounded[HIGH-2:OUT_WIDTH-1] != {(HIGH-OUT_WIDTH){1'b1}};

  assign result = above ? {1'b0, {(OUT_WIDTH-1){1'b1}}} : below ? {1'b1, {(OUT_WIDTH-1){1'b0}}} : rounded[OUT_WIDTH-1:0];
  assign saturating = above || below;

endmodule
