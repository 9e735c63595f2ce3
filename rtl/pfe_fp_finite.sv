module pfe_fp_finite (
  input  logic [31:0] value,
  output logic [31:0] finite
);

  // exponent 255 becomes the largest finite value of its sign
  assign finite = value[30:23] == 8'hFF ? {value[31], 31'h7F7FFFFF} : value;

endmodule
