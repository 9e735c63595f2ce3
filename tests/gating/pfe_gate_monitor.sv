// Kept-slot gating monitor, a second top beside the bench (make gating).
//
// In function, with scan_en low, a stage gate of a lane passes a clock edge only when its enable, the kept bit of the
// slot that enters its stage (or the core reset, or the table read at the segment stage), was high in the low phase
// before the edge (Bogra-PFE specification, Kept-slot gating). A gate that passes edges for dropped pairs and bubbles,
// or whose test enable is not scan_en, fails here, although the ports show nothing of it: the registers behind a stage
// gate are read only for kept pairs, so the gate changes the power and not the function.
module pfe_gate_monitor;
  timeunit 1ns;
  timeprecision 1ps;

  // the lane's stage gates, from the table index stage to the last stage before the output
  localparam int Lanes = 2;
  localparam int FirstStage = 7;
  localparam int LastStage = 38;

  int passed_edges = 0;
  int closed_cycles = 0;
  int failed_edges = 0;

  for (genvar lane = 0; lane < Lanes; lane++) begin : g_lane
    for (genvar s = FirstStage; s <= LastStage; s++) begin : g_stage
      logic allowed = 1'bx;

      // the gate's latch is open while its clock is low, so the enable at the falling edge decides the next rise
      always @(negedge pfe_tb.dut.g_lane[lane].u_lane.g_stage[s].u_gate.clk) begin
        allowed = pfe_tb.dut.g_lane[lane].u_lane.g_stage[s].u_gate.enable | pfe_tb.scan_en;
        if (allowed === 1'b0)
          closed_cycles++;
      end

      always @(posedge pfe_tb.dut.g_lane[lane].u_lane.g_stage[s].u_gate.gated_clk) begin
        if (allowed === 1'b1)
          passed_edges++;
        else if (allowed === 1'b0) begin
          failed_edges++;
          if (failed_edges <= 10)
            $display("GATE FAIL lane %0d stage %0d: the gated clock rose at %0.3f ns with its enable and scan_en low",
                     lane, s, $realtime);
        end
      end
    end
  end

  final
    $display("gating: %0d gated edges passed with the enable high, %0d closed cycles, %0d edges with the enable low",
             passed_edges, closed_cycles, failed_edges);
endmodule
