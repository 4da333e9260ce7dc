`timescale 1ns/1ps

module pinios_cpr_xcheck_tb;

  reg         clk = 1'b0;
  reg         ring_clk = 1'b0;
  reg         rst_n = 1'b0;
  reg         ring_rst_n = 1'b0;
  reg         in_valid = 1'b0;
  reg  [39:0] in_data = 40'd0;
  reg         ring_in_valid = 1'b0;
  reg  [7:0]  ring_in_data = 8'd0;
  wire        in_ready;
  wire        out_valid;
  wire [47:0] out_data;
  wire        ring_out_valid;
  wire [7:0]  ring_out_data;
  wire [7:0]  scan_out;

  integer cycle = 0;
  integer errors = 0;
  integer checked = 0;
  integer delivered = 0;

  pinios_cpr dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (1'b0),
    .in_valid       (in_valid),
    .in_data        (in_data),
    .in_ready       (in_ready),
    .out_valid      (out_valid),
    .out_data       (out_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  always #0.44445 clk = ~clk;
  always #2.5 ring_clk = ~ring_clk;

  // CONTROL OUTPUTS AFTER RESET
  // Every register starts unknown in four-state simulation, so any control output that is still X here depends on
  // state that the reset did not reach.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > 40) begin
      checked <= checked + 1;
      if (^{in_ready, out_valid, scan_out} === 1'bx) begin
        errors <= errors + 1;
        if (errors < 10)
          $display("XCHECK unknown core output at cycle %0d: in_ready=%b out_valid=%b scan_out=%b",
                   cycle, in_ready, out_valid, scan_out);
      end
      if (out_valid === 1'b1)
        delivered <= delivered + 1;
      if (out_valid === 1'b1 && ^out_data === 1'bx) begin
        errors <= errors + 1;
        if (errors < 10)
          $display("XCHECK unknown out_data with out_valid at cycle %0d", cycle);
      end
    end
  end

  always @(posedge ring_clk) begin
    if (cycle > 40 && ^ring_out_valid === 1'bx) begin
      errors <= errors + 1;
      $display("XCHECK unknown ring_out_valid at cycle %0d", cycle);
    end
  end

  // STIMULUS
  // A full-rate stream of small ramps, so that blocks reach the output and the pipeline's valid bits are exercised.
  integer beat = 0;
  always @(posedge clk) begin
    if (in_valid && in_ready) begin
      beat <= beat + 1;
    end
  end

  always @(negedge clk) begin
    in_valid <= rst_n && (cycle % 4 != 3);
    in_data <= {beat[9:0] ^ 10'h155, beat[9:0], ~beat[9:0], beat[9:0] ^ 10'h2aa};
  end

  initial begin
    #20;
    ring_rst_n = 1'b1;
    #5;
    rst_n = 1'b1;
    #700;
    if (checked == 0) begin
      $display("XCHECK FAIL nothing was checked");
      $finish;
    end
    if (beat == 0) begin
      $display("XCHECK FAIL no beat was accepted, so the pipeline was not exercised");
      $finish;
    end
    if (delivered == 0) begin
      $display("XCHECK FAIL no beat reached the output, so its valid path was not exercised");
      $finish;
    end
    if (errors != 0) begin
      $display("XCHECK FAIL %0d unknown control outputs after reset", errors);
    end else begin
      $display("XCHECK PASS %0d cycles checked, %0d beats accepted, %0d delivered", checked, beat, delivered);
    end
    $finish;
  end

endmodule
