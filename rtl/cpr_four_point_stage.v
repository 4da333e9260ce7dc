// Radix-4 stage on groups of four adjacent positions, rounded by one bit into 16 bits.
module cpr_four_point_stage #(
  parameter IN_WIDTH = 15,
  parameter INVERSE  = 0
) (
  input  wire                  clk,
  input  wire                  reset,
  input  wire                  scan_en,
  input  wire                  in_valid,
  input  wire                  in_start,
  input  wire [4*IN_WIDTH-1:0] in_data,
  output reg                   out_valid,
  output reg                   out_start,
  output wire [63:0]           out_data,
  output reg                   saturated
);

  localparam WIDTH = IN_WIDTH + 2;

  // CONTROL
  // A group is two beats, so the butterfly fires on every odd beat and its four results
  // leave over the next two cycles.
  reg  in_odd;
  wire butterfly = in_valid & in_odd & ~in_start;
  reg  first_load;
  reg  first_start;
  reg  second_load;
  reg  first_beat;

  always @(posedge clk) begin
    if (reset) begin
      in_odd <= 1'b0;
      first_beat <= 1'b0;
      first_load <= 1'b0;
      first_start <= 1'b0;
      second_load <= 1'b0;
    end else begin
      if (in_valid) begin
        in_odd <= in_start | ~in_odd;
      end
      if (in_valid) begin
        first_beat <= in_start;
      end
      first_load <= butterfly;
      first_start <= butterfly & first_beat;
      second_load <= first_load;
    end
  end

  wire gate_enable = in_valid | first_load | second_load | reset;

  // BUTTERFLY
  wire [4*IN_WIDTH-1:0] held;
  wire [2*WIDTH-1:0]    sum0;
  wire [2*WIDTH-1:0]    sum1;
  wire [2*WIDTH-1:0]    sum2;
  wire [2*WIDTH-1:0]    sum3;

  cpr_butterfly #(
    .WIDTH   (IN_WIDTH),
    .INVERSE (INVERSE)
  ) u_butterfly (
    .x0 (held[2*IN_WIDTH-1:0]),
    .x1 (held[4*IN_WIDTH-1:2*IN_WIDTH]),
    .x2 (in_data[2*IN_WIDTH-1:0]),
    .x3 (in_data[4*IN_WIDTH-1:2*IN_WIDTH]),
    .y0 (sum0),
    .y1 (sum1),
    .y2 (sum2),
    .y3 (sum3)
  );

  // LANES
  // Lane 0 carries y0 then y2, lane 1 carries y1 then y3.
  wire [1:0] lane_saturated;

  genvar lane;
  generate
    for (lane = 0; lane < 2; lane = lane + 1) begin : lanes
      wire                  lane_clk;
      reg  [2*IN_WIDTH-1:0] first;
      reg  [2*WIDTH-1:0]    early;
      reg  [2*WIDTH-1:0]    late;
      reg  [2*WIDTH-1:0]    waiting;

      cpr_clock_gate u_gate (
        .clk         (clk),
        .enable      (gate_enable),
        .test_enable (scan_en),
        .gated_clk   (lane_clk)
      );

      always @(posedge lane_clk) begin
        first <= in_data[2*IN_WIDTH*lane +: 2*IN_WIDTH];
        early <= lane ? sum1 : sum0;
        late <= lane ? sum3 : sum2;
        waiting <= late;
      end

      assign held[2*IN_WIDTH*lane +: 2*IN_WIDTH] = first;

      // Output register
      wire [2*WIDTH-1:0] chosen = first_load ? early : waiting;
      wire [31:0]        rounded;
      wire               saturated_real;
      wire               saturated_imag;
      reg  [31:0]        result;

      cpr_round_saturate #(
        .IN_WIDTH  (WIDTH),
        .SHIFT     (1),
        .OUT_WIDTH (16)
      ) u_round_real (
        .value     (chosen[WIDTH-1:0]),
        .result    (rounded[15:0]),
        .saturated (saturated_real)
      );

      cpr_round_saturate #(
        .IN_WIDTH  (WIDTH),
        .SHIFT     (1),
        .OUT_WIDTH (16)
      ) u_round_imag (
        .value     (chosen[2*WIDTH-1:WIDTH]),
        .result    (rounded[31:16]),
        .saturated (saturated_imag)
      );

      always @(posedge lane_clk) begin
        result <= rounded;
      end

      assign out_data[32*lane +: 32] = result;
      assign lane_saturated[lane] = saturated_real | saturated_imag;
    end
  endgenerate

  // OUTPUT CONTROL
  always @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      out_start <= 1'b0;
      saturated <= 1'b0;
    end else begin
      out_valid <= first_load | second_load;
      out_start <= first_start;
      saturated <= (first_load | second_load) & (|lane_saturated);
    end
  end

endmodule
