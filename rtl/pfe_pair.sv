module pfe_pair #(
  parameter int LANE       = 0,
  parameter int LANES      = 2,
  parameter int MUL_STAGES = 2,
  parameter int ADD_STAGES = 3
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         enable,

  // stage gates, from the table index to the values
  input  logic [9+MUL_STAGES+ADD_STAGES:7] stage_clk,

  // slot fields as registered by the lane
  input  logic [63:0]  home,
  input  logic         half,
  input  logic         self_pair,
  input  logic [7:0]   slot,
  input  logic [6:0]   home_index,

  input  logic [63:0]  neighbor0,
  input  logic [63:0]  neighbor1,

  input  logic [41:0]  cutoff,
  input  logic [5:0]   table_base,

  output logic [5:0]   species_index,
  output logic [5:0]   table_index,
  output logic         kept,
  input  logic [255:0] table_entry,

  // sign and magnitude of each difference
  output logic [20:0]  delta_x,
  output logic [20:0]  delta_y,
  output logic [20:0]  delta_z,
  output logic         clamp,

  output logic [31:0]  value_c,
  output logic [31:0]  value_d,
  output logic [31:0]  value_r,
  output logic [31:0]  value_q
);

  logic pipe_clk;

  pfe_clock_gate u_gate (
    .clk      (clk),
    .enable   (enable | rst),
    .scan_en  (scan_en),
    .gated_clk(pipe_clk)
  );

  // neighbor record at the macro output, drop rules on validity and self pairs
  logic [9:0]  neighbor_index;
  logic [63:0] neighbor;
  logic [59:0] home_2;
  logic [59:0] neighbor_2;
  logic [5:0]  species_2;
  logic        allowed_2;

  assign neighbor_index = 10'(LANES * slot + LANE);
  assign neighbor = half ? neighbor1 : neighbor0;

  always_ff @(posedge pipe_clk) begin
    home_2 <= home[59:0];
    neighbor_2 <= neighbor[59:0];
    species_2 <= {home[62:60], neighbor[62:60]};
    allowed_2 <= home[63] & neighbor[63] & (!self_pair | neighbor_index > {3'd0, home_index});
  end

  assign species_index = species_2;

  // differences as sign and magnitude
  logic [19:0] magnitude_3 [3];
  logic [2:0]  negative_3;
  logic        allowed_3;

  for (genvar axis = 0; axis < 3; axis++) begin : g_difference
    logic [20:0] forward;
    logic [19:0] backward;

    assign forward = {1'b0, home_2[20*axis +: 20]} - {1'b0, neighbor_2[20*axis +: 20]};
    assign backward = neighbor_2[20*axis +: 20] - home_2[20*axis +: 20];

    always_ff @(posedge pipe_clk) begin
      negative_3[axis] <= forward[20];
      magnitude_3[axis] <= forward[20] ? backward : forward[19:0];
    end
  end

  always_ff @(posedge pipe_clk)
    allowed_3 <= allowed_2;

  // squares as partial products, the upper rows folded into the free ends of the lower ones
  logic [41:0] square_rows [33];
  logic [41:0] square_partial [5];

  for (genvar axis = 0; axis < 3; axis++) begin : g_square
    logic [41:0] rows [20];

    for (genvar r = 0; r < 20; r++) begin : g_row
      assign rows[r] = magnitude_3[axis][r] ? 42'({{1'b0, magnitude_3[axis]} >> (r + 1), 2'b01}) << (2 * r) : 42'd0;
    end

    for (genvar r = 0; r < 9; r++) begin : g_fold
      assign square_rows[11*axis+r] = rows[r] | rows[r+11];
    end
    assign square_rows[11*axis+9] = rows[9];
    assign square_rows[11*axis+10] = rows[10];
  end

  pfe_fp_csa_tree #(
    .ROWS    (33),
    .WIDTH   (42),
    .OUT_ROWS(5)
  ) u_square_tree (
    .rows_in (square_rows),
    .rows_out(square_partial)
  );

  logic [41:0] partial_4 [5];
  logic [19:0] magnitude_4 [3];
  logic [2:0]  negative_4;
  logic        allowed_4;

  always_ff @(posedge pipe_clk) begin
    partial_4 <= square_partial;
    magnitude_4 <= magnitude_3;
    negative_4 <= negative_3;
    allowed_4 <= allowed_3;
  end

  // r squared
  logic [41:0] square_sum [2];
  logic [41:0] distance_5;
  logic [19:0] magnitude_5 [3];
  logic [2:0]  negative_5;
  logic        allowed_5;

  pfe_fp_csa_tree #(
    .ROWS    (5),
    .WIDTH   (42),
    .OUT_ROWS(2)
  ) u_sum_tree (
    .rows_in (partial_4),
    .rows_out(square_sum)
  );

  always_ff @(posedge pipe_clk) begin
    distance_5 <= square_sum[0] + square_sum[1];
    magnitude_5 <= magnitude_4;
    negative_5 <= negative_4;
    allowed_5 <= allowed_4;
  end

  // cutoff, leading one and truncated mantissa
  logic [5:0]  leading;
  logic [41:0] normalized;
  logic        kept_6;
  logic [5:0]  exponent_6;
  logic [22:0] mantissa_6;
  logic [19:0] magnitude_6 [3];
  logic [2:0]  negative_6;

  always_comb begin
    leading = 6'd0;
    for (int b = 0; b < 42; b++) begin
      if (distance_5[b])
        leading = 6'(41 - b);
    end
  end

  assign normalized = distance_5 << leading;
  assign kept = kept_6;

  always_ff @(posedge pipe_clk) begin
    kept_6 <= allowed_5 & (distance_5 != 42'd0) & (distance_5 < cutoff);
    exponent_6 <= 6'd41 - leading;
    mantissa_6 <= normalized[40:18];
    magnitude_6 <= magnitude_5;
    negative_6 <= negative_5;
  end

  // table index and fraction, clamped at both ends of the table
  logic [6:0]  binade;
  logic        below;
  logic        above;
  logic [19:0] fraction_7;
  logic        clamp_7;

  assign binade = {1'b0, exponent_6} - {1'b0, table_base};
  assign below = binade[6];
  assign above = !binade[6] & (binade[5:3] != 3'd0);

  always_ff @(posedge stage_clk[7]) begin
    if (below)
      table_index <= 6'd0;
    else if (above)
      table_index <= 6'd63;
    else
      table_index <= {binade[2:0], mantissa_6[22:20]};
    fraction_7 <= (below | above) ? 20'd0 : mantissa_6[19:0];
    clamp_7 <= below | above;
    delta_x <= {negative_6[0], magnitude_6[0]};
    delta_y <= {negative_6[1], magnitude_6[1]};
    delta_z <= {negative_6[2], magnitude_6[2]};
  end

  assign clamp = clamp_7;

  // fraction to fp32 while the function table is read
  logic [31:0]  fraction_value;
  logic [31:0]  fraction_8;
  logic [31:0]  fraction_9;
  logic [255:0] entry_finite;
  logic [255:0] entry_9;

  // table words as operands, exponent 255 taken as the largest finite value
  for (genvar w = 0; w < 8; w++) begin : g_finite
    pfe_fp_finite u_finite (
      .value (table_entry[32*w +: 32]),
      .finite(entry_finite[32*w +: 32])
    );
  end

  pfe_fp_from_int #(
    .WIDTH(20),
    .SCALE(20)
  ) u_fraction (
    .sign     (1'b0),
    .magnitude(fraction_7),
    .value    (fraction_value)
  );

  always_ff @(posedge stage_clk[8])
    fraction_8 <= fraction_value;

  always_ff @(posedge stage_clk[9]) begin
    fraction_9 <= fraction_8;
    entry_9 <= entry_finite;
  end

  // interpolation of C, D, R and Q
  logic [31:0] values [4];

  for (genvar w = 0; w < 4; w++) begin : g_interpolate
    logic [31:0] change;
    logic [31:0] start [9:9+MUL_STAGES];

    pfe_fmul #(
      .STAGES  (MUL_STAGES),
      .B_WIDTH (20),
      .A_FINITE(1'b1)
    ) u_change (
      .stage_clk(stage_clk[10 +: MUL_STAGES]),
      .a        (entry_9[64*w+32 +: 32]),
      .b        (fraction_9),
      .product  (change)
    );

    // start word beside the multiply
    assign start[9] = entry_9[64*w +: 32];

    for (genvar s = 10; s <= 9 + MUL_STAGES; s++) begin : g_start
      logic [31:0] held;

      always_ff @(posedge stage_clk[s])
        held <= start[s-1];

      assign start[s] = held;
    end

    pfe_fadd #(
      .STAGES  (ADD_STAGES),
      .A_FINITE(1'b1),
      .B_FINITE(1'b1)
    ) u_value (
      .stage_clk(stage_clk[10+MUL_STAGES +: ADD_STAGES]),
      .a        (start[9+MUL_STAGES]),
      .b        (change),
      .sum      (values[w])
    );
  end

  assign value_c = values[0];
  assign value_d = values[1];
  assign value_r = values[2];
  assign value_q = values[3];

endmodule
