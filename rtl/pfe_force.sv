module pfe_force #(
  parameter int MUL_STAGES       = 2,
  parameter int ADD_STAGES       = 3,
  parameter int REPULSION_STAGES = 16,
  parameter int DELTA_STAGE      = 7,
  parameter int VALUE_STAGE      = 14
) (
  // the output registers run on the lane's clock, every stage before them on its own gated clock
  input  logic        clk,
  // the core clock, ungated: the saturation event register loads on every edge
  input  logic        event_clk,
  input  logic [VALUE_STAGE+REPULSION_STAGES+2*ADD_STAGES+MUL_STAGES:DELTA_STAGE+1] stage_clk,

  // kept bit of the slot that enters the output registers
  input  logic        kept,

  // values and species words registered in VALUE_STAGE, the latter already finite
  input  logic [31:0] value_c,
  input  logic [31:0] value_d,
  input  logic [31:0] word_qq,
  input  logic [31:0] word_c6,

  // REPULSION_STAGES after the values, and the differences registered in DELTA_STAGE
  input  logic [31:0] repulsion,
  input  logic [20:0] delta_x,
  input  logic [20:0] delta_y,
  input  logic [20:0] delta_z,

  output logic [31:0] force_x,
  output logic [31:0] force_y,
  output logic [31:0] force_z,
  // a kept slot's component converted with its exponent field at 158 or above, one edge after the conversion
  output logic        saturate_event
);

  // stages of the results
  localparam int C_STAGE = VALUE_STAGE + MUL_STAGES;
  localparam int REPULSION_STAGE = VALUE_STAGE + REPULSION_STAGES;
  localparam int S_STAGE = REPULSION_STAGE + ADD_STAGES;
  localparam int F_STAGE = S_STAGE + ADD_STAGES;

  // c = QQ C and d = C6 D, held until the repulsion arrives
  logic [31:0] c_delay [C_STAGE:REPULSION_STAGE];
  logic [31:0] d_delay [C_STAGE:S_STAGE];

  pfe_fmul #(
    .STAGES  (MUL_STAGES),
    .A_FINITE(1'b1),
    .B_FINITE(1'b1)
  ) u_c (
    .stage_clk(stage_clk[VALUE_STAGE+1 +: MUL_STAGES]),
    .a        (word_qq),
    .b        (value_c),
    .product  (c_delay[C_STAGE])
  );

  pfe_fmul #(
    .STAGES  (MUL_STAGES),
    .A_FINITE(1'b1),
    .B_FINITE(1'b1)
  ) u_d (
    .stage_clk(stage_clk[VALUE_STAGE+1 +: MUL_STAGES]),
    .a        (word_c6),
    .b        (value_d),
    .product  (d_delay[C_STAGE])
  );

  for (genvar s = C_STAGE + 1; s <= REPULSION_STAGE; s++) begin : g_c_delay
    logic [31:0] held;

    always_ff @(posedge stage_clk[s])
      held <= c_delay[s-1];

    assign c_delay[s] = held;
  end

  for (genvar s = C_STAGE + 1; s <= S_STAGE; s++) begin : g_d_delay
    logic [31:0] held;

    always_ff @(posedge stage_clk[s])
      held <= d_delay[s-1];

    assign d_delay[s] = held;
  end

  // f = (c + rep) - d
  logic [31:0] s_value;
  logic [31:0] f_value;

  pfe_fadd #(
    .STAGES  (ADD_STAGES),
    .A_FINITE(1'b1),
    .B_FINITE(1'b1)
  ) u_s (
    .stage_clk(stage_clk[REPULSION_STAGE+1 +: ADD_STAGES]),
    .a        (c_delay[REPULSION_STAGE]),
    .b        (repulsion),
    .sum      (s_value)
  );

  pfe_fadd #(
    .STAGES  (ADD_STAGES),
    .A_FINITE(1'b1),
    .B_FINITE(1'b1)
  ) u_f (
    .stage_clk(stage_clk[S_STAGE+1 +: ADD_STAGES]),
    .a        (s_value),
    .b        (d_delay[S_STAGE] ^ 32'h80000000),
    .sum      (f_value)
  );

  // differences held until f, then converted
  logic [20:0] delta_delay [DELTA_STAGE:F_STAGE-1][3];
  logic [31:0] delta_value [3];
  logic [31:0] delta_f [3];
  logic [31:0] component [3];
  logic [31:0] component_integer [3];
  logic [31:0] force_out [3];

  assign delta_delay[DELTA_STAGE][0] = delta_x;
  assign delta_delay[DELTA_STAGE][1] = delta_y;
  assign delta_delay[DELTA_STAGE][2] = delta_z;

  for (genvar s = DELTA_STAGE + 1; s < F_STAGE; s++) begin : g_delta_delay
    logic [20:0] held [3];

    always_ff @(posedge stage_clk[s])
      held <= delta_delay[s-1];

    assign delta_delay[s] = held;
  end

  // a dropped pair or a bubble leaves zero in the output registers
  for (genvar axis = 0; axis < 3; axis++) begin : g_component
    pfe_fp_from_int #(
      .WIDTH(20),
      .SCALE(0)
    ) u_delta (
      .sign     (delta_delay[F_STAGE-1][axis][20]),
      .magnitude(delta_delay[F_STAGE-1][axis][19:0]),
      .value    (delta_value[axis])
    );

    always_ff @(posedge stage_clk[F_STAGE])
      delta_f[axis] <= delta_value[axis];

    pfe_fmul #(
      .STAGES  (MUL_STAGES),
      .B_WIDTH (20),
      .A_FINITE(1'b1)
    ) u_component (
      .stage_clk(stage_clk[F_STAGE+1 +: MUL_STAGES]),
      .a        (f_value),
      .b        (delta_f[axis]),
      .product  (component[axis])
    );

    pfe_fp_to_int u_integer (
      .value        (component[axis]),
      .integer_value(component_integer[axis])
    );

    always_ff @(posedge clk)
      force_out[axis] <= kept ? component_integer[axis] : 32'd0;
  end

  // the conversion saturates by the exponent field alone (pfe_fp_to_int), so the event follows the same rule
  logic [2:0] component_saturate;

  for (genvar axis = 0; axis < 3; axis++) begin : g_saturate
    assign component_saturate[axis] = component[axis][30:23] >= 8'd158;
  end

  always_ff @(posedge event_clk)
    saturate_event <= kept & (|component_saturate);

  assign force_x = force_out[0];
  assign force_y = force_out[1];
  assign force_z = force_out[2];

endmodule
