// Turns each block's smoothed phase into a correction, starts the buffer read and rotates every bin.
module cpr_rotator (
  input  wire        clk,
  input  wire        reset,
  input  wire        scan_en,
  input  wire        smooth_valid,
  input  wire [15:0] smooth_phase,
  input  wire [23:0] smooth_side,
  output wire        read_start,
  output wire [2:0]  read_block,
  input  wire        read_valid,
  input  wire        read_first,
  input  wire [63:0] read_data,
  output wire        rot_valid,
  output wire        rot_start,
  output wire [63:0] rot_data,
  output wire        saturated
);

  // Cycles from smooth_valid to read_start, and from read_first to rot_start.
  localparam LATENCY = 17;
  localparam MULTIPLY_LATENCY = 4;

  // CORDIC SCHEDULE
  reg       iterating;
  reg [3:0] iteration;
  reg       quadrant_ready;
  reg       rounding_ready;
  reg       bypass;
  reg [2:0] block;

  always @(posedge clk) begin
    if (reset) begin
      iterating <= 1'b0;
      iteration <= 4'd0;
      quadrant_ready <= 1'b0;
      rounding_ready <= 1'b0;
    end else begin
      quadrant_ready <= iterating && iteration == 4'd13;
      rounding_ready <= quadrant_ready;
      if (smooth_valid) begin
        iterating <= 1'b1;
        iteration <= 4'd0;
      end else if (iterating) begin
        iterating <= iteration != 4'd13;
        iteration <= iteration + 4'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (smooth_valid) begin
      bypass <= smooth_side[23];
      block <= smooth_side[2:0];
    end
  end

  wire [1:0]  quadrant;
  wire [18:0] cordic_x;
  wire [18:0] cordic_y;

  cpr_cordic_rotate u_cordic (
    .clk       (clk),
    .load      (smooth_valid),
    .angle     (12'd0 - smooth_phase[11:0]),
    .iterate   (iterating),
    .iteration (iteration),
    .quadrant  (quadrant),
    .cosine    (cordic_x),
    .sine      (cordic_y)
  );

  // QUADRANT
  reg [18:0] cosine_full;
  reg [18:0] sine_full;

  always @(posedge clk) begin
    if (quadrant_ready) begin
      case (quadrant)
        2'd0: begin
          cosine_full <= cordic_x;
          sine_full <= cordic_y;
        end
        2'd1: begin
          cosine_full <= 19'd0 - cordic_y;
          sine_full <= cordic_x;
        end
        2'd2: begin
          cosine_full <= 19'd0 - cordic_x;
          sine_full <= 19'd0 - cordic_y;
        end
        default: begin
          cosine_full <= cordic_y;
          sine_full <= 19'd0 - cordic_x;
        end
      endcase
    end
  end

  // CORRECTION
  wire [11:0] cosine_rounded;
  wire [11:0] sine_rounded;
  wire        cosine_saturating;
  wire        sine_saturating;

  cpr_round_tie #(.WIDTH(19), .SHIFT(4), .OUT_WIDTH(12)) u_round_cosine (
    .value      (cosine_full + 19'd8),
    .result     (cosine_rounded),
    .saturating (cosine_saturating)
  );

  cpr_round_tie #(.WIDTH(19), .SHIFT(4), .OUT_WIDTH(12)) u_round_sine (
    .value      (sine_full + 19'd8),
    .result     (sine_rounded),
    .saturating (sine_saturating)
  );

  reg [11:0] cosine_ready;
  reg [11:0] sine_ready;
  reg        read_start_out;
  reg [2:0]  read_block_out;
  reg        correction_saturated;

  always @(posedge clk) begin
    if (reset) begin
      read_start_out <= 1'b0;
      correction_saturated <= 1'b0;
    end else begin
      read_start_out <= rounding_ready;
      correction_saturated <= rounding_ready && !bypass && (cosine_saturating || sine_saturating);
    end
  end

  always @(posedge clk) begin
    if (rounding_ready) begin
      cosine_ready <= bypass ? 12'd1024 : cosine_rounded;
      sine_ready <= bypass ? 12'd0 : sine_rounded;
      read_block_out <= block;
    end
  end

  // The next block's correction can be ready while this block is still being read, so each block
  // copies its correction when its first beat arrives.
  reg [11:0] cosine_active;
  reg [11:0] sine_active;
  reg [12:0] sine_negated_active;

  always @(posedge clk) begin
    if (read_valid && read_first) begin
      cosine_active <= cosine_ready;
      sine_active <= sine_ready;
      sine_negated_active <= 13'd0 - {sine_ready[11], sine_ready};
    end
  end

  // BEAT VALIDS
  reg input_valid;
  reg input_first;
  reg tree_valid;
  reg tree_first;
  reg total_valid;
  reg total_first;
  reg rot_valid_out;
  reg rot_start_out;
  reg saturated_out;

  always @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
      input_first <= 1'b0;
      tree_valid <= 1'b0;
      tree_first <= 1'b0;
      total_valid <= 1'b0;
      total_first <= 1'b0;
      rot_valid_out <= 1'b0;
      rot_start_out <= 1'b0;
    end else begin
      input_valid <= read_valid;
      input_first <= read_valid && read_first;
      tree_valid <= input_valid;
      tree_first <= input_first;
      total_valid <= tree_valid;
      total_first <= tree_first;
      rot_valid_out <= total_valid;
      rot_start_out <= total_first;
    end
  end

  // LANES
  wire       lane_enable = read_valid || input_valid || tree_valid || total_valid || reset;
  wire [1:0] lane_saturating;

  genvar lane;
  generate
    for (lane = 0; lane < 2; lane = lane + 1) begin : lanes
      wire gated_clk;

      cpr_clock_gate u_gate (
        .clk         (clk),
        .enable      (lane_enable),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      cpr_bin_multiply u_multiply (
        .clk          (gated_clk),
        .bin          (read_data[32*lane+31:32*lane]),
        .cosine       (cosine_active),
        .sine         (sine_active),
        .sine_negated (sine_negated_active),
        .rotated      (rot_data[32*lane+31:32*lane]),
        .saturating   (lane_saturating[lane])
      );
    end
  endgenerate

  always @(posedge clk) begin
    if (reset) begin
      saturated_out <= 1'b0;
    end else begin
      saturated_out <= correction_saturated || (total_valid && lane_saturating != 2'b00);
    end
  end

  assign read_start = read_start_out;
  assign read_block = read_block_out;
  assign rot_valid = rot_valid_out;
  assign rot_start = rot_start_out;
  assign saturated = saturated_out;

endmodule
