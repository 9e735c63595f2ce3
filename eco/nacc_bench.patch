--- a/tests/nbr_accum/nbr_accum_tb.sv
+++ b/tests/nbr_accum/nbr_accum_tb.sv
@@ -12,6 +12,9 @@
   // cycle after the cycle that presents drain_read and drain_k
   localparam int DrainLatency = 3;
 
+  // a slot's clamp shows at saturate_event in the fourth cycle after the cycle that presents the slot
+  localparam int SaturateLatency = 4;
+
   typedef enum int {ValuesModerate, ValuesMixed} value_mode;
 
   typedef struct {
@@ -39,6 +42,7 @@
   logic [31:0] drain_y;
   logic [31:0] drain_z;
   logic busy;
+  logic saturate_event;
 
   pfe_nbr_accum dut (
     .clk(clk),
@@ -56,7 +60,8 @@
     .drain_x(drain_x),
     .drain_y(drain_y),
     .drain_z(drain_z),
-    .busy(busy)
+    .busy(busy),
+    .saturate_event(saturate_event)
   );
 
   real period_ns = 0.714;
@@ -75,6 +80,8 @@
   logic [31:0] model_z[EntryCount];
   bit model_known[EntryCount];
   drain_check pending[$];
+  bit clamp_due[longint];
+  int clamp_count = 0;
   value_mode values = ValuesModerate;
   int bubble_entries = 1;
   int pair_count = 0;
@@ -98,6 +105,12 @@
     return difference[31:0];
   endfunction
 
+  function automatic bit subtract_clamps(logic [31:0] old, logic [31:0] force_value);
+    logic [32:0] difference;
+    difference = {old[31], old} - {force_value[31], force_value};
+    return difference[32] != difference[31];
+  endfunction
+
   // kept forces, moderate ones never saturate a sum of 128 slots
   function automatic logic [31:0] random_force();
     int pick;
@@ -133,6 +146,12 @@
           check.x, check.y, check.z, drain_x, drain_y, drain_z));
       check_count++;
     end
+    if (clamp_due.exists(cycle)) begin
+      if (saturate_event !== clamp_due[cycle])
+        fail($sformatf("saturate_event is %b for the slot of cycle %0d, expected %b", saturate_event,
+          cycle - SaturateLatency, clamp_due[cycle]));
+      clamp_due.delete(cycle);
+    end
   end
 
   initial begin
@@ -158,6 +177,7 @@
     lane_z = '0;
     drain_read = read;
     drain_k = read ? 8'(entry) : 8'($urandom);
+    clamp_due[cycle + SaturateLatency] = 1'b0;
     next_cycle();
   endtask
 
@@ -187,6 +207,11 @@
     model_y[entry] = subtract_saturated(old_y, force_y);
     model_z[entry] = subtract_saturated(old_z, force_z);
     model_known[entry] = 1'b1;
+
+    // only a slot that writes back can clamp
+    clamp_due[cycle + SaturateLatency] = (kept || zero) && (subtract_clamps(old_x, force_x) ||
+      subtract_clamps(old_y, force_y) || subtract_clamps(old_z, force_z));
+    clamp_count += int'(clamp_due[cycle + SaturateLatency]);
     if (trace)
       $display("slot cycle %0d k %0d zero %b kept %b force %08h %08h %08h entry %08h %08h %08h", cycle, entry,
         zero, kept, force_x, force_y, force_z, model_x[entry], model_y[entry], model_z[entry]);
@@ -378,6 +403,9 @@
 
     $display("%0d region pairs, %0d slots (%0d kept), %0d stall bubbles, %0d entries checked, %0d cycles",
       pair_count, slot_count, kept_count, stall_count, check_count, cycle);
+    $display("%0d slots clamped a sum, each with saturate_event and no other", clamp_count);
+    if (clamp_count == 0)
+      fail("no slot clamped a sum");
     $display("BENCH PASS");
     $finish;
   end
