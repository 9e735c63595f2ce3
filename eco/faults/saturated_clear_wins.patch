deliberate test bug: a write of 1 to bit 3 wins over a set in the same cycle.

--- a/rtl/pfe_regs.sv
+++ b/rtl/pfe_regs.sv
@@ -224,10 +224,10 @@
         overrun <= 1'b1;
       else if (write_now & (word == ADDR_STATUS) & command_wdata[2])
         overrun <= 1'b0;
-      if (saturate_event)
-        saturated <= 1'b1;
-      else if (write_now & (word == ADDR_STATUS) & command_wdata[3])
+      if (write_now & (word == ADDR_STATUS) & command_wdata[3])
         saturated <= 1'b0;
+      else if (saturate_event)
+        saturated <= 1'b1;
     end
   end
 
