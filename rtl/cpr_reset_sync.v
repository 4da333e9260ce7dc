// Reset synchroniser: asserts at once with the pin and releases two clock edges after it.
module cpr_reset_sync (
  input  wire clk,
  input  wire reset_n,
  output wire reset
);

  reg stage1;
  reg stage2;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage1 <= 1'b1;
      stage2 <= 1'b1;
    end else begin
      stage1 <= 1'b0;
      stage2 <= stage1;
    end
  end

  assign reset = stage2;

endmodule
