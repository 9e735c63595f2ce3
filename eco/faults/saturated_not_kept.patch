deliberate test bug: the force unit counts a slot that is not kept, from the component its stages hold.

--- a/rtl/pfe_force.sv
+++ b/rtl/pfe_force.sv
@@ -172,7 +172,7 @@
   end
 
   always_ff @(posedge event_clk)
-    saturate_event <= kept & (|component_saturate);
+    saturate_event <= |component_saturate;
 
   assign force_x = force_out[0];
   assign force_y = force_out[1];
