module pfe_repulsion #(
  parameter int MUL_STAGES  = 2,
  parameter int ADD_STAGES  = 3,
  parameter int VALUE_STAGE = 14
) (
  input  logic        clk,
  input  logic        scan_en,

  // one gated clock for each stage after the values
  input  logic [VALUE_STAGE+4*MUL_STAGES+2*ADD_STAGES+2:VALUE_STAGE+1] stage_clk,

  input  logic [31:0] value_r,
  input  logic [31:0] value_q,
  // species words, already finite
  input  logic [31:0] word_ar,
  input  logic [31:0] word_k,
  input  logic [31:0] word_fs,

  // fraction table window
  input  logic        table_write,
  input  logic        table_read,
  input  logic [4:0]  table_entry,
  input  logic [63:0] table_write_data,
  output logic [63:0] table_read_data,

  output logic [31:0] repulsion
);

  // stages of the results
  localparam int T_STAGE = VALUE_STAGE + MUL_STAGES;
  localparam int U_STAGE = T_STAGE + 1;
  localparam int SEGMENT_STAGE = U_STAGE + 1;
  localparam int G_STAGE = SEGMENT_STAGE + MUL_STAGES + ADD_STAGES;
  localparam int A_STAGE = G_STAGE + MUL_STAGES;
  localparam int B_STAGE = A_STAGE + ADD_STAGES;

  // fraction table, F0 in the low word and F1 in the high word
  // each word has its own gate, with no reset term, because a core reset keeps the table
  logic [63:0] fraction_table [32];

  for (genvar e = 0; e < 32; e++) begin : g_entry
    for (genvar w = 0; w < 2; w++) begin : g_word
      logic        word_clk;
      logic [31:0] stored;

      pfe_clock_gate u_gate (
        .clk      (clk),
        .enable   (table_write && table_entry == 5'(e)),
        .scan_en  (scan_en),
        .gated_clk(word_clk)
      );

      always_ff @(posedge word_clk) begin
        stored <= table_write_data[32*w +: 32];
      end

      assign fraction_table[e][32*w +: 32] = stored;
    end
  end

  // t = R K
  logic [31:0] t;

  pfe_fmul #(
    .STAGES  (MUL_STAGES),
    .A_FINITE(1'b1),
    .B_FINITE(1'b1)
  ) u_t (
    .stage_clk(stage_clk[VALUE_STAGE+1 +: MUL_STAGES]),
    .a        (word_k),
    .b        (value_r),
    .product  (t)
  );

  // u = floor(|t| 2^16), zero for |t| below 2^-16, out of range from 64 up
  logic [7:0]  shift;
  logic [21:0] shifted;
  logic        out_of_range_u;
  logic [21:0] u;

  assign shift = 8'd134 - t[30:23];
  assign shifted = 22'({1'b1, t[22:0]} >> shift[4:0]);

  always_ff @(posedge stage_clk[U_STAGE]) begin
    out_of_range_u <= t[30:23] > 8'd132;
    u <= shift > 8'd23 ? 22'd0 : shifted;
  end

  // segment lookup, shared with the window readback
  // the lane opens this stage's gate for a window read as well, since the window reads these registers
  logic [31:0] x_value;
  logic [4:0]  segment;
  logic [31:0] start_s;
  logic [31:0] change_s;
  logic [31:0] x_s;
  logic [5:0]  n_s;
  logic        out_of_range_s;

  pfe_fp_from_int #(
    .WIDTH(11),
    .SCALE(11)
  ) u_x (
    .sign     (1'b0),
    .magnitude(u[10:0]),
    .value    (x_value)
  );

  assign segment = table_read ? table_entry : u[15:11];

  always_ff @(posedge stage_clk[SEGMENT_STAGE]) begin
    start_s <= fraction_table[segment][31:0];
    change_s <= fraction_table[segment][63:32];
    x_s <= x_value;
    n_s <= u[21:16];
    out_of_range_s <= out_of_range_u;
  end

  assign table_read_data = {change_s, start_s};

  // g = F0 + F1 x
  logic [31:0] change_x;
  logic [31:0] start_delay [SEGMENT_STAGE:SEGMENT_STAGE+MUL_STAGES];
  logic [31:0] g;

  pfe_fmul #(
    .STAGES (MUL_STAGES),
    .B_WIDTH(11)
  ) u_change (
    .stage_clk(stage_clk[SEGMENT_STAGE+1 +: MUL_STAGES]),
    .a        (change_s),
    .b        (x_s),
    .product  (change_x)
  );

  pfe_fp_finite u_start (
    .value (start_s),
    .finite(start_delay[SEGMENT_STAGE])
  );

  for (genvar s = SEGMENT_STAGE + 1; s <= SEGMENT_STAGE + MUL_STAGES; s++) begin : g_start_delay
    logic [31:0] held;

    always_ff @(posedge stage_clk[s])
      held <= start_delay[s-1];

    assign start_delay[s] = held;
  end

  pfe_fadd #(
    .STAGES  (ADD_STAGES),
    .A_FINITE(1'b1),
    .B_FINITE(1'b1)
  ) u_g (
    .stage_clk(stage_clk[SEGMENT_STAGE+MUL_STAGES+1 +: ADD_STAGES]),
    .a        (start_delay[SEGMENT_STAGE+MUL_STAGES]),
    .b        (change_x),
    .sum      (g)
  );

  // E = g 2^-n on the exponent field
  logic [5:0]  n_delay [SEGMENT_STAGE:G_STAGE];
  logic        out_of_range_delay [SEGMENT_STAGE:G_STAGE];
  logic [8:0]  e_field;
  logic        e_zero;
  logic [31:0] e_value;

  assign n_delay[SEGMENT_STAGE] = n_s;
  assign out_of_range_delay[SEGMENT_STAGE] = out_of_range_s;

  for (genvar s = SEGMENT_STAGE + 1; s <= G_STAGE; s++) begin : g_n_delay
    logic [5:0] held;
    logic       held_out_of_range;

    always_ff @(posedge stage_clk[s]) begin
      held <= n_delay[s-1];
      held_out_of_range <= out_of_range_delay[s-1];
    end

    assign n_delay[s] = held;
    assign out_of_range_delay[s] = held_out_of_range;
  end

  assign e_field = {1'b0, g[30:23]} - {3'd0, n_delay[G_STAGE]};
  assign e_zero = out_of_range_delay[G_STAGE] | (g[30:23] == 8'd0) | e_field[8] | (e_field == 9'd0);
  assign e_value = {g[31], e_zero ? 8'd0 : e_field[7:0], g[22:0]};

  // AR, FS and Q held until they are used
  logic [31:0] ar_delay [VALUE_STAGE:G_STAGE];
  logic [31:0] fs_delay [VALUE_STAGE:A_STAGE];
  logic [31:0] q_delay [VALUE_STAGE:B_STAGE];

  assign ar_delay[VALUE_STAGE] = word_ar;
  assign fs_delay[VALUE_STAGE] = word_fs;
  assign q_delay[VALUE_STAGE] = value_q;

  for (genvar s = VALUE_STAGE + 1; s <= G_STAGE; s++) begin : g_ar_delay
    logic [31:0] held;

    always_ff @(posedge stage_clk[s])
      held <= ar_delay[s-1];

    assign ar_delay[s] = held;
  end

  for (genvar s = VALUE_STAGE + 1; s <= A_STAGE; s++) begin : g_fs_delay
    logic [31:0] held;

    always_ff @(posedge stage_clk[s])
      held <= fs_delay[s-1];

    assign fs_delay[s] = held;
  end

  for (genvar s = VALUE_STAGE + 1; s <= B_STAGE; s++) begin : g_q_delay
    logic [31:0] held;

    always_ff @(posedge stage_clk[s])
      held <= q_delay[s-1];

    assign q_delay[s] = held;
  end

  // a = AR E
  logic [31:0] a_value;

  pfe_fmul #(
    .STAGES  (MUL_STAGES),
    .A_FINITE(1'b1),
    .B_FINITE(1'b1)
  ) u_a (
    .stage_clk(stage_clk[G_STAGE+1 +: MUL_STAGES]),
    .a        (ar_delay[G_STAGE]),
    .b        (e_value),
    .product  (a_value)
  );

  // b = a - FS
  logic [31:0] b_value;

  pfe_fadd #(
    .STAGES  (ADD_STAGES),
    .A_FINITE(1'b1),
    .B_FINITE(1'b1)
  ) u_b (
    .stage_clk(stage_clk[A_STAGE+1 +: ADD_STAGES]),
    .a        (a_value),
    .b        (fs_delay[A_STAGE] ^ 32'h80000000),
    .sum      (b_value)
  );

  // rep = b Q
  pfe_fmul #(
    .STAGES  (MUL_STAGES),
    .A_FINITE(1'b1),
    .B_FINITE(1'b1)
  ) u_rep (
    .stage_clk(stage_clk[B_STAGE+1 +: MUL_STAGES]),
    .a        (b_value),
    .b        (q_delay[B_STAGE]),
    .product  (repulsion)
  );

endmodule
