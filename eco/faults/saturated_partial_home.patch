deliberate test bug: the home accumulator checks every partial sum, not only the home record.

--- a/rtl/pfe_home_accum.sv
+++ b/rtl/pfe_home_accum.sv
@@ -137,7 +137,7 @@
   endfunction
 
   always_ff @(posedge clk)
-    saturate_event <= sum_last & (clamps(sum_x) | clamps(sum_y) | clamps(sum_z));
+    saturate_event <= clamps(sum_x) | clamps(sum_y) | clamps(sum_z);
 
   // saturated home record
   always_ff @(posedge clk) begin
