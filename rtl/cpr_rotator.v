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
  localparam LATENCY = 13;
  localparam MULTIPLY_LATENCY = 4;

  // SCHEDULE
  reg [LATENCY-1:0] start_line;
  reg               bypass;
  reg [2:0]         block;

  always @(posedge clk) begin
    if (reset) begin
      start_line <= {LATENCY{1'b0}};
    end else begin
      start_line <= {start_line[LATENCY-2:0], smooth_valid};
    end
  end

  always @(posedge clk) begin
    if (smooth_valid) begin
      bypass <= smooth_side[23];
      block <= smooth_side[2:0];
    end
  end

  // CORDIC
  wire        cordic_done;
  wire [1:0]  quadrant;
  wire [18:0] cordic_x;
  wire [18:0] cordic_y;

  cpr_cordic_rotate u_cordic (
    .clk      (clk),
    .reset    (reset),
    .load     (smooth_valid),
    .angle    (12'd0 - smooth_phase[11:0]),
    .done     (cordic_done),
    .quadrant (quadrant),
    .cosine   (cordic_x),
    .sine     (cordic_y)
  );

  // QUADRANT AND ROUNDING
  // A negated operand is rounded as its complement plus 9, which keeps the quadrant and the rounding in one adder.
  function [12:0] round_correction;  // {saturating, value}
    input [18:0] operand;
    input        negate;
    reg          below_zero;
    reg   [18:0] with_half;
    reg   [14:0] rounded;
    begin
      below_zero = negate ? !operand[18] && operand != 19'd0 : operand[18];
      with_half = (negate ? ~operand : operand) + (negate ? 19'd9 : 19'd8) - {18'd0, below_zero};
      rounded = with_half[18:4];
      if (!rounded[14] && rounded[13:11] != 3'b000) begin
        round_correction = {1'b1, 12'h7ff};
      end else if (rounded[14] && rounded[13:11] != 3'b111) begin
        round_correction = {1'b1, 12'h800};
      end else begin
        round_correction = {1'b0, rounded[11:0]};
      end
    end
  endfunction

  wire [12:0] cosine_rounded = round_correction(quadrant[0] ? cordic_y : cordic_x, quadrant[1] ^ quadrant[0]);
  wire [12:0] sine_rounded = round_correction(quadrant[0] ? cordic_x : cordic_y, quadrant[1]);

  // CORRECTION
  // read_start leaves one cycle before the correction is written, because the buffer returns the first word two
  // cycles after read_start and the correction is only needed then.
  reg [11:0] cosine_ready;
  reg [11:0] sine_ready;
  reg        correction_saturated;

  always @(posedge clk) begin
    if (reset) begin
      correction_saturated <= 1'b0;
    end else begin
      correction_saturated <= cordic_done && !bypass && (cosine_rounded[12] || sine_rounded[12]);
    end
  end

  always @(posedge clk) begin
    if (cordic_done) begin
      cosine_ready <= bypass ? 12'd1024 : cosine_rounded[11:0];
      sine_ready <= bypass ? 12'd0 : sine_rounded[11:0];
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

  assign read_start = start_line[LATENCY-1];
  assign read_block = block;
  assign rot_valid = rot_valid_out;
  assign rot_start = rot_start_out;
  assign saturated = saturated_out;

endmodule
