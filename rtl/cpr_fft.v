// Forward 64-point radix-4 transform, natural order in and digit-reversed order out.
module cpr_fft #(
  parameter SIDE_WIDTH = 24
) (
  input  wire                  clk,
  input  wire                  reset,
  input  wire                  scan_en,
  input  wire                  in_valid,
  input  wire                  in_start,
  input  wire [39:0]           in_data,
  input  wire [SIDE_WIDTH-1:0] in_side,
  output wire                  out_valid,
  output wire                  out_start,
  output wire [63:0]           out_data,
  output reg  [SIDE_WIDTH-1:0] out_side,
  output reg                   saturated
);

  // Stage latencies are 25, 9 and 3 cycles.
  localparam LATENCY = 37;

  // STAGE 1 (N = 64)
  wire        first_valid;
  wire        first_start;
  wire [51:0] first_data;
  wire        first_saturated;

  cpr_dif_stage #(
    .QUARTER    (16),
    .IN_WIDTH   (10),
    .OUT_WIDTH  (13),
    .REGISTERED (0)
  ) u_stage1 (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .in_valid  (in_valid),
    .in_start  (in_start),
    .in_data   (in_data),
    .out_valid (first_valid),
    .out_start (first_start),
    .out_data  (first_data),
    .saturated (first_saturated)
  );

  // STAGE 2 (N = 16)
  wire        second_valid;
  wire        second_start;
  wire [59:0] second_data;
  wire        second_saturated;

  cpr_dif_stage #(
    .QUARTER    (4),
    .IN_WIDTH   (13),
    .OUT_WIDTH  (15),
    .REGISTERED (1)
  ) u_stage2 (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .in_valid  (first_valid),
    .in_start  (first_start),
    .in_data   (first_data),
    .out_valid (second_valid),
    .out_start (second_start),
    .out_data  (second_data),
    .saturated (second_saturated)
  );

  // STAGE 3 (N = 4)
  wire third_saturated;

  cpr_four_point_stage #(
    .IN_WIDTH (15),
    .INVERSE  (0)
  ) u_stage3 (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .in_valid  (second_valid),
    .in_start  (second_start),
    .in_data   (second_data),
    .out_valid (out_valid),
    .out_start (out_start),
    .out_data  (out_data),
    .saturated (third_saturated)
  );

  // SIDEBAND
  // Two blocks can be inside at once, so the word moves on at the start of stage 2 and
  // reaches the output in the cycle of out_start.
  reg [SIDE_WIDTH-1:0] side_first;
  reg [SIDE_WIDTH-1:0] side_second;
  reg [1:0]            side_delay;

  always @(posedge clk) begin
    if (in_valid & in_start) begin
      side_first <= in_side;
    end
    if (first_start) begin
      side_second <= side_first;
    end
    if (side_delay[1]) begin
      out_side <= side_second;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      side_delay <= 2'b00;
      saturated <= 1'b0;
    end else begin
      side_delay <= {side_delay[0], second_start};
      saturated <= first_saturated | second_saturated | third_saturated;
    end
  end

endmodule
