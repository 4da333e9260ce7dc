// Ring node with the register file and the ring side of both handshakes.
module cpr_ring (
  input  wire        ring_clk,
  input  wire        ring_reset,
  input  wire        ring_in_valid,
  input  wire [7:0]  ring_in_data,
  output reg         ring_out_valid,
  output reg  [7:0]  ring_out_data,
  output reg         config_request,
  output reg  [16:0] config_word,
  input  wire        config_ack_async,
  input  wire        config_needed_async,
  input  wire        status_request_async,
  input  wire [38:0] status_word_async,
  output reg         status_ack
);

  // PACKET TRACKING

  reg       armed;                      // ring_in_valid has been low since reset
  reg [2:0] position;                   // byte index in the packet, stops at 4
  reg       packet_write;
  reg       packet_target;
  reg [7:0] packet_address;
  reg [5:0] packet_data;

  wire take = ring_in_valid & armed;
  wire header = take & (position == 3'd0);
  wire header_target = ~ring_in_data[6] & (ring_in_data[5:0] == 6'd0);
  wire data_byte = take & (position == 3'd2);
  wire served_read = data_byte & packet_target & ~packet_write;
  wire packet_end = ~ring_in_valid & armed & (position == 3'd3);
  wire register_write = packet_end & packet_target & packet_write;

  always @(posedge ring_clk) begin
    if (ring_reset) begin
      armed <= 1'b0;
      position <= 3'd0;
      packet_write <= 1'b0;
      packet_target <= 1'b0;
    end else begin
      if (~ring_in_valid) begin
        armed <= 1'b1;
      end

      if (~take) begin
        position <= 3'd0;
      end else if (position != 3'd4) begin
        position <= position + 3'd1;
      end

      if (header) begin
        packet_write <= ring_in_data[7];
        packet_target <= header_target;
      end
    end
  end

  always @(posedge ring_clk) begin
    if (take & (position == 3'd1)) begin
      packet_address <= ring_in_data;
    end

    if (data_byte) begin
      packet_data <= ring_in_data[5:0];
    end
  end

  // FORWARDING

  reg  [7:0] read_value;
  reg  [7:0] forward_data;

  always @(*) begin
    forward_data = ring_in_data;
    if (header & ~ring_in_data[6]) begin
      if (header_target) begin
        forward_data = {ring_in_data[7], 1'b1, ring_in_data[5:0]};
      end else begin
        forward_data = {ring_in_data[7:6], ring_in_data[5:0] - 6'd1};
      end
    end else if (served_read) begin
      forward_data = read_value;
    end
  end

  always @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= take;
    end
  end

  always @(posedge ring_clk) begin
    if (take) begin
      ring_out_data <= forward_data;
    end
  end

  // REGISTERS

  reg [5:0]  pilot_a;
  reg [5:0]  pilot_b;
  reg [4:0]  control;                   // bypass and LMS step
  reg [5:0]  status;
  reg [15:0] phase;
  reg [7:0]  phase_high;                // snapshot taken by a PHASE_LO read
  reg [5:0]  applied_a;
  reg [5:0]  applied_b;
  reg [4:0]  applied_control;
  reg        dirty;

  always @(*) begin
    case (packet_address)
      8'h00:   read_value = {2'b00, pilot_a};
      8'h01:   read_value = {2'b00, pilot_b};
      8'h02:   read_value = {3'b000, control};
      8'h03:   read_value = {2'b00, status};
      8'h04:   read_value = phase[7:0];
      8'h05:   read_value = phase_high;
      8'h06:   read_value = 8'hC5;
      8'h08:   read_value = {2'b00, applied_a};
      8'h09:   read_value = {2'b00, applied_b};
      8'h0A:   read_value = {3'b000, applied_control};
      default: read_value = 8'h00;
    endcase
  end

  wire write_pilot_a = register_write & (packet_address == 8'h00);
  wire write_pilot_b = register_write & (packet_address == 8'h01);
  wire write_control = register_write & (packet_address == 8'h02);
  wire write_status = register_write & (packet_address == 8'h03);

  // STATUS HANDSHAKE

  wire status_request;

  cpr_sync u_status_request_sync (
    .clk      (ring_clk),
    .reset    (ring_reset),
    .async_in (status_request_async),
    .sync_out (status_request)
  );

  wire status_take = status_request & ~status_ack;
  wire [5:0] status_clear = write_status ? packet_data[5:0] : 6'd0;
  wire [5:0] status_report = status_take ? status_word_async[21:16] : 6'd0;

  always @(posedge ring_clk) begin
    if (ring_reset) begin
      status_ack <= 1'b0;
    end else if (status_take) begin
      status_ack <= 1'b1;
    end else if (~status_request) begin
      status_ack <= 1'b0;
    end
  end

  // A report that sets a flag wins over a write that clears it in the same cycle.
  always @(posedge ring_clk) begin
    if (ring_reset) begin
      pilot_a <= 6'd12;
      pilot_b <= 6'd52;
      control <= 5'h08;
      status <= 6'd0;
      phase <= 16'd0;
      phase_high <= 8'd0;
      applied_a <= 6'd0;
      applied_b <= 6'd0;
      applied_control <= 5'd0;
    end else begin
      if (write_pilot_a) begin
        pilot_a <= packet_data[5:0];
      end

      if (write_pilot_b) begin
        pilot_b <= packet_data[5:0];
      end

      if (write_control) begin
        control <= packet_data[4:0];
      end

      status <= (status & ~status_clear) | status_report;

      if (served_read & (packet_address == 8'h04)) begin
        phase_high <= phase[15:8];
      end

      if (status_take) begin
        phase <= status_word_async[15:0];
        applied_a <= status_word_async[27:22];
        applied_b <= status_word_async[33:28];
        applied_control <= status_word_async[38:34];
      end
    end
  end

  // CONFIGURATION HANDSHAKE

  wire config_ack;
  wire config_needed;

  cpr_sync u_config_ack_sync (
    .clk      (ring_clk),
    .reset    (ring_reset),
    .async_in (config_ack_async),
    .sync_out (config_ack)
  );

  cpr_sync u_config_needed_sync (
    .clk      (ring_clk),
    .reset    (ring_reset),
    .async_in (config_needed_async),
    .sync_out (config_needed)
  );

  // The acknowledge synchroniser reads low for two cycles after reset whatever the core holds, so no transfer
  // starts until it has filled.
  reg [1:0] settle;

  always @(posedge ring_clk) begin
    if (ring_reset) begin
      settle <= 2'd0;
    end else if (settle != 2'd3) begin
      settle <= settle + 2'd1;
    end
  end

  wire config_send = (settle == 2'd3) & ~config_request & ~config_ack & (dirty | config_needed);

  always @(posedge ring_clk) begin
    if (ring_reset) begin
      dirty <= 1'b1;
      config_request <= 1'b0;
    end else begin
      if (write_pilot_a | write_pilot_b | write_control) begin
        dirty <= 1'b1;
      end else if (config_send) begin
        dirty <= 1'b0;
      end

      if (config_send) begin
        config_request <= 1'b1;
      end else if (config_ack) begin
        config_request <= 1'b0;
      end
    end
  end

  always @(posedge ring_clk) begin
    if (config_send) begin
      config_word <= {control, pilot_b, pilot_a};
    end
  end

endmodule
