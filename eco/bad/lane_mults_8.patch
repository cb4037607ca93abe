--- a/rtl/kafue_corr.sv
+++ b/rtl/kafue_corr.sv
@@ -50,7 +50,7 @@
   output logic [15:0]  scan_out
 );
 
-  localparam int LANE_MULTS = 4;
+  localparam int LANE_MULTS = 8;
   localparam int SLICE_BITS = (LANE_MULTS == 8) ? 1 : 2;
 
   // core reset, stretched to two cycles towards the register clock
