// Complex multiply by a 12-bit twiddle on Booth rows and a carry-save tree, rounded by 2^10 and saturated.
module cpr_complex_multiply #(
  parameter DATA_WIDTH = 12,
  parameter OUT_WIDTH  = 13
) (
  input  wire                    clk,
  input  wire [2*DATA_WIDTH-1:0] data,       // {Q, I}
  input  wire [11:0]             cosine,
  input  wire [11:0]             sine,
  output wire [2*OUT_WIDTH-1:0]  result,     // {Q, I}, valid three cycles after data
  output wire                    saturated
);

  localparam DIGITS    = 6;
  localparam ROW_WIDTH = DATA_WIDTH + 1;
  localparam SUM_WIDTH = DATA_WIDTH + 12;
  localparam ROWS      = 2 * DIGITS + 1;

  // Each row keeps its sign bit inverted instead of a sign extension. The tree then adds
  // one constant for all rows, together with the rounding half.
  localparam [SUM_WIDTH-1:0] OFFSET = 512 - 2730 * (1 << DATA_WIDTH);

  // INPUT REGISTERS
  wire [12:0] cosine_padded = {cosine, 1'b0};
  wire [12:0] sine_padded = {sine, 1'b0};
  wire [5:0]  cosine_one_next;
  wire [5:0]  cosine_two_next;
  wire [5:0]  cosine_negative_next;
  wire [5:0]  sine_one_next;
  wire [5:0]  sine_two_next;
  wire [5:0]  sine_negative_next;
  wire [5:0]  sine_positive_next;

  genvar digit;
  generate
    for (digit = 0; digit < DIGITS; digit = digit + 1) begin : recode
      wire [2:0] cosine_bits = cosine_padded[2*digit +: 3];
      wire [2:0] sine_bits = sine_padded[2*digit +: 3];

      assign cosine_one_next[digit] = cosine_bits[1] ^ cosine_bits[0];
      assign cosine_two_next[digit] = cosine_bits == 3'b011 || cosine_bits == 3'b100;
      assign cosine_negative_next[digit] = cosine_bits[2] & ~(cosine_bits[1] & cosine_bits[0]);
      assign sine_one_next[digit] = sine_bits[1] ^ sine_bits[0];
      assign sine_two_next[digit] = sine_bits == 3'b011 || sine_bits == 3'b100;
      assign sine_negative_next[digit] = sine_bits[2] & ~(sine_bits[1] & sine_bits[0]);
      assign sine_positive_next[digit] = ~sine_bits[2] & (sine_bits[1] | sine_bits[0]);
    end
  endgenerate

  // The negation bits of the top digits share bit 10 of each sum, so they are added ahead of
  // the register and travel in the constant row.
  reg [5:0] cosine_one;
  reg [5:0] cosine_two;
  reg [5:0] cosine_negative;
  reg [5:0] sine_one;
  reg [5:0] sine_two;
  reg [5:0] sine_negative;
  reg [5:0] sine_positive;
  reg [1:0] real_top;
  reg [1:0] imag_top;
  reg [DATA_WIDTH-1:0] data_real;
  reg [DATA_WIDTH-1:0] data_imag;

  always @(posedge clk) begin
    data_real <= data[DATA_WIDTH-1:0];
    data_imag <= data[2*DATA_WIDTH-1:DATA_WIDTH];
    cosine_one <= cosine_one_next;
    cosine_two <= cosine_two_next;
    cosine_negative <= cosine_negative_next;
    sine_one <= sine_one_next;
    sine_two <= sine_two_next;
    sine_negative <= sine_negative_next;
    sine_positive <= sine_positive_next;
    real_top <= {cosine_negative_next[5] & sine_positive_next[5], cosine_negative_next[5] ^ sine_positive_next[5]};
    imag_top <= {cosine_negative_next[5] & sine_negative_next[5], cosine_negative_next[5] ^ sine_negative_next[5]};
  end

  // PARTIAL PRODUCTS
  // Products are a*c and b*(-s) for the real sum, a*s and b*c for the imaginary sum.
  wire [4*DIGITS-1:0]       select_one = {cosine_one, sine_one, sine_one, cosine_one};
  wire [4*DIGITS-1:0]       select_two = {cosine_two, sine_two, sine_two, cosine_two};
  wire [4*DIGITS-1:0]       select_negative = {cosine_negative, sine_negative, sine_positive, cosine_negative};
  wire [SUM_WIDTH*ROWS-1:0] real_rows;
  wire [SUM_WIDTH*ROWS-1:0] imag_rows;

  genvar product;
  generate
    for (product = 0; product < 4; product = product + 1) begin : products
      wire [DATA_WIDTH-1:0] factor = (product % 2 == 1) ? data_imag : data_real;
      wire [ROW_WIDTH-1:0]  single = {factor[DATA_WIDTH-1], factor};
      wire [ROW_WIDTH-1:0]  double = {factor, 1'b0};
      wire [DIGITS-1:0]     one = select_one[DIGITS*product +: DIGITS];
      wire [DIGITS-1:0]     two = select_two[DIGITS*product +: DIGITS];
      wire [DIGITS-1:0]     negative = select_negative[DIGITS*product +: DIGITS];

      for (digit = 0; digit < DIGITS; digit = digit + 1) begin : rows
        wire [ROW_WIDTH-1:0] magnitude = ({ROW_WIDTH{one[digit]}} & single) | ({ROW_WIDTH{two[digit]}} & double);
        wire [ROW_WIDTH-1:0] signed_bits = magnitude ^ {ROW_WIDTH{negative[digit]}};
        wire [ROW_WIDTH-1:0] row_bits = {~signed_bits[ROW_WIDTH-1], signed_bits[ROW_WIDTH-2:0]};
        wire [SUM_WIDTH-1:0] row;

        if (digit == 0) begin : first
          assign row = {{(SUM_WIDTH-ROW_WIDTH){1'b0}}, row_bits};
        end else begin : shifted
          // The previous digit's negation bit sits in the two free bits below this row.
          assign row = {{(SUM_WIDTH-ROW_WIDTH-2*digit){1'b0}}, row_bits, 1'b0, negative[digit-1], {(2*digit-2){1'b0}}};
        end

        if (product < 2) begin : real_part
          assign real_rows[SUM_WIDTH*(DIGITS*product+digit) +: SUM_WIDTH] = row;
        end else begin : imag_part
          assign imag_rows[SUM_WIDTH*(DIGITS*(product-2)+digit) +: SUM_WIDTH] = row;
        end
      end
    end
  endgenerate

  assign real_rows[SUM_WIDTH*2*DIGITS +: SUM_WIDTH] = OFFSET | {real_top, 10'd0};
  assign imag_rows[SUM_WIDTH*2*DIGITS +: SUM_WIDTH] = OFFSET | {imag_top, 10'd0};

  // CARRY-SAVE SUMS
  // The tree is kept inside this module so that the empty and constant row bits fold away
  // even when the flow keeps the hierarchy.
  function integer next_count;
    input integer count;
    begin
      next_count = (count / 3) * 2 + count % 3;
    end
  endfunction

  function integer count_at;
    input integer level;
    integer step;
    begin
      count_at = ROWS;
      for (step = 0; step < level; step = step + 1)
        count_at = next_count(count_at);
    end
  endfunction

  function integer level_count;
    input integer count;
    begin
      level_count = 0;
      while (count > 2) begin
        count = next_count(count);
        level_count = level_count + 1;
      end
    end
  endfunction

  localparam LEVELS = level_count(ROWS);
  localparam SPAN   = SUM_WIDTH * ROWS;

  wire [SUM_WIDTH-1:0] real_sum;
  wire [SUM_WIDTH-1:0] real_carry;
  wire [SUM_WIDTH-1:0] imag_sum;
  wire [SUM_WIDTH-1:0] imag_carry;

  genvar part;
  genvar level;
  genvar group;
  generate
    for (part = 0; part < 2; part = part + 1) begin : trees
      wire [SPAN*(LEVELS+1)-1:0] stage;

      assign stage[SPAN-1:0] = (part == 0) ? real_rows : imag_rows;

      for (level = 0; level < LEVELS; level = level + 1) begin : reduce
        localparam COUNT  = count_at(level);
        localparam GROUPS = COUNT / 3;
        localparam LEFT   = COUNT % 3;
        localparam NEXT   = 2 * GROUPS + LEFT;
        localparam BASE   = level * SPAN;
        localparam TARGET = (level + 1) * SPAN;

        for (group = 0; group < GROUPS; group = group + 1) begin : compress
          wire [SUM_WIDTH-1:0] x = stage[BASE+(3*group)*SUM_WIDTH +: SUM_WIDTH];
          wire [SUM_WIDTH-1:0] y = stage[BASE+(3*group+1)*SUM_WIDTH +: SUM_WIDTH];
          wire [SUM_WIDTH-1:0] z = stage[BASE+(3*group+2)*SUM_WIDTH +: SUM_WIDTH];
          wire [SUM_WIDTH-1:0] majority = (x & y) | (x & z) | (y & z);

          assign stage[TARGET+(2*group)*SUM_WIDTH +: SUM_WIDTH] = x ^ y ^ z;
          assign stage[TARGET+(2*group+1)*SUM_WIDTH +: SUM_WIDTH] = {majority[SUM_WIDTH-2:0], 1'b0};
        end

        for (group = 0; group < LEFT; group = group + 1) begin : pass
          assign stage[TARGET+(2*GROUPS+group)*SUM_WIDTH +: SUM_WIDTH] = stage[BASE+(3*GROUPS+group)*SUM_WIDTH +: SUM_WIDTH];
        end

        assign stage[TARGET+NEXT*SUM_WIDTH +: (ROWS-NEXT)*SUM_WIDTH] = {((ROWS-NEXT)*SUM_WIDTH){1'b0}};
      end

      if (part == 0) begin : real_out
        assign real_sum = stage[LEVELS*SPAN +: SUM_WIDTH];
        assign real_carry = stage[LEVELS*SPAN+SUM_WIDTH +: SUM_WIDTH];
      end else begin : imag_out
        assign imag_sum = stage[LEVELS*SPAN +: SUM_WIDTH];
        assign imag_carry = stage[LEVELS*SPAN+SUM_WIDTH +: SUM_WIDTH];
      end
    end
  endgenerate

  reg [SUM_WIDTH-1:0] saved_real_sum;
  reg [SUM_WIDTH-1:0] saved_real_carry;
  reg [SUM_WIDTH-1:0] saved_imag_sum;
  reg [SUM_WIDTH-1:0] saved_imag_carry;

  always @(posedge clk) begin
    saved_real_sum <= real_sum;
    saved_real_carry <= real_carry;
    saved_imag_sum <= imag_sum;
    saved_imag_carry <= imag_carry;
  end

  // FINAL ADD
  reg [SUM_WIDTH-1:0] total_real;
  reg [SUM_WIDTH-1:0] total_imag;

  always @(posedge clk) begin
    total_real <= saved_real_sum + saved_real_carry;
    total_imag <= saved_imag_sum + saved_imag_carry;
  end

  // ROUNDING
  wire saturated_real;
  wire saturated_imag;

  cpr_round_tie #(
    .WIDTH     (SUM_WIDTH),
    .SHIFT     (10),
    .OUT_WIDTH (OUT_WIDTH)
  ) u_round_real (
    .value      (total_real),
    .result     (result[OUT_WIDTH-1:0]),
    .saturating (saturated_real)
  );

  cpr_round_tie #(
    .WIDTH     (SUM_WIDTH),
    .SHIFT     (10),
    .OUT_WIDTH (OUT_WIDTH)
  ) u_round_imag (
    .value      (total_imag),
    .result     (result[2*OUT_WIDTH-1:OUT_WIDTH]),
    .saturating (saturated_imag)
  );

  assign saturated = saturated_real | saturated_imag;

endmodule
