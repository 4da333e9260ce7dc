// Twiddle table W^e = exp(-j*2*pi*e/64) in 12-bit values scaled by 1024.
module cpr_twiddle (
  input  wire [5:0]  exponent,
  output reg  [11:0] cosine,
  output reg  [11:0] sine
);

  reg [11:0] base_cosine;
  reg [11:0] base_sine;

  // FIRST QUADRANT
  always @(*) begin
    case (exponent[3:0])
      4'd0:    begin base_cosine = 12'sd1024; base_sine = 12'sd0;     end
      4'd1:    begin base_cosine = 12'sd1019; base_sine = -12'sd100;  end
      4'd2:    begin base_cosine = 12'sd1004; base_sine = -12'sd200;  end
      4'd3:    begin base_cosine = 12'sd980;  base_sine = -12'sd297;  end
      4'd4:    begin base_cosine = 12'sd946;  base_sine = -12'sd392;  end
      4'd5:    begin base_cosine = 12'sd903;  base_sine = -12'sd483;  end
      4'd6:    begin base_cosine = 12'sd851;  base_sine = -12'sd569;  end
      4'd7:    begin base_cosine = 12'sd792;  base_sine = -12'sd650;  end
      4'd8:    begin base_cosine = 12'sd724;  base_sine = -12'sd724;  end
      4'd9:    begin base_cosine = 12'sd650;  base_sine = -12'sd792;  end
      4'd10:   begin base_cosine = 12'sd569;  base_sine = -12'sd851;  end
      4'd11:   begin base_cosine = 12'sd483;  base_sine = -12'sd903;  end
      4'd12:   begin base_cosine = 12'sd392;  base_sine = -12'sd946;  end
      4'd13:   begin base_cosine = 12'sd297;  base_sine = -12'sd980;  end
      4'd14:   begin base_cosine = 12'sd200;  base_sine = -12'sd1004; end
      default: begin base_cosine = 12'sd100;  base_sine = -12'sd1019; end
    endcase
  end

  // Each quarter turn multiplies by -j, which is exact in the rounded table.
  always @(*) begin
    case (exponent[5:4])
      2'd0:    begin cosine = base_cosine;  sine = base_sine;    end
      2'd1:    begin cosine = base_sine;    sine = -base_cosine; end
      2'd2:    begin cosine = -base_cosine; sine = -base_sine;   end
      default: begin cosine = -base_sine;   sine = base_cosine;  end
    endcase
  end

endmodule
