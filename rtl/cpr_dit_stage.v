// Streaming radix-4 decimation-in-time stage with the conjugate twiddle multiply before the butterfly.
module cpr_dit_stage #(
  parameter QUARTER    = 4,   // M, a quarter of the group size, 4 or 16
  parameter OUT_SHIFT  = 1,
  parameter OUT_WIDTH  = 16,
  parameter REGISTERED = 1    // 1 puts a register between the butterfly and its users
) (
  input  wire                   clk,
  input  wire                   reset,
  input  wire                   scan_en,
  input  wire                   in_valid,
  input  wire                   in_start,
  input  wire [63:0]            in_data,
  output reg                    out_valid,
  output reg                    out_start,
  output wire [4*OUT_WIDTH-1:0] out_data,
  output reg                    saturated
);

  localparam WIDTH       = 18;
  localparam HALF        = QUARTER / 2;
  localparam GROUP_BEATS = 2 * QUARTER;
  localparam READ_TAP    = 3 * HALF - 1 + REGISTERED;
  localparam LINE_LENGTH = READ_TAP + 1;
  localparam WRITE_1     = QUARTER + REGISTERED;
  localparam WRITE_2     = HALF + REGISTERED;
  localparam WRITE_3     = REGISTERED;
  localparam FIRST_LOAD  = 3 * HALF + REGISTERED;
  localparam HALF_BITS   = (QUARTER == 16) ? 3 : 1;

  // MULTIPLY CONTROL
  // The exponent register is loaded one beat ahead, with exponent 0 for beat 0 while idle.
  reg  [4:0] in_count;
  wire [4:0] in_beat = in_start ? 5'd0 : in_count;
  wire [4:0] next_beat = in_valid ? in_beat + 5'd1 : 5'd0;
  wire [1:0] twiddle_quarter = next_beat[HALF_BITS+1:HALF_BITS];
  wire [4:0] twiddle_index = {next_beat[3:0], 1'b0} & (QUARTER - 1);
  reg        product_valid;
  reg        product_start;
  reg        part_valid;
  reg        part_start;
  reg        round_valid;
  reg        round_start;

  always @(posedge clk) begin
    if (reset) begin
      in_count <= 5'd0;
      product_valid <= 1'b0;
      product_start <= 1'b0;
      part_valid <= 1'b0;
      part_start <= 1'b0;
      round_valid <= 1'b0;
      round_start <= 1'b0;
    end else begin
      if (in_valid) begin
        in_count <= in_beat + 5'd1;
      end
      product_valid <= in_valid;
      product_start <= in_valid & in_start;
      part_valid <= product_valid;
      part_start <= product_start;
      round_valid <= part_valid;
      round_start <= part_start;
    end
  end

  // BUTTERFLY CONTROL
  reg        line_valid;
  reg        line_start;
  reg  [4:0] line_count;
  wire [4:0] line_beat = line_start ? 5'd0 : line_count;
  wire [4:0] group_beat = line_beat & (GROUP_BEATS - 1);
  wire       butterfly = line_valid & (group_beat >= 3 * HALF);
  reg        butterfly_done;
  wire       line_write = REGISTERED ? butterfly_done : butterfly;

  always @(posedge clk) begin
    if (reset) begin
      line_valid <= 1'b0;
      line_start <= 1'b0;
      line_count <= 5'd0;
      butterfly_done <= 1'b0;
    end else begin
      line_valid <= round_valid;
      line_start <= round_start;
      if (line_valid) begin
        line_count <= line_beat + 5'd1;
      end
      butterfly_done <= butterfly;
    end
  end

  // OUTPUT BEATS
  reg        load_running;
  reg  [4:0] load_count;
  wire       load_trigger = line_valid & (line_beat == FIRST_LOAD);
  wire       load_valid = load_trigger | load_running;
  wire [4:0] load_beat = load_trigger ? 5'd0 : load_count;
  wire       take_y0 = load_beat[HALF_BITS+1:HALF_BITS] == 2'd0;

  always @(posedge clk) begin
    if (reset) begin
      load_running <= 1'b0;
      load_count <= 5'd0;
    end else begin
      load_running <= load_valid & (load_beat != 5'd31);
      load_count <= load_beat + 5'd1;
    end
  end

  // LANES
  wire       gate_enable = in_valid | product_valid | part_valid | round_valid | line_valid | butterfly_done | load_valid | reset;
  wire [1:0] lane_multiply_saturated;
  wire [1:0] lane_round_saturated;

  genvar lane;
  generate
    for (lane = 0; lane < 2; lane = lane + 1) begin : lanes
      wire lane_clk;

      cpr_clock_gate u_gate (
        .clk         (clk),
        .enable      (gate_enable),
        .test_enable (scan_en),
        .gated_clk   (lane_clk)
      );

      // Twiddle multiply
      wire [11:0] table_cosine;
      wire [11:0] table_sine;
      wire [5:0]  exponent_next = 6'd0 - (twiddle_index + lane) * twiddle_quarter * (16 / QUARTER);
      reg  [5:0]  exponent;

      always @(posedge lane_clk) begin
        exponent <= exponent_next;
      end

      cpr_twiddle u_twiddle (
        .exponent (exponent),
        .cosine   (table_cosine),
        .sine     (table_sine)
      );

      wire [31:0] product;
      wire        product_saturated;
      reg  [31:0] turned;

      cpr_complex_multiply #(
        .DATA_WIDTH (16),
        .OUT_WIDTH  (16)
      ) u_multiply (
        .clk       (lane_clk),
        .data      (in_data[32*lane +: 32]),
        .cosine    (table_cosine),
        .sine      (table_sine),
        .result    (product),
        .saturated (product_saturated)
      );

      always @(posedge lane_clk) begin
        turned <= product;
      end

      // Delay line
      // A butterfly output takes the slot of the input that it consumed, so one line holds both.
      wire [2*WIDTH-1:0]             turned_wide = {{2{turned[31]}}, turned[31:16], {2{turned[15]}}, turned[15:0]};
      reg  [2*WIDTH*LINE_LENGTH-1:0] line;
      wire [2*WIDTH-1:0]             y0;
      wire [2*WIDTH-1:0]             y1;
      wire [2*WIDTH-1:0]             y2;
      wire [2*WIDTH-1:0]             y3;
      integer                        slot;

      always @(posedge lane_clk) begin
        line[2*WIDTH-1:0] <= (line_write && WRITE_3 == 0) ? y3 : turned_wide;
        for (slot = 1; slot < LINE_LENGTH; slot = slot + 1) begin
          if (line_write && slot == WRITE_3) begin
            line[2*WIDTH*slot +: 2*WIDTH] <= y3;
          end else if (line_write && slot == WRITE_2) begin
            line[2*WIDTH*slot +: 2*WIDTH] <= y2;
          end else if (line_write && slot == WRITE_1) begin
            line[2*WIDTH*slot +: 2*WIDTH] <= y1;
          end else begin
            line[2*WIDTH*slot +: 2*WIDTH] <= line[2*WIDTH*(slot-1) +: 2*WIDTH];
          end
        end
      end

      // Butterfly
      wire [2*WIDTH-1:0] x0_wide = line[2*WIDTH*(3*HALF-1) +: 2*WIDTH];
      wire [2*WIDTH-1:0] x1_wide = line[2*WIDTH*(QUARTER-1) +: 2*WIDTH];
      wire [2*WIDTH-1:0] x2_wide = line[2*WIDTH*(HALF-1) +: 2*WIDTH];
      wire [2*WIDTH-1:0] sum0;
      wire [2*WIDTH-1:0] sum1;
      wire [2*WIDTH-1:0] sum2;
      wire [2*WIDTH-1:0] sum3;

      cpr_butterfly #(
        .WIDTH   (16),
        .INVERSE (1)
      ) u_butterfly (
        .x0 ({x0_wide[WIDTH+15:WIDTH], x0_wide[15:0]}),
        .x1 ({x1_wide[WIDTH+15:WIDTH], x1_wide[15:0]}),
        .x2 ({x2_wide[WIDTH+15:WIDTH], x2_wide[15:0]}),
        .x3 (turned),
        .y0 (sum0),
        .y1 (sum1),
        .y2 (sum2),
        .y3 (sum3)
      );

      if (REGISTERED != 0) begin : held
        reg [2*WIDTH-1:0] held0;
        reg [2*WIDTH-1:0] held1;
        reg [2*WIDTH-1:0] held2;
        reg [2*WIDTH-1:0] held3;

        always @(posedge lane_clk) begin
          held0 <= sum0;
          held1 <= sum1;
          held2 <= sum2;
          held3 <= sum3;
        end

        assign y0 = held0;
        assign y1 = held1;
        assign y2 = held2;
        assign y3 = held3;
      end else begin : direct
        assign y0 = sum0;
        assign y1 = sum1;
        assign y2 = sum2;
        assign y3 = sum3;
      end

      // Output register
      wire [2*WIDTH-1:0]     chosen = take_y0 ? y0 : line[2*WIDTH*READ_TAP +: 2*WIDTH];
      wire [2*OUT_WIDTH-1:0] rounded;
      wire                   saturated_real;
      wire                   saturated_imag;
      reg  [2*OUT_WIDTH-1:0] result;

      cpr_round_saturate #(
        .IN_WIDTH  (WIDTH),
        .SHIFT     (OUT_SHIFT),
        .OUT_WIDTH (OUT_WIDTH)
      ) u_round_real (
        .value     (chosen[WIDTH-1:0]),
        .result    (rounded[OUT_WIDTH-1:0]),
        .saturated (saturated_real)
      );

      cpr_round_saturate #(
        .IN_WIDTH  (WIDTH),
        .SHIFT     (OUT_SHIFT),
        .OUT_WIDTH (OUT_WIDTH)
      ) u_round_imag (
        .value     (chosen[2*WIDTH-1:WIDTH]),
        .result    (rounded[2*OUT_WIDTH-1:OUT_WIDTH]),
        .saturated (saturated_imag)
      );

      always @(posedge lane_clk) begin
        result <= rounded;
      end

      assign out_data[2*OUT_WIDTH*lane +: 2*OUT_WIDTH] = result;
      assign lane_multiply_saturated[lane] = product_saturated;
      assign lane_round_saturated[lane] = saturated_real | saturated_imag;
    end
  endgenerate

  // OUTPUT CONTROL
  always @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      out_start <= 1'b0;
      saturated <= 1'b0;
    end else begin
      out_valid <= load_valid;
      out_start <= load_valid & (load_beat == 5'd0);
      saturated <= (round_valid & (|lane_multiply_saturated)) | (load_valid & (|lane_round_saturated));
    end
  end

endmodule
