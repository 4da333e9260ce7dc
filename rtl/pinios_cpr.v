// Pilot-tone carrier-phase recovery slice.
module pinios_cpr #(
  parameter LANES = 2
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        ring_clk,
  input  wire        ring_rst_n,
  input  wire        scan_en,
  input  wire        in_valid,
  input  wire [39:0] in_data,
  output wire        in_ready,
  output wire        out_valid,
  output wire [47:0] out_data,
  input  wire        ring_in_valid,
  input  wire [7:0]  ring_in_data,
  output wire        ring_out_valid,
  output wire [7:0]  ring_out_data,
  input  wire [7:0]  scan_in,
  output wire [7:0]  scan_out
);

  // Only two lanes are built. Another value names a module that does not exist, so elaboration stops there.
  generate
    if (LANES != 2) begin : g_lanes_refused
      pinios_cpr_builds_only_with_lanes_equal_to_2 u_lanes_refused ();
    end
  endgenerate

  // Scan chains are stitched after synthesis.
  assign scan_out = 8'd0;

  // RESETS

  wire reset;
  wire ring_reset;

  cpr_reset_sync u_reset_sync (
    .clk     (clk),
    .reset_n (rst_n),
    .reset   (reset)
  );

  cpr_reset_sync u_ring_reset_sync (
    .clk     (ring_clk),
    .reset_n (ring_rst_n),
    .reset   (ring_reset)
  );

  // OUTPUT LATENCY

  // Cycles from the edge that accepts the first new beat of a block, at full rate in the worst phase of the rate
  // pattern, to the first kept sample of that block:
  //   hand-over to the FFT, the last new beat is accepted 31 cycles after the first     32
  //   FFT, hand-over to output beat 0                                                    37
  //   pilot, FFT beat 0 to phase                                                         50
  //   wait for the phase of block n + 4, then smoother                              128 + 18
  //   rotator, smoothed phase to read_start                                              13
  //   buffer, read_start to read_first                                                    2
  //   rotator, read_first to rotated beat 0                                               4
  //   IFFT, input beat 0 to output beat 0                                                44
  //   overlap discard, beat 8 is the first kept beat                                      8
  // That is 336, and with the pacing and output registers the latest beat of the slowest phase is ready 338
  // cycles after it was accepted. 338 is therefore the smallest delay at which every beat at full rate finds its
  // data waiting, within the limit of 384. The buffer bound is 50 + 18 + 13 = 81 cycles against 128.
  localparam OUTPUT_LATENCY = 338;

  // INPUT

  wire        config_ready;
  wire        accept;
  wire        rate_refused;
  wire        block_valid;
  wire        block_start;
  wire [39:0] block_data;
  wire [2:0]  block_number;

  cpr_assembler u_assembler (
    .clk          (clk),
    .reset        (reset),
    .in_valid     (in_valid),
    .in_data      (in_data),
    .in_ready     (in_ready),
    .config_ready (config_ready),
    .accept       (accept),
    .rate_refused (rate_refused),
    .block_valid  (block_valid),
    .block_start  (block_start),
    .block_data   (block_data),
    .block_number (block_number)
  );

  // FORWARD TRANSFORM

  wire [23:0] block_side;
  wire        fft_valid;
  wire        fft_start;
  wire [63:0] fft_data;
  wire [23:0] fft_side;
  wire        fft_saturated;

  cpr_fft #(
    .SIDE_WIDTH (24)
  ) u_fft (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .in_valid  (block_valid),
    .in_start  (block_start),
    .in_data   (block_data),
    .in_side   (block_side),
    .out_valid (fft_valid),
    .out_start (fft_start),
    .out_data  (fft_data),
    .out_side  (fft_side),
    .saturated (fft_saturated)
  );

  // PILOT PHASE AND SMOOTHER

  wire        phase_valid;
  wire [15:0] phase;
  wire [23:0] phase_side;

  cpr_pilot u_pilot (
    .clk         (clk),
    .reset       (reset),
    .fft_valid   (fft_valid),
    .fft_start   (fft_start),
    .fft_data    (fft_data),
    .fft_side    (fft_side),
    .phase_valid (phase_valid),
    .phase       (phase),
    .phase_side  (phase_side)
  );

  wire        smooth_valid;
  wire [15:0] smooth_phase;
  wire [23:0] smooth_side;
  wire [15:0] latest_phase;
  wire        lms_saturated;

  cpr_smoother u_smoother (
    .clk           (clk),
    .reset         (reset),
    .phase_valid   (phase_valid),
    .phase         (phase),
    .phase_side    (phase_side),
    .smooth_valid  (smooth_valid),
    .smooth_phase  (smooth_phase),
    .smooth_side   (smooth_side),
    .latest_phase  (latest_phase),
    .lms_saturated (lms_saturated)
  );

  // DELAY BUFFER AND ROTATOR

  wire        read_start;
  wire [2:0]  read_block;
  wire        read_valid;
  wire        read_first;
  wire [63:0] read_data;

  cpr_delay_buffer u_delay_buffer (
    .clk         (clk),
    .reset       (reset),
    .write_valid (fft_valid),
    .write_start (fft_start),
    .write_data  (fft_data),
    .write_block (fft_side[2:0]),
    .read_start  (read_start),
    .read_block  (read_block),
    .read_valid  (read_valid),
    .read_first  (read_first),
    .read_data   (read_data)
  );

  wire        rot_valid;
  wire        rot_start;
  wire [63:0] rot_data;
  wire        rotator_saturated;

  cpr_rotator u_rotator (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .smooth_valid (smooth_valid),
    .smooth_phase (smooth_phase),
    .smooth_side  (smooth_side),
    .read_start   (read_start),
    .read_block   (read_block),
    .read_valid   (read_valid),
    .read_first   (read_first),
    .read_data    (read_data),
    .rot_valid    (rot_valid),
    .rot_start    (rot_start),
    .rot_data     (rot_data),
    .saturated    (rotator_saturated)
  );

  // INVERSE TRANSFORM AND OUTPUT

  wire        ifft_valid;
  wire        ifft_start;
  wire [71:0] ifft_data;
  wire        ifft_saturated;

  cpr_ifft u_ifft (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .in_valid  (rot_valid),
    .in_start  (rot_start),
    .in_data   (rot_data),
    .out_valid (ifft_valid),
    .out_start (ifft_start),
    .out_data  (ifft_data),
    .saturated (ifft_saturated)
  );

  wire output_saturated;

  cpr_output #(
    .LATENCY (OUTPUT_LATENCY)
  ) u_output (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .accept      (accept),
    .ifft_valid  (ifft_valid),
    .ifft_start  (ifft_start),
    .ifft_data   (ifft_data),
    .out_valid   (out_valid),
    .out_data    (out_data),
    .saturated   (output_saturated)
  );

  // CONTROL AND RING

  wire        config_request;
  wire [16:0] config_word;
  wire        config_ack;
  wire        config_needed;
  wire        status_request;
  wire [38:0] status_word;
  wire        status_ack;

  wire [5:0] flag_events = {lms_saturated, output_saturated, ifft_saturated, rotator_saturated, fft_saturated, rate_refused};

  cpr_control u_control (
    .clk                  (clk),
    .reset                (reset),
    .block_start          (block_start),
    .block_number         (block_number),
    .block_side           (block_side),
    .config_request_async (config_request),
    .config_word_async    (config_word),
    .config_ack           (config_ack),
    .config_needed        (config_needed),
    .config_ready         (config_ready),
    .latest_phase         (latest_phase),
    .flag_events          (flag_events),
    .status_request       (status_request),
    .status_word          (status_word),
    .status_ack_async     (status_ack)
  );

  cpr_ring u_ring (
    .ring_clk             (ring_clk),
    .ring_reset           (ring_reset),
    .ring_in_valid        (ring_in_valid),
    .ring_in_data         (ring_in_data),
    .ring_out_valid       (ring_out_valid),
    .ring_out_data        (ring_out_data),
    .config_request       (config_request),
    .config_word          (config_word),
    .config_ack_async     (config_ack),
    .config_needed_async  (config_needed),
    .status_request_async (status_request),
    .status_word_async    (status_word),
    .status_ack           (status_ack)
  );

endmodule
