// One lane of the bin rotation: complex multiply by the block's correction, rounded by 1/1024 and saturated to 16 bits.
module cpr_bin_multiply (
  input  wire        clk,            // gated lane clock
  input  wire [31:0] bin,            // {Q, I}
  input  wire [11:0] cosine,
  input  wire [11:0] sine,
  input  wire [12:0] sine_negated,
  output wire [31:0] rotated,        // {Q, I}
  output wire        saturating      // sat acts on the beat now in the last stage
);

  localparam WIDTH = 30;

  // INPUT
  reg [15:0] bin_i;
  reg [15:0] bin_q;

  always @(posedge clk) begin
    bin_i <= bin[15:0];
    bin_q <= bin[31:16];
  end

  // PARTIAL PRODUCTS
  // The rounding half (bit 9) rides in the tree so the final add gives v + 512 directly.
  wire [WIDTH*7-1:0] rows_i_cosine;
  wire [WIDTH*8-1:0] rows_q_sine;
  wire [WIDTH*7-1:0] rows_i_sine;
  wire [WIDTH*7-1:0] rows_q_cosine;
  wire [WIDTH-1:0]   half = 30'd512;

  cpr_booth_rows #(.A_WIDTH(16), .B_WIDTH(12), .WIDTH(WIDTH)) u_rows_i_cosine (
    .a    (bin_i),
    .b    (cosine),
    .rows (rows_i_cosine)
  );

  cpr_booth_rows #(.A_WIDTH(16), .B_WIDTH(13), .WIDTH(WIDTH)) u_rows_q_sine (
    .a    (bin_q),
    .b    (sine_negated),
    .rows (rows_q_sine)
  );

  cpr_booth_rows #(.A_WIDTH(16), .B_WIDTH(12), .WIDTH(WIDTH)) u_rows_i_sine (
    .a    (bin_i),
    .b    (sine),
    .rows (rows_i_sine)
  );

  cpr_booth_rows #(.A_WIDTH(16), .B_WIDTH(12), .WIDTH(WIDTH)) u_rows_q_cosine (
    .a    (bin_q),
    .b    (cosine),
    .rows (rows_q_cosine)
  );

  wire [WIDTH-1:0] real_sum;
  wire [WIDTH-1:0] real_carry;
  wire [WIDTH-1:0] imaginary_sum;
  wire [WIDTH-1:0] imaginary_carry;

  cpr_csa_tree #(.WIDTH(WIDTH), .ROWS(16)) u_tree_real (
    .rows  ({half, rows_q_sine, rows_i_cosine}),
    .sum   (real_sum),
    .carry (real_carry)
  );

  cpr_csa_tree #(.WIDTH(WIDTH), .ROWS(15)) u_tree_imaginary (
    .rows  ({half, rows_q_cosine, rows_i_sine}),
    .sum   (imaginary_sum),
    .carry (imaginary_carry)
  );

  reg [WIDTH-1:0] tree_real_sum;
  reg [WIDTH-1:0] tree_real_carry;
  reg [WIDTH-1:0] tree_imaginary_sum;
  reg [WIDTH-1:0] tree_imaginary_carry;

  always @(posedge clk) begin
    tree_real_sum <= real_sum;
    tree_real_carry <= real_carry;
    tree_imaginary_sum <= imaginary_sum;
    tree_imaginary_carry <= imaginary_carry;
  end

  // FINAL ADD
  reg [WIDTH-1:0] total_real;
  reg [WIDTH-1:0] total_imaginary;

  always @(posedge clk) begin
    total_real <= tree_real_sum + tree_real_carry;
    total_imaginary <= tree_imaginary_sum + tree_imaginary_carry;
  end

  // ROUNDING AND SATURATION
  wire [15:0] real_limited;
  wire [15:0] imaginary_limited;
  wire        real_saturating;
  wire        imaginary_saturating;

  cpr_round_tie #(.WIDTH(WIDTH), .SHIFT(10), .OUT_WIDTH(16)) u_round_real (
    .value      (total_real),
    .result     (real_limited),
    .saturating (real_saturating)
  );

  cpr_round_tie #(.WIDTH(WIDTH), .SHIFT(10), .OUT_WIDTH(16)) u_round_imaginary (
    .value      (total_imaginary),
    .result     (imaginary_limited),
    .saturating (imaginary_saturating)
  );

  reg [31:0] rotated_out;

  always @(posedge clk) begin
    rotated_out <= {imaginary_limited, real_limited};
  end

  assign rotated = rotated_out;
  assign saturating = real_saturating || imaginary_saturating;

endmodule
