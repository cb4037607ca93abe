--- a/rtl/corr_sched.sv
+++ b/rtl/corr_sched.sv
@@ -163,7 +163,7 @@
                 | (issue_strip == walk_strip && issue_row > walk_last_row)
                 | (issue_strip == walk_strip && issue_row == walk_last_row && issue_column > window_end);
 
-  assign lanes_free = ~running | (phase == PHASE_LAST);
+  assign lanes_free = ~running;
   assign candidate = walk_valid & fm_waiting & lanes_free;
   assign lane_start = primed & issued;
   assign prime = candidate & ~lane_start;
