--- a/rtl/warp_addr.sv
+++ b/rtl/warp_addr.sv
@@ -312,6 +312,6 @@
   // clamp of a sample in the frame, over the arrival cycle of its flow and the cycle after, so that
   // an axil_clk edge sees it in either phase; the warp issues at most every other cycle
   assign clamp_event = (shift_x < -17'sd384 || shift_x > 17'sd383 || shift_y < -17'sd128 || shift_y > 17'sd127)
-                       && ((flow_valid && held_in_frame) || (coordinate_valid && tap_in_frame));
+                       && (flow_valid || coordinate_valid);
 
 endmodule
