--- a/rtl/corr_sched.sv
+++ b/rtl/corr_sched.sv
@@ -60,7 +60,7 @@
   localparam int WORD_CYCLES = 8 / LANE_MULTS;
   localparam int COST_CYCLES = 2 * WORD_CYCLES;
   localparam int PIXEL_CYCLES = 7 * COST_CYCLES;
-  localparam int PACE_PHASE = PIXEL_CYCLES - 14;
+  localparam int PACE_PHASE = 0;
   localparam logic [4:0] PHASE_LAST = 5'(PIXEL_CYCLES - 1);
 
   // level control
