// builds the bench around a one-lane engine
module pfe_one_lane;
  defparam pfe_tb.dut.LANES = 1;
endmodule
