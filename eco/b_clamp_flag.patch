--- a/rtl/axil_regs.sv
+++ b/rtl/axil_regs.sv
@@ -35,7 +35,8 @@
   output logic        start_pulse,
   input  logic        core_busy,
   input  logic        core_done,
-  input  logic        core_in_reset
+  input  logic        core_in_reset,
+  input  logic        clamp_event
 );
 
   // word addresses
@@ -69,6 +70,7 @@
   logic        status_busy;
   logic        done_status;
   logic        error_status;
+  logic        clamp_status;
   logic        done_enable;
   logic        error_enable;
   logic        ctrl_write;
@@ -184,6 +186,7 @@
     if (!axil_reset_n) begin
       done_status <= 1'b0;
       error_status <= 1'b0;
+      clamp_status <= 1'b0;
     end
     else begin
       if (core_done) begin
@@ -198,6 +201,12 @@
       else if (irq_status_write && write_data[2]) begin
         error_status <= 1'b0;
       end
+      if (clamp_event) begin
+        clamp_status <= 1'b1;
+      end
+      else if (irq_status_write && write_data[1]) begin
+        clamp_status <= 1'b0;
+      end
     end
   end
 
@@ -271,7 +280,7 @@
       FRAME: read_value = {4'd0, frame_height, 4'd0, frame_width};
       QUANT: read_value = {19'd0, quant_shift, quant_scale};
       STATUS: read_value = {30'd0, core_in_reset, status_busy};
-      IRQ_STATUS: read_value = {29'd0, error_status, 1'b0, done_status};
+      IRQ_STATUS: read_value = {29'd0, error_status, clamp_status, done_status};
       IRQ_ENABLE: read_value = {29'd0, error_enable, 1'b0, done_enable};
       default: read_value = '0;
     endcase
--- a/rtl/kafue_corr.sv
+++ b/rtl/kafue_corr.sv
@@ -74,6 +74,7 @@
   logic        start_pulse;
   logic        core_busy;
   logic        core_done;
+  logic        clamp_event;
 
   axil_regs u_regs (
     .axil_clk      (axil_clk),
@@ -105,7 +106,8 @@
     .start_pulse   (start_pulse),
     .core_busy     (core_busy),
     .core_done     (core_done),
-    .core_in_reset (core_in_reset)
+    .core_in_reset (core_in_reset),
+    .clamp_event   (clamp_event)
   );
 
   // sequencing
@@ -264,7 +266,8 @@
     .issue_row    (issue_row),
     .issue_column (issue_column),
     .issue_end    (issue_end),
-    .inputs_done  (inputs_done)
+    .inputs_done  (inputs_done),
+    .clamp_event  (clamp_event)
   );
 
   // line buffer and rotation
--- a/rtl/warp_addr.sv
+++ b/rtl/warp_addr.sv
@@ -35,7 +35,8 @@
   output logic [3:0]  weight_y,
   output logic [5:0]  read_column,
   output logic [2:0]  read_bank,
-  output logic        cache_row_done
+  output logic        cache_row_done,
+  output logic        clamp_event
 );
 
   logic issued;
@@ -308,4 +309,9 @@
 
   assign cache_row_done = read_valid && read_row_start && read_in_frame;
 
+  // clamp of a sample in the frame, over the arrival cycle of its flow and the cycle after, so that
+  // an axil_clk edge sees it in either phase; the warp issues at most every other cycle
+  assign clamp_event = (shift_x < -17'sd384 || shift_x > 17'sd383 || shift_y < -17'sd128 || shift_y > 17'sd127)
+                       && ((flow_valid && held_in_frame) || (coordinate_valid && tap_in_frame));
+
 endmodule
--- a/rtl/warp_path.sv
+++ b/rtl/warp_path.sv
@@ -35,7 +35,9 @@
   output logic [10:0]  issue_row,
   output logic [5:0]   issue_column,
   output logic         issue_end,
-  output logic         inputs_done
+  output logic         inputs_done,
+
+  output logic         clamp_event
 );
 
   // streams
@@ -229,7 +231,8 @@
     .weight_y           (weight_y),
     .read_column        (read_column),
     .read_bank          (read_bank),
-    .cache_row_done     (cache_row_done)
+    .cache_row_done     (cache_row_done),
+    .clamp_event        (clamp_event)
   );
 
   logic [63:0] top_left_tap;
