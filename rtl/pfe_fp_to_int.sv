module pfe_fp_to_int (
  input  logic [31:0] value,
  output logic [31:0] integer_value
);

  // truncation toward zero, saturated to the signed 32-bit range
  logic [7:0]  field;
  logic [30:0] magnitude;
  logic        saturate;

  assign field = value[30:23];
  assign saturate = field >= 8'd158;
  assign magnitude = field < 8'd127 ? 31'd0 : {1'b1, value[22:0], 7'd0} >> (8'd157 - field);

  always_comb begin
    if (saturate)
      integer_value = value[31] ? 32'h80000000 : 32'h7FFFFFFF;
    else if (value[31])
      integer_value = -{1'b0, magnitude};
    else
      integer_value = {1'b0, magnitude};
  end

endmodule
