deliberate test bug: SATURATED clears on a write of 1 to bit 2 instead of bit 3.

--- a/rtl/pfe_regs.sv
+++ b/rtl/pfe_regs.sv
@@ -226,7 +226,7 @@
         overrun <= 1'b0;
       if (saturate_event)
         saturated <= 1'b1;
-      else if (write_now & (word == ADDR_STATUS) & command_wdata[3])
+      else if (write_now & (word == ADDR_STATUS) & command_wdata[2])
         saturated <= 1'b0;
     end
   end
