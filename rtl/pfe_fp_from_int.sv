module pfe_fp_from_int #(
  parameter int WIDTH = 20,
  parameter int SCALE = 0
) (
  input  logic             sign,
  input  logic [WIDTH-1:0] magnitude,
  output logic [31:0]      value
);

  // exact for WIDTH up to 24, the value is (-1)^sign * magnitude * 2^-SCALE
  logic [4:0]  leading;
  logic [23:0] normalized;
  logic [7:0]  field;

  always_comb begin
    leading = 5'd0;
    for (int i = 0; i < WIDTH; i++) begin
      if (magnitude[i])
        leading = 5'(WIDTH - 1 - i);
    end
  end

  assign normalized = 24'(magnitude) << (5'(24 - WIDTH) + leading);
  assign field = 8'(127 + WIDTH - 1 - SCALE) - {3'd0, leading};
  assign value = magnitude == '0 ? 32'd0 : {sign, field, normalized[22:0]};

endmodule
