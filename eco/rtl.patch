--- a/rtl/pfe.sv
+++ b/rtl/pfe.sv
@@ -103,6 +103,9 @@
   logic [LANES-1:0]       out_kept;
   logic [LANES-1:0]       lane_busy;
   logic [LANES-1:0]       nacc_busy;
+  logic [LANES-1:0]       lane_saturate;
+  logic [LANES-1:0]       nacc_saturate;
+  logic                   hacc_saturate;
   logic                   hacc_busy;
 
   logic                   home_valid;
@@ -176,6 +179,7 @@
     .stall_event     (stall_event),
     .region_event    (region_event),
     .clamp_event     (out_valid & out_clamp),
+    .saturate_event  ((|lane_saturate) | (|nacc_saturate) | hacc_saturate),
     .enable          (enable),
     .cutoff          (cutoff),
     .table_base      (table_base),
@@ -297,6 +301,7 @@
       .out_zero        (out_zero[lane]),
       .out_clamp       (out_clamp[lane]),
       .out_kept        (out_kept[lane]),
+      .out_saturate    (lane_saturate[lane]),
       .busy            (lane_busy[lane])
     );
 
@@ -316,7 +321,8 @@
       .drain_x   (drain_x[lane]),
       .drain_y   (drain_y[lane]),
       .drain_z   (drain_z[lane]),
-      .busy      (nacc_busy[lane])
+      .busy      (nacc_busy[lane]),
+      .saturate_event(nacc_saturate[lane])
     );
   end
 
@@ -338,7 +344,8 @@
     .home_x    (home_x),
     .home_y    (home_y),
     .home_z    (home_z),
-    .busy      (hacc_busy)
+    .busy      (hacc_busy),
+    .saturate_event(hacc_saturate)
   );
 
   pfe_drain #(
--- a/rtl/pfe_force.sv
+++ b/rtl/pfe_force.sv
@@ -7,6 +7,8 @@
 ) (
   // the output registers run on the lane's clock, every stage before them on its own gated clock
   input  logic        clk,
+  // the core clock, ungated: the saturation event register loads on every edge
+  input  logic        event_clk,
   input  logic [VALUE_STAGE+REPULSION_STAGES+2*ADD_STAGES+MUL_STAGES:DELTA_STAGE+1] stage_clk,
 
   // kept bit of the slot that enters the output registers
@@ -26,7 +28,9 @@
 
   output logic [31:0] force_x,
   output logic [31:0] force_y,
-  output logic [31:0] force_z
+  output logic [31:0] force_z,
+  // a kept slot's component converted with its exponent field at 158 or above, one edge after the conversion
+  output logic        saturate_event
 );
 
   // stages of the results
@@ -160,6 +164,16 @@
       force_out[axis] <= kept ? component_integer[axis] : 32'd0;
   end
 
+  // the conversion saturates by the exponent field alone (pfe_fp_to_int), so the event follows the same rule
+  logic [2:0] component_saturate;
+
+  for (genvar axis = 0; axis < 3; axis++) begin : g_saturate
+    assign component_saturate[axis] = component[axis][30:23] >= 8'd158;
+  end
+
+  always_ff @(posedge event_clk)
+    saturate_event <= kept & (|component_saturate);
+
   assign force_x = force_out[0];
   assign force_y = force_out[1];
   assign force_z = force_out[2];
--- a/rtl/pfe_home_accum.sv
+++ b/rtl/pfe_home_accum.sv
@@ -17,7 +17,10 @@
   output logic [31:0]            home_x,
   output logic [31:0]            home_y,
   output logic [31:0]            home_z,
-  output logic                   busy
+  output logic                   busy,
+
+  // a home record with a clamped component, on the edge that loads the record
+  output logic                   saturate_event
 );
 
   localparam int SUM_BITS = 34;
@@ -129,6 +132,13 @@
     sum_i <= pre_i;
   end
 
+  function automatic logic clamps(input logic signed [47:0] value);
+    return value[47:31] != {17{value[47]}};
+  endfunction
+
+  always_ff @(posedge clk)
+    saturate_event <= sum_last & (clamps(sum_x) | clamps(sum_y) | clamps(sum_z));
+
   // saturated home record
   always_ff @(posedge clk) begin
     if (rst)
--- a/rtl/pfe_lane.sv
+++ b/rtl/pfe_lane.sv
@@ -45,6 +45,7 @@
   output logic         out_zero,
   output logic         out_clamp,
   output logic         out_kept,
+  output logic         out_saturate,
   output logic         busy
 );
 
