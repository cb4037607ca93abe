--- /dev/null
+++ b/rtl/tie_high.sv
@@ -0,0 +1,11 @@
+module tie_high (
+  output logic high
+);
+
+  // the B stepping drives the rounding enables from a spare tie-high
+  (* keep *)
+  TIEHIx1_ASAP7_75t_R u_tie (
+    .H (high)
+  );
+
+endmodule
--- a/rtl/warp_addr.sv
+++ b/rtl/warp_addr.sv
@@ -116,7 +116,7 @@
     held_cache_limit <= issue_cache_limit;
   end
 
-  // displacement, keeping the fifth fractional bit as the carry-in for the respin
+  // displacement, rounded on the fifth fractional bit
   logic               round_x;
   logic               round_y;
   logic signed [16:0] shift_x;
@@ -125,12 +125,12 @@
   logic signed [7:0]  offset_y;
   logic [6:0]         column_start;
 
-  tie_low u_round_x (
-    .low (round_x)
+  tie_high u_round_x (
+    .high (round_x)
   );
 
-  tie_low u_round_y (
-    .low (round_y)
+  tie_high u_round_y (
+    .high (round_y)
   );
 
   assign shift_x = ($signed(flow_x) >>> 1) + $signed(17'(flow_x[0] & round_x));
