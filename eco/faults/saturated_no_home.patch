deliberate test bug: a site left out: the home accumulator's event does not reach SATURATED.

--- a/rtl/pfe.sv
+++ b/rtl/pfe.sv
@@ -179,7 +179,7 @@
     .stall_event     (stall_event),
     .region_event    (region_event),
     .clamp_event     (out_valid & out_clamp),
-    .saturate_event  ((|lane_saturate) | (|nacc_saturate) | hacc_saturate),
+    .saturate_event  ((|lane_saturate) | (|nacc_saturate)),
     .enable          (enable),
     .cutoff          (cutoff),
     .table_base      (table_base),
