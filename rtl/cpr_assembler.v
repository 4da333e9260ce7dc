// Sample input handshake, rate rule and overlap-save block store.
module cpr_assembler (
  input  wire        clk,
  input  wire        reset,
  input  wire        in_valid,
  input  wire [39:0] in_data,
  output reg         in_ready,
  input  wire        config_ready,
  output reg         accept,
  output reg         rate_refused,
  output reg         block_valid,
  output reg         block_start,
  output reg  [39:0] block_data,
  output reg  [2:0]  block_number
);

  // HANDSHAKE AND RATE RULE

  wire accepted = in_valid & in_ready;

  reg accepted_1;                       // accepted one cycle ago
  reg accepted_2;                       // accepted two cycles ago
  reg rate_hold;                        // in_ready is low because of the rate rule

  wire rate_hold_next = config_ready & accepted & accepted_1 & accepted_2;

  always @(posedge clk) begin
    if (reset) begin
      in_ready <= 1'b0;
      rate_hold <= 1'b0;
      accepted_1 <= 1'b0;
      accepted_2 <= 1'b0;
      accept <= 1'b0;
      rate_refused <= 1'b0;
    end else begin
      in_ready <= config_ready & ~rate_hold_next;
      rate_hold <= rate_hold_next;
      accepted_1 <= accepted;
      accepted_2 <= accepted_1;
      accept <= accepted;
      rate_refused <= in_valid & rate_hold;
    end
  end

  // BEAT STORE

  // Thirty-two beats are enough because a block's last new beat and the next block's last new beat are always at
  // least 32 cycles apart. A write can land on the entry that is read in the same cycle, and the read then takes
  // the old beat, which is the one wanted.
  reg [39:0] store [0:31];
  reg [4:0]  write_address;
  reg [4:0]  new_beats;                 // new beats of the block being filled, 0 to 23

  wire last_new_beat = accepted & (new_beats == 5'd23);

  always @(posedge clk) begin
    if (accepted) begin
      store[write_address] <= in_data;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      write_address <= 5'd0;
      new_beats <= 5'd0;
    end else if (accepted) begin
      write_address <= write_address + 5'd1;
      if (last_new_beat) begin
        new_beats <= 5'd0;
      end else begin
        new_beats <= new_beats + 5'd1;
      end
    end
  end

  // HAND-OVER

  reg       reading;                    // beats 1 to 31 of a block are still to be read
  reg [4:0] read_beat;
  reg [4:0] read_address;
  reg       first_block;                // overlap of block 0 reads as zero

  wire read_now = last_new_beat | reading;
  wire read_last = reading & (read_beat == 5'd31);
  wire [4:0] write_address_next = accepted ? write_address + 5'd1 : write_address;
  wire zero_beat = first_block & (read_beat[4:3] == 2'b00);

  // While idle the read address sits one past the write address, which is where the block's oldest overlap beat
  // lies when its last new beat is being written.
  always @(posedge clk) begin
    if (reset) begin
      reading <= 1'b0;
      read_beat <= 5'd0;
      read_address <= 5'd1;
      first_block <= 1'b1;
    end else begin
      if (last_new_beat) begin
        reading <= 1'b1;
      end else if (read_last) begin
        reading <= 1'b0;
      end

      if (read_now) begin
        read_beat <= read_beat + 5'd1;
      end

      if (read_now & ~read_last) begin
        read_address <= read_address + 5'd1;
      end else begin
        read_address <= write_address_next + 5'd1;
      end

      if (read_last) begin
        first_block <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (read_now) begin
      if (zero_beat) begin
        block_data <= 40'd0;
      end else begin
        block_data <= store[read_address];
      end
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      block_valid <= 1'b0;
      block_start <= 1'b0;
      block_number <= 3'd7;
    end else begin
      block_valid <= read_now;
      block_start <= last_new_beat;
      if (last_new_beat) begin
        block_number <= block_number + 3'd1;
      end
    end
  end

endmodule
