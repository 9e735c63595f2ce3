module pfe_force #(
  parameter int MUL_STAGES       = 2,
  parameter int ADD_STAGES       = 3,
  parameter int REPULSION_STAGES = 16,
  parameter int DELTA_LEAD       = 7
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        enable,

  // kept bit of the slot that enters the output registers
  input  logic        kept,

  input  logic [31:0] value_c,
  input  logic [31:0] value_d,
  // species words, already finite
  input  logic [31:0] word_qq,
  input  logic [31:0] word_c6,

  // REPULSION_STAGES after the values, and the differences DELTA_LEAD before them
  input  logic [31:0] repulsion,
  input  logic [20:0] delta_x,
  input  logic [20:0] delta_y,
  input  logic [20:0] delta_z,

  output logic [31:0] force_x,
  output logic [31:0] force_y,
  output logic [31:0] force_z
);

  localparam int C_DELAY = REPULSION_STAGES - MUL_STAGES;
  localparam int D_DELAY = C_DELAY + ADD_STAGES;
  localparam int DELTA_DELAY = DELTA_LEAD + REPULSION_STAGES + 2 * ADD_STAGES - 1;

  logic pipe_clk;

  pfe_clock_gate u_gate (
    .clk      (clk),
    .enable   (enable | rst),
    .scan_en  (scan_en),
    .gated_clk(pipe_clk)
  );

  // c = QQ C and d = C6 D, held until the repulsion arrives
  logic [31:0] c_value;
  logic [31:0] d_value;
  logic [31:0] c_delay [C_DELAY];
  logic [31:0] d_delay [D_DELAY];

  pfe_fmul #(
    .STAGES  (MUL_STAGES),
    .A_FINITE(1'b1),
    .B_FINITE(1'b1)
  ) u_c (
    .stage_clk({MUL_STAGES{pipe_clk}}),
    .a        (word_qq),
    .b        (value_c),
    .product  (c_value)
  );

  pfe_fmul #(
    .STAGES  (MUL_STAGES),
    .A_FINITE(1'b1),
    .B_FINITE(1'b1)
  ) u_d (
    .stage_clk({MUL_STAGES{pipe_clk}}),
    .a        (word_c6),
    .b        (value_d),
    .product  (d_value)
  );

  always_ff @(posedge pipe_clk) begin
    c_delay[0] <= c_value;
    for (int s = 1; s < C_DELAY; s++)
      c_delay[s] <= c_delay[s-1];
    d_delay[0] <= d_value;
    for (int s = 1; s < D_DELAY; s++)
      d_delay[s] <= d_delay[s-1];
  end

  // f = (c + rep) - d
  logic [31:0] s_value;
  logic [31:0] f_value;

  pfe_fadd #(
    .STAGES  (ADD_STAGES),
    .A_FINITE(1'b1),
    .B_FINITE(1'b1)
  ) u_s (
    .stage_clk({ADD_STAGES{pipe_clk}}),
    .a        (c_delay[C_DELAY-1]),
    .b        (repulsion),
    .sum      (s_value)
  );

  pfe_fadd #(
    .STAGES  (ADD_STAGES),
    .A_FINITE(1'b1),
    .B_FINITE(1'b1)
  ) u_f (
    .stage_clk({ADD_STAGES{pipe_clk}}),
    .a        (s_value),
    .b        (d_delay[D_DELAY-1] ^ 32'h80000000),
    .sum      (f_value)
  );

  // differences held until f, then converted
  logic [20:0] delta_delay [DELTA_DELAY][3];
  logic [31:0] delta_value [3];
  logic [31:0] delta_f [3];
  logic [31:0] component [3];
  logic [31:0] component_integer [3];
  logic [31:0] force_out [3];

  always_ff @(posedge pipe_clk) begin
    delta_delay[0][0] <= delta_x;
    delta_delay[0][1] <= delta_y;
    delta_delay[0][2] <= delta_z;
    for (int s = 1; s < DELTA_DELAY; s++)
      delta_delay[s] <= delta_delay[s-1];
  end

  // a dropped pair or a bubble leaves zero in the output registers
  for (genvar axis = 0; axis < 3; axis++) begin : g_component
    pfe_fp_from_int #(
      .WIDTH(20),
      .SCALE(0)
    ) u_delta (
      .sign     (delta_delay[DELTA_DELAY-1][axis][20]),
      .magnitude(delta_delay[DELTA_DELAY-1][axis][19:0]),
      .value    (delta_value[axis])
    );

    always_ff @(posedge pipe_clk)
      delta_f[axis] <= delta_value[axis];

    pfe_fmul #(
      .STAGES  (MUL_STAGES),
      .B_WIDTH (20),
      .A_FINITE(1'b1)
    ) u_component (
      .stage_clk({MUL_STAGES{pipe_clk}}),
      .a        (f_value),
      .b        (delta_f[axis]),
      .product  (component[axis])
    );

    pfe_fp_to_int u_integer (
      .value        (component[axis]),
      .integer_value(component_integer[axis])
    );

    always_ff @(posedge pipe_clk)
      force_out[axis] <= kept ? component_integer[axis] : 32'd0;
  end

  assign force_x = force_out[0];
  assign force_y = force_out[1];
  assign force_z = force_out[2];

endmodule
