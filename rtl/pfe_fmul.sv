module pfe_fmul #(
  parameter int STAGES   = 3,
  parameter int B_WIDTH  = 24,
  parameter bit A_FINITE = 1'b0,
  parameter bit B_FINITE = 1'b0
) (
  input  logic [STAGES-1:0] stage_clk,
  input  logic [31:0]       a,
  input  logic [31:0]       b,
  output logic [31:0]       product
);

  // a finite operand never has exponent 255; B_WIDTH < 24 reads only the leading bits of b's significand, whose
  // other bits must be zero, and implies a finite b
  localparam int WIDTH = 24 + B_WIDTH;

  // operand decode
  logic              a_zero;
  logic              b_zero;
  logic              a_top;
  logic              b_top;
  logic [23:0]       a_significand;
  logic [23:0]       b_significand;
  logic [7:0]        a_exponent;
  logic [7:0]        b_exponent;

  assign a_zero = a[30:23] == 8'd0;
  assign b_zero = b[30:23] == 8'd0;
  assign a_top = A_FINITE ? 1'b0 : a[30:23] == 8'hFF;
  assign b_top = (B_FINITE || B_WIDTH < 24) ? 1'b0 : b[30:23] == 8'hFF;
  assign a_significand = a_top ? 24'hFFFFFF : {1'b1, a[22:0]};
  assign b_significand = b_top ? 24'hFFFFFF : {1'b1, b[22:0]};
  assign a_exponent = a_top ? 8'd254 : a[30:23];
  assign b_exponent = b_top ? 8'd254 : b[30:23];

  // radix-4 booth digits of b, partial products of a
  localparam int DIGITS = B_WIDTH / 2 + 1;

  logic [B_WIDTH+2:0] multiplier;
  logic [WIDTH-1:0]   partial [DIGITS];
  logic [WIDTH-1:0]   compressed [2];
  logic [DIGITS-1:0]  negative;

  assign multiplier = {2'b00, b_significand[23 -: B_WIDTH], 1'b0};

  for (genvar k = 0; k < DIGITS; k++) begin : g_partial
    logic [2:0]        triple;
    logic              one;
    logic              two;
    logic [24:0]       selected;
    logic [24:0]       digit_row;
    logic [WIDTH+3:0]  placed;

    assign triple = multiplier[2*k+2 -: 3];
    assign negative[k] = triple[2];
    assign one = triple[1] ^ triple[0];
    assign two = (triple == 3'b100) | (triple == 3'b011);
    assign selected = ({25{one}} & {1'b0, a_significand}) | ({25{two}} & {a_significand, 1'b0});
    assign digit_row = selected ^ {25{negative[k]}};

    // sign extension folded into constant ones, the two's complement carry of each row moved to the next
    if (k == 0) begin : g_first
      assign placed = (WIDTH+4)'({~negative[0], negative[0], negative[0], digit_row});
    end else begin : g_next
      assign placed = ((WIDTH+4)'({1'b1, ~negative[k], digit_row}) << (2 * k)) | ((WIDTH+4)'(negative[k-1]) << (2 * k - 2));
    end
    assign partial[k] = placed[WIDTH-1:0];
  end

  pfe_fp_csa_tree #(
    .ROWS    (DIGITS),
    .WIDTH   (WIDTH),
    .OUT_ROWS(2)
  ) u_tree (
    .rows_in (partial),
    .rows_out(compressed)
  );

  logic [WIDTH-1:0] sum_1;
  logic [WIDTH-1:0] carry_1;
  logic [8:0]       exponent_1;
  logic             sign_1;
  logic             zero_1;

  always_ff @(posedge stage_clk[0]) begin
    sum_1 <= compressed[0];
    carry_1 <= compressed[1];
    exponent_1 <= {1'b0, a_exponent} + {1'b0, b_exponent};
    sign_1 <= a[31] ^ b[31];
    zero_1 <= a_zero | b_zero;
  end

  // final add and round decision
  logic [WIDTH-1:0] full;
  logic             high;
  logic [23:0]      significand;
  logic             guard;
  logic             sticky;
  logic [9:0]       field;

  assign full = sum_1 + carry_1;
  assign high = full[WIDTH-1];
  assign significand = high ? full[WIDTH-1 -: 24] : full[WIDTH-2 -: 24];
  assign guard = high ? full[WIDTH-25] : full[WIDTH-26];
  assign sticky = high ? |full[WIDTH-26:0] : |full[WIDTH-27:0];
  assign field = {1'b0, exponent_1} - 10'd127 + {9'd0, high};

  logic [23:0] significand_2;
  logic        round_up_2;
  logic [9:0]  field_2;
  logic        sign_2;
  logic        zero_2;

  if (STAGES == 3) begin : g_round_stage
    always_ff @(posedge stage_clk[1]) begin
      significand_2 <= significand;
      round_up_2 <= guard & (sticky | significand[0]);
      field_2 <= field;
      sign_2 <= sign_1;
      zero_2 <= zero_1;
    end
  end else begin : g_round_direct
    assign significand_2 = significand;
    assign round_up_2 = guard & (sticky | significand[0]);
    assign field_2 = field;
    assign sign_2 = sign_1;
    assign zero_2 = zero_1;
  end

  // round and pack
  logic [24:0] rounded;
  logic [9:0]  result_field;
  logic        tiny;
  logic        huge;

  assign rounded = {1'b0, significand_2} + {24'd0, round_up_2};
  assign result_field = field_2 + {9'd0, rounded[24]};
  assign tiny = zero_2 | result_field[9] | (result_field == 10'd0);
  assign huge = !result_field[9] & (result_field[8] | &result_field[7:0]);

  always_ff @(posedge stage_clk[STAGES-1]) begin
    if (tiny)
      product <= 32'd0;
    else if (huge)
      product <= {sign_2, 31'h7F7FFFFF};
    else
      product <= {sign_2, result_field[7:0], rounded[22:0]};
  end

endmodule
