module pfe_home_accum #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst,

  input  logic                   lane_valid,
  input  logic                   lane_first,
  input  logic                   lane_last,
  input  logic [6:0]             lane_i,
  input  logic [LANES-1:0][31:0] lane_x,
  input  logic [LANES-1:0][31:0] lane_y,
  input  logic [LANES-1:0][31:0] lane_z,

  output logic                   home_valid,
  output logic [6:0]             home_index,
  output logic [31:0]            home_x,
  output logic [31:0]            home_y,
  output logic [31:0]            home_z,
  output logic                   busy,

  // a home record with a clamped component, on the edge that loads the record
  output logic                   saturate_event
);

  localparam int SUM_BITS = 34;

  logic                          in_valid;
  logic                          in_first;
  logic                          in_last;
  logic [6:0]                    in_i;
  logic [LANES-1:0][31:0]        in_x;
  logic [LANES-1:0][31:0]        in_y;
  logic [LANES-1:0][31:0]        in_z;

  logic signed [SUM_BITS-1:0]    lanes_x;
  logic signed [SUM_BITS-1:0]    lanes_y;
  logic signed [SUM_BITS-1:0]    lanes_z;

  logic                          pre_valid;
  logic [2:0]                    pre_first;
  logic                          pre_last;
  logic [6:0]                    pre_i;
  logic signed [47:0]            pre_x;
  logic signed [47:0]            pre_y;
  logic signed [47:0]            pre_z;

  logic                          sum_valid;
  logic                          sum_last;
  logic [6:0]                    sum_i;
  logic signed [47:0]            sum_x;
  logic signed [47:0]            sum_y;
  logic signed [47:0]            sum_z;

  function automatic logic [31:0] saturate(input logic signed [47:0] value);
    if (value[47:31] == {17{value[47]}})
      return value[31:0];
    else if (value[47])
      return 32'h8000_0000;
    else
      return 32'h7fff_ffff;
  endfunction

  // lane outputs
  always_ff @(posedge clk) begin
    if (rst)
      in_valid <= 1'b0;
    else
      in_valid <= lane_valid;
  end

  always_ff @(posedge clk) begin
    in_first <= lane_first;
    in_last <= lane_last;
    in_i <= lane_i;
    in_x <= lane_x;
    in_y <= lane_y;
    in_z <= lane_z;
  end

  // pre-add of the lanes
  always_comb begin
    lanes_x = '0;
    lanes_y = '0;
    lanes_z = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      lanes_x = lanes_x + SUM_BITS'(signed'(in_x[lane]));
      lanes_y = lanes_y + SUM_BITS'(signed'(in_y[lane]));
      lanes_z = lanes_z + SUM_BITS'(signed'(in_z[lane]));
    end
  end

  // An empty slot adds zero and restarts nothing, so the loop needs no enable. The sum is registered
  // sign-extended and the restart bit once per component, which keeps fan-out off the loop.
  always_ff @(posedge clk) begin
    if (rst) begin
      pre_valid <= 1'b0;
      pre_first <= 3'd0;
      pre_last <= 1'b0;
    end else begin
      pre_valid <= in_valid;
      pre_first <= {3{in_valid & in_first}};
      pre_last <= in_valid & in_last;
    end
  end

  always_ff @(posedge clk) begin
    pre_i <= in_i;
    pre_x <= in_valid ? 48'(lanes_x) : '0;
    pre_y <= in_valid ? 48'(lanes_y) : '0;
    pre_z <= in_valid ? 48'(lanes_z) : '0;
  end

  // accumulate loop
  always_ff @(posedge clk) begin
    sum_x <= pre_first[0] ? pre_x : sum_x + pre_x;
    sum_y <= pre_first[1] ? pre_y : sum_y + pre_y;
    sum_z <= pre_first[2] ? pre_z : sum_z + pre_z;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
      sum_last <= 1'b0;
    end else begin
      sum_valid <= pre_valid;
      sum_last <= pre_last;
    end
  end

  always_ff @(posedge clk) begin
    sum_i <= pre_i;
  end

  function automatic logic clamps(input logic signed [47:0] value);
    return value[47:31] != {17{value[47]}};
  endfunction

  always_ff @(posedge clk)
    saturate_event <= sum_last & (clamps(sum_x) | clamps(sum_y) | clamps(sum_z));

  // saturated home record
  always_ff @(posedge clk) begin
    if (rst)
      home_valid <= 1'b0;
    else
      home_valid <= sum_last;
  end

  always_ff @(posedge clk) begin
    home_index <= sum_i;
    home_x <= saturate(sum_x);
    home_y <= saturate(sum_y);
    home_z <= saturate(sum_z);
  end

  assign busy = in_valid | pre_valid | sum_valid | home_valid;

endmodule
