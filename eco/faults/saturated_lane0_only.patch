deliberate test bug: only lane 0's force unit reaches SATURATED.

--- a/rtl/pfe.sv
+++ b/rtl/pfe.sv
@@ -179,7 +179,7 @@
     .stall_event     (stall_event),
     .region_event    (region_event),
     .clamp_event     (out_valid & out_clamp),
-    .saturate_event  ((|lane_saturate) | (|nacc_saturate) | hacc_saturate),
+    .saturate_event  (lane_saturate[0] | (|nacc_saturate) | hacc_saturate),
     .enable          (enable),
     .cutoff          (cutoff),
     .table_base      (table_base),
