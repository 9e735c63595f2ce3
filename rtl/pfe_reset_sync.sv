module pfe_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic first_stage_n;
  logic second_stage_n;

  always_ff @(posedge clk) begin
    first_stage_n <= rst_n;
    second_stage_n <= first_stage_n;
  end

  assign rst = ~second_stage_n;

endmodule
