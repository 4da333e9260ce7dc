// Streaming radix-4 decimation-in-frequency stage with the twiddle multiply after the butterfly.
module cpr_dif_stage #(
  parameter QUARTER    = 16,  // M, a quarter of the group size, 4 or 16
  parameter IN_WIDTH   = 10,
  parameter OUT_WIDTH  = 13,
  parameter REGISTERED = 0    // 1 puts a register between the butterfly and its users
) (
  input  wire                      clk,
  input  wire                      reset,
  input  wire                      scan_en,
  input  wire                      in_valid,
  input  wire                      in_start,
  input  wire [4*IN_WIDTH-1:0]     in_data,
  output reg                       out_valid,
  output reg                       out_start,
  output wire [4*OUT_WIDTH-1:0]    out_data,
  output reg                       saturated
);

  localparam WIDTH       = IN_WIDTH + 2;
  localparam HALF        = QUARTER / 2;
  localparam GROUP_BEATS = 2 * QUARTER;
  localparam LINE_LENGTH = 3 * HALF;
  localparam EXTRA       = (HALF < 3) ? 3 - HALF : 0;
  localparam READ_TAP    = 3 * HALF - 4 + REGISTERED + EXTRA;
  localparam WRITE_1     = QUARTER + REGISTERED;
  localparam WRITE_2     = HALF + REGISTERED;
  localparam WRITE_3     = REGISTERED;
  localparam DIRECT_1    = WRITE_1 > READ_TAP;
  localparam LATENCY     = 3 * HALF + 1 + REGISTERED + EXTRA;
  localparam FIRST_LOAD  = LATENCY - 5;
  localparam HALF_BITS   = (QUARTER == 16) ? 3 : 1;

  // INPUT BEATS
  reg  [4:0] in_count;
  wire [4:0] in_beat = in_start ? 5'd0 : in_count;
  wire [4:0] group_beat = in_beat & (GROUP_BEATS - 1);
  wire       butterfly = in_valid & (group_beat >= 3 * HALF);
  reg        butterfly_done;
  wire       line_write = REGISTERED ? butterfly_done : butterfly;

  always @(posedge clk) begin
    if (reset) begin
      in_count <= 5'd0;
      butterfly_done <= 1'b0;
    end else begin
      if (in_valid) begin
        in_count <= in_beat + 5'd1;
      end
      butterfly_done <= butterfly;
    end
  end

  // OUTPUT BEATS
  // Out beat k loads its twiddle exponent five cycles before it leaves, then passes the
  // three multiply registers and the output register.
  reg        sequence_running;
  reg  [4:0] sequence_count;
  wire       sequence_trigger = in_valid & (in_beat == FIRST_LOAD);
  wire       twiddle_valid = sequence_trigger | sequence_running;
  wire [4:0] twiddle_beat = sequence_trigger ? 5'd0 : sequence_count;
  wire [1:0] twiddle_quarter = twiddle_beat[HALF_BITS+1:HALF_BITS];
  wire [4:0] twiddle_index = twiddle_beat & (HALF - 1);

  reg        product_valid;
  reg  [4:0] product_beat;
  reg        sum_valid;
  reg  [4:0] sum_beat;
  reg        part_valid;
  reg  [4:0] part_beat;
  reg        round_valid;
  reg  [4:0] round_beat;
  wire [1:0] product_quarter = product_beat[HALF_BITS+1:HALF_BITS];
  wire [1:0] round_quarter = round_beat[HALF_BITS+1:HALF_BITS];
  wire       direct_y1 = DIRECT_1 && (product_quarter == 2'd1);
  wire       take_y0 = round_quarter == 2'd0;

  always @(posedge clk) begin
    if (reset) begin
      sequence_running <= 1'b0;
      sequence_count <= 5'd0;
      product_valid <= 1'b0;
      product_beat <= 5'd0;
      sum_valid <= 1'b0;
      sum_beat <= 5'd0;
      part_valid <= 1'b0;
      part_beat <= 5'd0;
      round_valid <= 1'b0;
      round_beat <= 5'd0;
    end else begin
      sequence_running <= twiddle_valid & (twiddle_beat != 5'd31);
      sequence_count <= twiddle_beat + 5'd1;
      product_valid <= twiddle_valid;
      product_beat <= twiddle_beat;
      part_valid <= product_valid;
      part_beat <= product_beat;
      sum_valid <= part_valid;
      sum_beat <= part_beat;
      round_valid <= sum_valid;
      round_beat <= sum_beat;
    end
  end

  // LANES
  wire       gate_enable = in_valid | twiddle_valid | product_valid | part_valid | sum_valid | round_valid | butterfly_done | reset;
  wire [1:0] lane_saturated;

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

      // Delay line
      // A butterfly output takes the slot of the input that it consumed, so one line holds both.
      wire [2*IN_WIDTH-1:0] sample = in_data[2*IN_WIDTH*lane +: 2*IN_WIDTH];
      wire [2*WIDTH-1:0]    sample_wide = {{2{sample[2*IN_WIDTH-1]}}, sample[2*IN_WIDTH-1:IN_WIDTH],
                                           {2{sample[IN_WIDTH-1]}}, sample[IN_WIDTH-1:0]};
      reg  [2*WIDTH*LINE_LENGTH-1:0] line;
      wire [2*WIDTH-1:0]             y0;
      wire [2*WIDTH-1:0]             y1;
      wire [2*WIDTH-1:0]             y2;
      wire [2*WIDTH-1:0]             y3;
      integer                        slot;

      always @(posedge lane_clk) begin
        line[2*WIDTH-1:0] <= (line_write && WRITE_3 == 0) ? y3 : sample_wide;
        for (slot = 1; slot < LINE_LENGTH; slot = slot + 1) begin
          if (line_write && slot == WRITE_3) begin
            line[2*WIDTH*slot +: 2*WIDTH] <= y3;
          end else if (line_write && slot == WRITE_2) begin
            line[2*WIDTH*slot +: 2*WIDTH] <= y2;
          end else if (line_write && !DIRECT_1 && slot == WRITE_1) begin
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
        .WIDTH   (IN_WIDTH),
        .INVERSE (0)
      ) u_butterfly (
        .x0 ({x0_wide[WIDTH+IN_WIDTH-1:WIDTH], x0_wide[IN_WIDTH-1:0]}),
        .x1 ({x1_wide[WIDTH+IN_WIDTH-1:WIDTH], x1_wide[IN_WIDTH-1:0]}),
        .x2 ({x2_wide[WIDTH+IN_WIDTH-1:WIDTH], x2_wide[IN_WIDTH-1:0]}),
        .x3 (sample),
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

      // Twiddle multiply
      wire [11:0] table_cosine;
      wire [11:0] table_sine;
      wire [5:0]  exponent_next = (2 * twiddle_index + lane) * twiddle_quarter * (16 / QUARTER);
      reg  [5:0]  exponent;

      always @(posedge lane_clk) begin
        exponent <= exponent_next;
      end

      cpr_twiddle u_twiddle (
        .exponent (exponent),
        .cosine   (table_cosine),
        .sine     (table_sine)
      );

      wire [2*WIDTH-1:0]     multiplicand = direct_y1 ? y1 : line[2*WIDTH*READ_TAP +: 2*WIDTH];
      wire [2*OUT_WIDTH-1:0] product;
      wire                   product_saturated;

      cpr_complex_multiply #(
        .DATA_WIDTH (WIDTH),
        .OUT_WIDTH  (OUT_WIDTH)
      ) u_multiply (
        .clk       (lane_clk),
        .data      (multiplicand),
        .cosine    (table_cosine),
        .sine      (table_sine),
        .result    (product),
        .saturated (product_saturated)
      );

      // Output register
      // The y0 outputs have exponent 0 and fit the output width, so they skip the multiply.
      // A short group delays them by EXTRA cycles instead, so that y1 can meet the multiply
      // straight from the butterfly register.
      wire [2*WIDTH-1:0] y0_aligned;

      if (EXTRA != 0) begin : late
        reg [2*WIDTH-1:0] y0_late;

        always @(posedge lane_clk) begin
          y0_late <= y0;
        end

        assign y0_aligned = y0_late;
      end else begin : early
        assign y0_aligned = y0;
      end

      wire [2*OUT_WIDTH-1:0] y0_wide;

      if (OUT_WIDTH > WIDTH) begin : widen
        assign y0_wide = {{(OUT_WIDTH-WIDTH){y0_aligned[2*WIDTH-1]}}, y0_aligned[2*WIDTH-1:WIDTH],
                          {(OUT_WIDTH-WIDTH){y0_aligned[WIDTH-1]}}, y0_aligned[WIDTH-1:0]};
      end else begin : same
        assign y0_wide = y0_aligned;
      end

      reg  [2*OUT_WIDTH-1:0] result;

      always @(posedge lane_clk) begin
        result <= take_y0 ? y0_wide : product;
      end

      assign out_data[2*OUT_WIDTH*lane +: 2*OUT_WIDTH] = result;
      assign lane_saturated[lane] = product_saturated;
    end
  endgenerate

  // OUTPUT CONTROL
  always @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      out_start <= 1'b0;
      saturated <= 1'b0;
    end else begin
      out_valid <= round_valid;
      out_start <= round_valid & (round_beat == 5'd0);
      saturated <= round_valid & ~take_y0 & (|lane_saturated);
    end
  end

endmodule
