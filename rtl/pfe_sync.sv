// Two-flop synchronizer of a level from the other clock domain. It has no reset: through a reset of its own domain it
// keeps sampling, so that its output always shows the other side's level, two edges late.
module pfe_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic first_stage;

  always_ff @(posedge clk) begin
    first_stage <= d;
    q <= first_stage;
  end

endmodule
