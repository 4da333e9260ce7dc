// Core side of the configuration and status handshakes, block sideband and status flags.
module cpr_control (
  input  wire        clk,
  input  wire        reset,
  input  wire        block_start,
  input  wire [2:0]  block_number,
  output wire [23:0] block_side,
  input  wire        config_request_async,
  input  wire [16:0] config_word_async,
  output reg         config_ack,
  output reg         config_needed,
  output wire        config_ready,
  input  wire [15:0] latest_phase,
  input  wire [5:0]  flag_events,
  output reg         status_request,
  output reg  [38:0] status_word,
  input  wire        status_ack_async
);

  // CONFIGURATION

  wire config_request;

  cpr_sync u_config_request_sync (
    .clk      (clk),
    .reset    (reset),
    .async_in (config_request_async),
    .sync_out (config_request)
  );

  reg [5:0] pilot_a;
  reg [5:0] pilot_b;
  reg [3:0] step;
  reg       bypass;

  wire config_load = config_request & ~config_ack;

  always @(posedge clk) begin
    if (reset) begin
      pilot_a <= 6'd12;
      pilot_b <= 6'd52;
      step <= 4'd8;
      bypass <= 1'b0;
      config_ack <= 1'b0;
      config_needed <= 1'b1;
    end else begin
      if (config_load) begin
        pilot_a <= config_word_async[5:0];
        pilot_b <= config_word_async[11:6];
        step <= config_word_async[15:12];
        bypass <= config_word_async[16];
        config_needed <= 1'b0;
      end

      if (config_load) begin
        config_ack <= 1'b1;
      end else if (~config_request) begin
        config_ack <= 1'b0;
      end
    end
  end

  assign config_ready = ~config_needed;

  // BLOCK SIDEBAND

  reg [3:0] tag;
  reg [5:0] last_pilot_a;
  reg [5:0] last_pilot_b;
  reg       first_block;

  wire pilots_changed = (pilot_a != last_pilot_a) | (pilot_b != last_pilot_b);
  wire [3:0] block_tag = (pilots_changed & ~first_block) ? tag + 4'd1 : tag;

  always @(posedge clk) begin
    if (reset) begin
      tag <= 4'd0;
      first_block <= 1'b1;
    end else if (block_start) begin
      tag <= block_tag;
      first_block <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (block_start) begin
      last_pilot_a <= pilot_a;
      last_pilot_b <= pilot_b;
    end
  end

  assign block_side = {bypass, step, pilot_b, pilot_a, block_tag, block_number};

  // STATUS

  wire status_ack;

  cpr_sync u_status_ack_sync (
    .clk      (clk),
    .reset    (reset),
    .async_in (status_ack_async),
    .sync_out (status_ack)
  );

  // The first capture waits 32 cycles after reset so that the ring has seen a request cut short by the reset
  // fall before the held word moves.
  reg [5:0] holdoff;
  reg [5:0] flags;

  wire status_capture = holdoff[5] & ~status_request & ~status_ack;

  always @(posedge clk) begin
    if (reset) begin
      holdoff <= 6'd0;
    end else if (~holdoff[5]) begin
      holdoff <= holdoff + 6'd1;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      flags <= 6'd0;
      status_request <= 1'b0;
    end else begin
      if (status_capture) begin
        flags <= 6'd0;
      end else begin
        flags <= flags | flag_events;
      end

      if (status_capture) begin
        status_request <= 1'b1;
      end else if (status_ack) begin
        status_request <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (status_capture) begin
      status_word <= {bypass, step, pilot_b, pilot_a, flags | flag_events, latest_phase};
    end
  end

endmodule
