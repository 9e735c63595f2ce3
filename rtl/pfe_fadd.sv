module pfe_fadd #(
  parameter int STAGES   = 3,
  parameter bit A_FINITE = 1'b0,
  parameter bit B_FINITE = 1'b0
) (
  input  logic [STAGES-1:0] stage_clk,
  input  logic [31:0]       a,
  input  logic [31:0]       b,
  output logic [31:0]       sum
);

  // operand decode, exponent 255 read as the largest finite value unless the operand is known finite
  logic        a_top;
  logic        b_top;
  logic [30:0] a_magnitude;
  logic [30:0] b_magnitude;

  assign a_top = A_FINITE ? 1'b0 : a[30:23] == 8'hFF;
  assign b_top = B_FINITE ? 1'b0 : b[30:23] == 8'hFF;
  assign a_magnitude = a[30:23] == 8'd0 ? 31'd0 : a_top ? 31'h7F7FFFFF : a[30:0];
  assign b_magnitude = b[30:23] == 8'd0 ? 31'd0 : b_top ? 31'h7F7FFFFF : b[30:0];

  // order by magnitude
  logic        swap;
  logic [30:0] larger;
  logic [30:0] smaller;
  logic [7:0]  distance;
  logic        smaller_zero;

  assign swap = b_magnitude > a_magnitude;
  assign larger = swap ? b_magnitude : a_magnitude;
  assign smaller = swap ? a_magnitude : b_magnitude;
  assign distance = swap ? b_magnitude[30:23] - a_magnitude[30:23] : a_magnitude[30:23] - b_magnitude[30:23];
  assign smaller_zero = smaller[30:23] == 8'd0;

  // align the smaller operand, guard and round bits kept, the rest folded into sticky
  logic [55:0] shifted;
  logic        far;
  logic [25:0] aligned;
  logic        sticky;

  assign shifted = {~smaller_zero, smaller[22:0], 32'd0} >> distance[4:0];
  assign far = distance > 8'd25;
  assign aligned = far ? 26'd0 : shifted[55:30];
  assign sticky = far ? ~smaller_zero : |shifted[29:0];

  logic [23:0] larger_significand_1;
  logic [25:0] aligned_1;
  logic        sticky_1;
  logic [7:0]  exponent_1;
  logic        sign_1;
  logic        subtract_1;
  logic        zero_1;

  always_ff @(posedge stage_clk[0]) begin
    larger_significand_1 <= {1'b1, larger[22:0]};
    aligned_1 <= aligned;
    sticky_1 <= sticky;
    exponent_1 <= larger[30:23];
    sign_1 <= swap ? b[31] : a[31];
    subtract_1 <= a[31] ^ b[31];
    zero_1 <= larger[30:23] == 8'd0;
  end

  // add or subtract, the larger magnitude first, and count leading zeros
  logic [27:0] larger_frame;
  logic [27:0] smaller_frame;
  logic [27:0] total;

  assign larger_frame = {1'b0, larger_significand_1, 3'd0};
  assign smaller_frame = {1'b0, aligned_1, sticky_1};
  assign total = subtract_1 ? larger_frame - smaller_frame : larger_frame + smaller_frame;

  logic [4:0] leading;

  always_comb begin
    leading = 5'd0;
    for (int i = 0; i < 28; i++) begin
      if (total[i])
        leading = 5'(27 - i);
    end
  end

  logic [27:0] total_2;
  logic [4:0]  leading_2;
  logic [7:0]  exponent_2;
  logic        sign_2;
  logic        zero_2;

  if (STAGES == 3) begin : g_normalize_stage
    always_ff @(posedge stage_clk[1]) begin
      total_2 <= total;
      leading_2 <= leading;
      exponent_2 <= exponent_1;
      sign_2 <= sign_1;
      zero_2 <= zero_1 | (total == 28'd0);
    end
  end else begin : g_normalize_direct
    assign total_2 = total;
    assign leading_2 = leading;
    assign exponent_2 = exponent_1;
    assign sign_2 = sign_1;
    assign zero_2 = zero_1 | (total == 28'd0);
  end

  // normalize, round and pack
  logic [27:0] normalized;
  logic [23:0] significand;
  logic        round_up;
  logic [24:0] rounded;
  logic [9:0]  field;
  logic        tiny;
  logic        huge;

  assign normalized = total_2 << leading_2;
  assign significand = normalized[27:4];
  assign round_up = normalized[3] & (|normalized[2:0] | normalized[4]);
  assign rounded = {1'b0, significand} + {24'd0, round_up};
  assign field = {2'b00, exponent_2} + 10'd1 - {5'd0, leading_2} + {9'd0, rounded[24]};
  assign tiny = zero_2 | field[9] | (field == 10'd0);
  assign huge = !field[9] & (field[8] | &field[7:0]);

  always_ff @(posedge stage_clk[STAGES-1]) begin
    if (tiny)
      sum <= 32'd0;
    else if (huge)
      sum <= {sign_2, 31'h7F7FFFFF};
    else
      sum <= {sign_2, field[7:0], rounded[22:0]};
  end

endmodule
