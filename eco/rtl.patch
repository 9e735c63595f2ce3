--- a/rtl/pfe_drain.sv
+++ b/rtl/pfe_drain.sv
@@ -31,7 +31,8 @@
 
   localparam int FIFO_DEPTH = 1 << FIFO_BITS;
   localparam int LANE_SHIFT = (LANES > 1) ? 1 : 0;
-  localparam int RECORD_BITS = 106;
+  // a record: LAST, neighbor, index, z, y, x
+  localparam int RECORD_BITS = 107;
   localparam int READ_STAGES = 4;
 
   logic                         running;
@@ -131,8 +132,9 @@
   // output fifo
   // Home records come with a credit taken at issue, so only the readout checks for room.
   assign push = home_valid | nbr_valid;
-  assign push_record = home_valid ? {1'b0, 2'b00, home_index, home_z, home_y, home_x}
-                                  : {1'b1, nbr_index, nbr_z, nbr_y, nbr_x};
+  // LAST marks the region pair's last neighbor record, which is its last record
+  assign push_record = home_valid ? {1'b0, 1'b0, 2'b00, home_index, home_z, home_y, home_x}
+                                  : {nbr_last, 1'b1, nbr_index, nbr_z, nbr_y, nbr_x};
   assign pop = (fifo_count != '0) & ~stage_full;
   assign head = fifo_mem[read_ptr];
 
@@ -197,6 +199,6 @@
   end
 
   assign force_valid = front_valid;
-  assign force_data = {front[105:96], 22'd0, front[95:0]};
+  assign force_data = {front[105:96], 21'd0, front[106], front[95:0]};
 
 endmodule