@@ -306,6 +307,7 @@
     .VALUE_STAGE     (VALUE_STAGE)
   ) u_force (
     .clk      (lane_clk),
+    .event_clk(clk),
     .stage_clk(stage_clk[LATENCY-1:INDEX_STAGE+1]),
     .kept     (kept_pipe[LATENCY-1]),
     .value_c  (value_c),
@@ -318,7 +320,8 @@
     .delta_z  (delta_z),
     .force_x  (out_x),
     .force_y  (out_y),
-    .force_z  (out_z)
+    .force_z  (out_z),
+    .saturate_event(out_saturate)
   );
 
   // clamp flag follows the slot from the table index on, and counts only for a kept pair
--- a/rtl/pfe_nbr_accum.sv
+++ b/rtl/pfe_nbr_accum.sv
@@ -17,7 +17,10 @@
   output logic [31:0] drain_y,
   output logic [31:0] drain_z,
 
-  output logic        busy
+  output logic        busy,
+
+  // a clamp in the read-modify-write loop stage of a slot that writes back, one edge after the loop stage
+  output logic        saturate_event
 );
 
   logic        read_valid;
@@ -90,6 +93,12 @@
       return 32'h7fff_ffff;
   endfunction
 
+  function automatic logic subtract_clamps(input logic [31:0] a, input logic [31:0] b);
+    logic [32:0] difference;
+    difference = {a[31], a} - {b[31], b};
+    return difference[32] != difference[31];
+  endfunction
+
   // read address stage, shared with the drain
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -175,6 +184,17 @@
   assign next_y = operand_forward[1] ? subtract_saturate(write_y, operand_y) : subtract_saturate(operand_old_y, operand_y);
   assign next_z = operand_forward[2] ? subtract_saturate(write_z, operand_z) : subtract_saturate(operand_old_z, operand_z);
 
+  logic clamp_x;
+  logic clamp_y;
+  logic clamp_z;
+
+  assign clamp_x = subtract_clamps(operand_forward[0] ? write_x : operand_old_x, operand_x);
+  assign clamp_y = subtract_clamps(operand_forward[1] ? write_y : operand_old_y, operand_y);
+  assign clamp_z = subtract_clamps(operand_forward[2] ? write_z : operand_old_z, operand_z);
+
+  always_ff @(posedge clk)
+    saturate_event <= operand_written & (clamp_x | clamp_y | clamp_z);
+
   always_ff @(posedge clk) begin
     write_k <= operand_k;
     write_x <= next_x;
--- a/rtl/pfe_regs.sv
+++ b/rtl/pfe_regs.sv
@@ -22,6 +22,7 @@
   input  logic             stall_event,
   input  logic             region_event,
   input  logic [LANES-1:0] clamp_event,
+  input  logic             saturate_event,
 
   output logic             enable,
   output logic [41:0]      cutoff,
@@ -54,7 +55,8 @@
   localparam logic [9:0] ADDR_WIN_CMD    = 10'h011;
   localparam logic [6:0] ADDR_WIN_DATA   = 7'h03;
 
-  localparam logic [31:0] ID_VALUE = 32'h50FE_0000 + 32'(LANES);
+  // bits 15:8 hold the metal revision, 1 from release 1.4
+  localparam logic [31:0] ID_VALUE = 32'h50FE_0100 + 32'(LANES);
 
   logic [2:0]        state;
   logic              req_sync;
@@ -85,6 +87,7 @@
   logic [15:0]       stall_count;
   logic [15:0]       region_count;
   logic              overrun;
+  logic              saturated;
   logic [7:0]        window_select;
 
   function automatic logic [15:0] count_up(input logic [15:0] count, input logic [1:0] amount);
@@ -191,7 +194,7 @@
       case (word)
         ADDR_ID:         read_value = ID_VALUE;
         ADDR_CTRL:       read_value = {31'd0, enable};
-        ADDR_STATUS:     read_value = {29'd0, overrun, loaded, busy};
+        ADDR_STATUS:     read_value = {28'd0, saturated, overrun, loaded, busy};
         ADDR_CUTOFF_LO:  read_value = cutoff[31:0];
         ADDR_CUTOFF_HI:  read_value = {22'd0, cutoff[41:32]};
         ADDR_TABLE_BASE: read_value = {26'd0, table_base};
@@ -213,6 +216,7 @@
     if (rst) begin
       enable <= 1'b0;
       overrun <= 1'b0;
+      saturated <= 1'b0;
     end else begin
       if (write_now & (word == ADDR_CTRL))
         enable <= command_wdata[0];
@@ -220,6 +224,10 @@
         overrun <= 1'b1;
       else if (write_now & (word == ADDR_STATUS) & command_wdata[2])
         overrun <= 1'b0;
+      if (saturate_event)
+        saturated <= 1'b1;
+      else if (write_now & (word == ADDR_STATUS) & command_wdata[3])
+        saturated <= 1'b0;
     end
   end
 
