// Eight-block bin store in four two-port SRAM banks.
module cpr_delay_buffer (
  input  wire        clk,
  input  wire        reset,
  input  wire        write_valid,
  input  wire        write_start,
  input  wire [63:0] write_data,
  input  wire [2:0]  write_block,
  input  wire        read_start,
  input  wire [2:0]  read_block,
  output reg         read_valid,
  output reg         read_first,
  output reg  [63:0] read_data
);

  // WRITE SIDE

  reg [2:0] write_block_held;
  reg [4:0] write_beat;

  wire [2:0] write_target = write_start ? write_block : write_block_held;
  wire [4:0] write_word = write_start ? 5'd0 : write_beat;
  wire [5:0] write_address = {write_target[0], write_word};

  always @(posedge clk) begin
    if (reset) begin
      write_beat <= 5'd0;
    end else if (write_valid) begin
      write_beat <= write_word + 5'd1;
    end
  end

  always @(posedge clk) begin
    if (write_start) begin
      write_block_held <= write_block;
    end
  end

  // READ SIDE

  // The bank samples the read address on the edge that ends the read_start cycle, and the word is captured into
  // read_data on the next edge, so read_first is high exactly two cycles after read_start.
  reg       reading;
  reg [2:0] read_block_held;
  reg [4:0] read_beat;

  wire read_enable = read_start | reading;
  wire [2:0] read_target = read_start ? read_block : read_block_held;
  wire [4:0] read_word = read_start ? 5'd0 : read_beat;
  wire [5:0] read_address = {read_target[0], read_word};

  always @(posedge clk) begin
    if (reset) begin
      reading <= 1'b0;
      read_beat <= 5'd0;
    end else begin
      if (read_start) begin
        reading <= 1'b1;
      end else if (read_beat == 5'd31) begin
        reading <= 1'b0;
      end

      if (read_enable) begin
        read_beat <= read_word + 5'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (read_start) begin
      read_block_held <= read_block;
    end
  end

  // BANKS

  wire [3:0] bank_write = {4{write_valid}} & (4'b0001 << write_target[2:1]);
  wire [3:0] bank_read = {4{read_enable}} & (4'b0001 << read_target[2:1]);
  wire [63:0] bank_data [0:3];

  cpr_sram_2p64x64 u_bank0 (
    .clk           (clk),
    .write_enable  (bank_write[0]),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (bank_read[0]),
    .read_address  (read_address),
    .read_data     (bank_data[0])
  );

  cpr_sram_2p64x64 u_bank1 (
    .clk           (clk),
    .write_enable  (bank_write[1]),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (bank_read[1]),
    .read_address  (read_address),
    .read_data     (bank_data[1])
  );

  cpr_sram_2p64x64 u_bank2 (
    .clk           (clk),
    .write_enable  (bank_write[2]),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (bank_read[2]),
    .read_address  (read_address),
    .read_data     (bank_data[2])
  );

  cpr_sram_2p64x64 u_bank3 (
    .clk           (clk),
    .write_enable  (bank_write[3]),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (bank_read[3]),
    .read_address  (read_address),
    .read_data     (bank_data[3])
  );

  // READ REGISTER

  reg       bank_valid;
  reg       bank_first;
  reg [1:0] bank_select;

  always @(posedge clk) begin
    if (reset) begin
      bank_valid <= 1'b0;
      bank_first <= 1'b0;
      read_valid <= 1'b0;
      read_first <= 1'b0;
    end else begin
      bank_valid <= read_enable;
      bank_first <= read_start;
      read_valid <= bank_valid;
      read_first <= bank_first;
    end
  end

  always @(posedge clk) begin
    bank_select <= read_target[2:1];
  end

  always @(posedge clk) begin
    if (bank_valid) begin
      read_data <= bank_data[bank_select];
    end
  end

  // SCHEDULE CHECKS

  // Each word keeps the sequence number, modulo 16, of the block that last wrote it. Blocks are read in the order
  // in which they were written, so the k-th read since reset must find block k in every word. Block n + 8 then
  // differs from block n, and these registers feed only the assertions, so synthesis removes them with them.
  reg [3:0] word_writer [0:255];
  reg [3:0] blocks_written;
  reg [3:0] blocks_read;
  reg [3:0] block_reading;

  wire [3:0] write_sequence = write_start ? blocks_written : blocks_written - 4'd1;
  wire [3:0] read_sequence = read_start ? blocks_read : block_reading;
  wire [7:0] write_location = {write_target[2:1], write_address};
  wire [7:0] read_location = {read_target[2:1], read_address};

  always @(posedge clk) begin
    if (write_valid) begin
      word_writer[write_location] <= write_sequence;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      blocks_written <= 4'd0;
      blocks_read <= 4'd0;
      block_reading <= 4'd0;
    end else begin
      if (write_start) begin
        blocks_written <= blocks_written + 4'd1;
      end

      if (read_start) begin
        blocks_read <= blocks_read + 4'd1;
        block_reading <= blocks_read;
      end
    end
  end

  always @(posedge clk) begin
    if (~reset) begin
      assert (!(write_valid && read_enable && write_location == read_location))
        else $error("delay buffer reads and writes bank %0d word %0d in one cycle", read_target[2:1], read_address);

      if (read_start) begin
        assert (read_block == blocks_read[2:0])
          else $error("delay buffer reads block %0d out of order, block %0d is next", read_block, blocks_read[2:0]);
      end

      if (read_enable) begin
        assert (word_writer[read_location] == read_sequence)
          else $error("delay buffer reads bank %0d word %0d after another block wrote it", read_target[2:1], read_address);
      end
    end
  end

endmodule
