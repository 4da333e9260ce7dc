// Wallace reduction of a set of equal-width rows to one sum row and one carry row.
module cpr_csa_tree #(
  parameter WIDTH = 32,
  parameter ROWS  = 8
) (
  input  wire [WIDTH*ROWS-1:0] rows,
  output wire [WIDTH-1:0]      sum,
  output wire [WIDTH-1:0]      carry
);

  function integer next_count;
    input integer count;
    begin
      next_count = (count / 3) * 2 + count % 3;
    end
  endfunction

  function integer count_at;
    input integer count;
    input integer level;
    integer step;
    begin
      count_at = count;
      for (step = 0; step < level; step = step + 1)
        count_at = next_count(count_at);
    end
  endfunction

  function integer level_count;
    input integer count;
    integer rest;
    begin
      level_count = 0;
      rest = count;
      while (rest > 2) begin
        rest = next_count(rest);
        level_count = level_count + 1;
      end
    end
  endfunction

  localparam LEVELS = level_count(ROWS);
  localparam SPAN   = WIDTH * ROWS;

  wire [SPAN*(LEVELS+1)-1:0] stage;

  assign stage[SPAN-1:0] = rows;

  genvar level;
  genvar group;
  generate
    for (level = 0; level < LEVELS; level = level + 1) begin : reduce
      localparam COUNT  = count_at(ROWS, level);
      localparam GROUPS = COUNT / 3;
      localparam LEFT   = COUNT % 3;
      localparam NEXT   = 2 * GROUPS + LEFT;
      localparam BASE   = level * SPAN;
      localparam TARGET = (level + 1) * SPAN;

      // 3:2 compressors
      for (group = 0; group < GROUPS; group = group + 1) begin : compress
        wire [WIDTH-1:0] x = stage[BASE+(3*group)*WIDTH +: WIDTH];
        wire [WIDTH-1:0] y = stage[BASE+(3*group+1)*WIDTH +: WIDTH];
        wire [WIDTH-1:0] z = stage[BASE+(3*group+2)*WIDTH +: WIDTH];
        wire [WIDTH-1:0] majority = (x & y) | (x & z) | (y & z);
        assign stage[TARGET+(2*group)*WIDTH +: WIDTH] = x ^ y ^ z;
        assign stage[TARGET+(2*group+1)*WIDTH +: WIDTH] = {majority[WIDTH-2:0], 1'b0};
      end

      // rows passed down
      for (group = 0; group < LEFT; group = group + 1) begin : pass
        assign stage[TARGET+(2*GROUPS+group)*WIDTH +: WIDTH] = stage[BASE+(3*GROUPS+group)*WIDTH +: WIDTH];
      end

      if (NEXT < ROWS) begin : unused
        assign stage[TARGET+NEXT*WIDTH +: (ROWS-NEXT)*WIDTH] = {((ROWS-NEXT)*WIDTH){1'b0}};
      end
    end
  endgenerate

  assign sum = stage[LEVELS*SPAN +: WIDTH];
  assign carry = stage[LEVELS*SPAN+WIDTH +: WIDTH];

endmodule
