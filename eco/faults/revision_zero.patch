deliberate test bug: the ID keeps metal revision 0 in bits 15:8.

--- a/rtl/pfe_regs.sv
+++ b/rtl/pfe_regs.sv
@@ -56,7 +56,7 @@
   localparam logic [6:0] ADDR_WIN_DATA   = 7'h03;
 
   // bits 15:8 hold the metal revision, 1 from release 1.4
-  localparam logic [31:0] ID_VALUE = 32'h50FE_0100 + 32'(LANES);
+  localparam logic [31:0] ID_VALUE = 32'h50FE_0000 + 32'(LANES);
 
   logic [2:0]        state;
   logic              req_sync;
