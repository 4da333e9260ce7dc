// Inverse 64-point radix-4 transform, digit-reversed order in and natural order out.
module cpr_ifft (
  input  wire        clk,
  input  wire        reset,
  input  wire        scan_en,
  input  wire        in_valid,
  input  wire        in_start,
  input  wire [63:0] in_data,
  output wire        out_valid,
  output wire        out_start,
  output wire [71:0] out_data,
  output reg         saturated
);

  // Stage latencies are 3, 12 and 29 cycles.
  localparam LATENCY = 44;

  // STAGE 1 (N = 4)
  wire        first_valid;
  wire        first_start;
  wire [63:0] first_data;
  wire        first_saturated;

  cpr_four_point_stage #(
    .IN_WIDTH (16),
    .INVERSE  (1)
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
  wire [63:0] second_data;
  wire        second_saturated;

  cpr_dit_stage #(
    .QUARTER    (4),
    .OUT_SHIFT  (1),
    .OUT_WIDTH  (16),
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

  // STAGE 3 (N = 64)
  // The last stage keeps its exact 18-bit sums, so its butterfly can feed the output register.
  wire third_saturated;

  cpr_dit_stage #(
    .QUARTER    (16),
    .OUT_SHIFT  (0),
    .OUT_WIDTH  (18),
    .REGISTERED (0)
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

  always @(posedge clk) begin
    if (reset) begin
      saturated <= 1'b0;
    end else begin
      saturated <= first_saturated | second_saturated | third_saturated;
    end
  end

endmodule
