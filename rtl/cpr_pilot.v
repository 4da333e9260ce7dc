// Pilot phase of each block: picks both pilot bins, measures their angles, removes the block hop and unwraps.
module cpr_pilot (
  input  wire        clk,
  input  wire        reset,
  input  wire        fft_valid,
  input  wire        fft_start,
  input  wire [63:0] fft_data,
  input  wire [23:0] fft_side,
  output wire        phase_valid,
  output wire [15:0] phase,
  output wire [23:0] phase_side
);

  // Cycles from FFT beat 0 to phase_valid.
  localparam LATENCY = 50;

  // BIN SELECTION
  reg  [4:0]  beat_count;
  reg  [23:0] side_held;
  reg  [31:0] bin_a;
  reg  [31:0] bin_b;

  wire [4:0]  beat = fft_start ? 5'd0 : beat_count;
  wire [23:0] side_now = fft_start ? fft_side : side_held;
  wire [5:0]  pilot_a = side_now[12:7];
  wire [5:0]  pilot_b = side_now[18:13];

  // Bin k sits at position r(k), since base-4 digit reversal is its own inverse.
  wire [5:0]  position_a = {pilot_a[1:0], pilot_a[3:2], pilot_a[5:4]};
  wire [5:0]  position_b = {pilot_b[1:0], pilot_b[3:2], pilot_b[5:4]};
  wire        here_a = fft_valid && beat == position_a[5:1];
  wire        here_b = fft_valid && beat == position_b[5:1];
  wire [31:0] lane_a = position_a[0] ? fft_data[63:32] : fft_data[31:0];
  wire [31:0] lane_b = position_b[0] ? fft_data[63:32] : fft_data[31:0];
  wire        last_beat = fft_valid && beat == 5'd31;

  always @(posedge clk) begin
    if (reset) begin
      beat_count <= 5'd0;
    end else if (fft_valid) begin
      beat_count <= beat + 5'd1;
    end
  end

  always @(posedge clk) begin
    if (fft_valid && fft_start) begin
      side_held <= fft_side;
    end
    if (here_a) begin
      bin_a <= lane_a;
    end
    if (here_b) begin
      bin_b <= lane_b;
    end
  end

  // BLOCK STATE AT THE LAST BEAT
  reg        first_block;
  reg [11:0] pilots_last;
  reg [1:0]  block_count;
  reg [23:0] side_work;
  reg        fresh_work;
  reg [1:0]  hop_a;
  reg [1:0]  hop_b;

  wire [3:0] hop_product_a = pilot_a[1:0] * block_count;
  wire [3:0] hop_product_b = pilot_b[1:0] * block_count;

  always @(posedge clk) begin
    if (reset) begin
      first_block <= 1'b1;
      pilots_last <= 12'd0;
      block_count <= 2'd0;
    end else if (last_beat) begin
      first_block <= 1'b0;
      pilots_last <= {pilot_b, pilot_a};
      block_count <= block_count + 2'd1;
    end
  end

  // Three times k times m modulo 4 is minus k times m modulo 4.
  always @(posedge clk) begin
    if (last_beat) begin
      side_work <= side_now;
      fresh_work <= first_block || {pilot_b, pilot_a} != pilots_last;
      hop_a <= 2'd0 - hop_product_a[1:0];
      hop_b <= 2'd0 - hop_product_b[1:0];
    end
  end

  // CORDIC
  // One pipeline serves both pilots. Bin A goes in on the last beat and bin B one cycle later, before the next
  // block's first beat can overwrite bin_b.
  reg         second_load;
  reg         second_done;
  wire        cordic_done;
  wire [17:0] angle;

  always @(posedge clk) begin
    if (reset) begin
      second_load <= 1'b0;
      second_done <= 1'b0;
    end else begin
      second_load <= last_beat;
      second_done <= cordic_done && !second_done;
    end
  end

  cpr_cordic_vector u_cordic (
    .clk   (clk),
    .reset (reset),
    .load  (last_beat || second_load),
    .bin   (last_beat ? (here_a ? lane_a : bin_a) : bin_b),
    .done  (cordic_done),
    .angle (angle)
  );

  // ROUNDING AND HOP REMOVAL
  // rnd(angle, 4) only carries into bit 4 from the low bits, so the carry enters the next adder as a single bit.
  wire        angle_a_ready = cordic_done && !second_done;
  wire        angle_b_ready = cordic_done && second_done;
  wire [1:0]  hop = angle_b_ready ? hop_b : hop_a;
  wire [11:0] phi_truncated = {angle[15:14] - hop, angle[13:4]};
  wire [11:0] phi_carry = {11'd0, angle[3] && (!angle[17] || angle[2:0] != 3'd0)};

  reg [11:0] phi_a;
  reg [11:0] phi_a_offset;
  reg [11:0] offset;                 // d0 of the current generation

  always @(posedge clk) begin
    if (angle_a_ready) begin
      phi_a <= phi_truncated + phi_carry;
      phi_a_offset <= phi_truncated + phi_carry + offset;
    end
  end

  // PILOT DIFFERENCE
  reg        valid_delta;
  reg [11:0] difference;
  reg [11:0] delta;

  always @(posedge clk) begin
    if (reset) begin
      valid_delta <= 1'b0;
    end else begin
      valid_delta <= angle_b_ready;
    end
  end

  always @(posedge clk) begin
    if (angle_b_ready) begin
      difference <= phi_truncated + phi_carry - phi_a;
      delta <= phi_truncated + phi_carry - phi_a_offset;
    end
  end

  // COMBINED PHASE
  reg        valid_common;
  reg [11:0] common;

  wire [11:0] half_delta = {delta[11], delta[11:1]};
  wire        round_up = delta[0] & ~delta[11];

  always @(posedge clk) begin
    if (reset) begin
      valid_common <= 1'b0;
      offset <= 12'd0;
    end else begin
      valid_common <= valid_delta;
      if (valid_delta && fresh_work) begin
        offset <= difference;
      end
    end
  end

  always @(posedge clk) begin
    if (valid_delta) begin
      if (fresh_work) begin
        common <= phi_a;
      end else begin
        common <= phi_a + half_delta + {11'd0, round_up};
      end
    end
  end

  // UNWRAP
  reg        phase_valid_out;
  reg [15:0] phase_out;
  reg [23:0] side_out;
  reg [11:0] common_last;
  reg [15:0] unwrapped_last;

  wire [11:0] common_step = common - common_last;
  wire [15:0] unwrapped = fresh_work ? {4'd0, common} : unwrapped_last + {{4{common_step[11]}}, common_step};

  always @(posedge clk) begin
    if (reset) begin
      phase_valid_out <= 1'b0;
      common_last <= 12'd0;
      unwrapped_last <= 16'd0;
    end else begin
      phase_valid_out <= valid_common;
      if (valid_common) begin
        common_last <= common;
        unwrapped_last <= unwrapped;
      end
    end
  end

  always @(posedge clk) begin
    if (valid_common) begin
      phase_out <= unwrapped;
      side_out <= side_work;
    end
  end

  assign phase_valid = phase_valid_out;
  assign phase = phase_out;
  assign phase_side = side_out;

endmodule
