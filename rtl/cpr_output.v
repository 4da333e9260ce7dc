// Overlap discard, rounding to 12 bits and fixed-latency pacing of the corrected samples.
module cpr_output #(
  parameter LATENCY = 352
) (
  input  wire        clk,
  input  wire        reset,
  input  wire        scan_en,
  input  wire        accept,
  input  wire        ifft_valid,
  input  wire        ifft_start,
  input  wire [71:0] ifft_data,
  output wire        out_valid,
  output wire [47:0] out_data,
  output wire        saturated
);

  // Sixteen beats cover the rate mismatch inside a block (six beats) plus the data that wait for their
  // credit when LATENCY exceeds the chain's own latency by up to ten cycles.
  localparam DEPTH = 16;
  localparam POINTER_WIDTH = 4;

  // BEAT SELECTION
  reg  [4:0] beat_count;
  reg        input_keep;

  wire [4:0] beat = ifft_start ? 5'd0 : beat_count;
  wire       keep = ifft_valid && beat >= 5'd8;

  always @(posedge clk) begin
    if (reset) begin
      beat_count <= 5'd0;
      input_keep <= 1'b0;
    end else begin
      input_keep <= keep;
      if (ifft_valid) begin
        beat_count <= beat + 5'd1;
      end
    end
  end

  // CREDITS
  // accept is the registered acceptance pulse, high in the cycle after the accepting edge, so the line
  // has LATENCY - 1 stages and out_valid is the last one.
  reg [LATENCY-2:0] accept_line;
  reg [8:0]         credits;

  always @(posedge clk) begin
    if (reset) begin
      accept_line <= {(LATENCY-1){1'b0}};
    end else begin
      accept_line <= {accept_line[LATENCY-3:0], accept};
    end
  end

  wire credit_now = accept_line[LATENCY-2];

  // FIFO CONTROL
  reg [POINTER_WIDTH-1:0] write_pointer;
  reg [POINTER_WIDTH-1:0] read_pointer;
  reg [POINTER_WIDTH:0]   count;
  reg                     out_valid_out;
  reg [1:0]               sent_before;

  wire paced = !(out_valid_out && sent_before[0] && sent_before[1]);
  wire send = (credits != 9'd0 || credit_now) && count != 0 && paced;

  always @(posedge clk) begin
    if (reset) begin
      credits <= 9'd0;
      write_pointer <= {POINTER_WIDTH{1'b0}};
      read_pointer <= {POINTER_WIDTH{1'b0}};
      count <= {(POINTER_WIDTH+1){1'b0}};
      out_valid_out <= 1'b0;
      sent_before <= 2'b00;
    end else begin
      credits <= credits + {8'd0, credit_now} - {8'd0, send};
      if (input_keep) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (send) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + {{POINTER_WIDTH{1'b0}}, input_keep} - {{POINTER_WIDTH{1'b0}}, send};
      out_valid_out <= send;
      sent_before <= {sent_before[0], out_valid_out};
    end
  end

  // LANES
  wire       lane_enable = keep || input_keep || count != 0 || reset;
  wire [3:0] component_saturating;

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

      reg  [35:0] sample;
      wire [11:0] rounded_i;
      wire [11:0] rounded_q;

      always @(posedge gated_clk) begin
        sample <= ifft_data[36*lane+35:36*lane];
      end

      cpr_round_tie #(.WIDTH(19), .SHIFT(2), .OUT_WIDTH(12)) u_round_i (
        .value      ({sample[17], sample[17:0]} + 19'd2),
        .result     (rounded_i),
        .saturating (component_saturating[2*lane])
      );

      cpr_round_tie #(.WIDTH(19), .SHIFT(2), .OUT_WIDTH(12)) u_round_q (
        .value      ({sample[35], sample[35:18]} + 19'd2),
        .result     (rounded_q),
        .saturating (component_saturating[2*lane+1])
      );

      reg [23:0] storage [0:DEPTH-1];
      reg [23:0] data_out;

      always @(posedge gated_clk) begin
        if (input_keep) begin
          storage[write_pointer] <= {rounded_q, rounded_i};
        end
        if (send) begin
          data_out <= storage[read_pointer];
        end
      end

      assign out_data[24*lane+23:24*lane] = data_out;
    end
  endgenerate

  reg saturated_out;

  always @(posedge clk) begin
    if (reset) begin
      saturated_out <= 1'b0;
    end else begin
      saturated_out <= input_keep && component_saturating != 4'd0;
    end
  end

  assign out_valid = out_valid_out;
  assign saturated = saturated_out;

endmodule
