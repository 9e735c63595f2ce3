deliberate test bug: the neighbor accumulator checks the read operand even where the sum is forwarded.

--- a/rtl/pfe_nbr_accum.sv
+++ b/rtl/pfe_nbr_accum.sv
@@ -189,7 +189,7 @@
   logic clamp_z;
 
   assign clamp_x = subtract_clamps(operand_forward[0] ? write_x : operand_old_x, operand_x);
-  assign clamp_y = subtract_clamps(operand_forward[1] ? write_y : operand_old_y, operand_y);
+  assign clamp_y = subtract_clamps(operand_old_y, operand_y);
   assign clamp_z = subtract_clamps(operand_forward[2] ? write_z : operand_old_z, operand_z);
 
   always_ff @(posedge clk)
