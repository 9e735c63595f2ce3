deliberate test bug: the APB reset clears SATURATED.

--- a/rtl/pfe_regs.sv
+++ b/rtl/pfe_regs.sv
@@ -23,6 +23,7 @@
   input  logic             region_event,
   input  logic [LANES-1:0] clamp_event,
   input  logic             saturate_event,
+  input  logic             apb_rst,
 
   output logic             enable,
   output logic [41:0]      cutoff,
@@ -226,7 +227,7 @@
         overrun <= 1'b0;
       if (saturate_event)
         saturated <= 1'b1;
-      else if (write_now & (word == ADDR_STATUS) & command_wdata[3])
+      else if (apb_rst | (write_now & (word == ADDR_STATUS) & command_wdata[3]))
         saturated <= 1'b0;
     end
   end
--- a/rtl/pfe.sv
+++ b/rtl/pfe.sv
@@ -180,6 +180,7 @@
     .region_event    (region_event),
     .clamp_event     (out_valid & out_clamp),
     .saturate_event  ((|lane_saturate) | (|nacc_saturate) | hacc_saturate),
+    .apb_rst         (apb_rst),
     .enable          (enable),
     .cutoff          (cutoff),
     .table_base      (table_base),
