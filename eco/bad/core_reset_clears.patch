--- a/rtl/axil_regs.sv
+++ b/rtl/axil_regs.sv
@@ -201,7 +201,10 @@
       else if (irq_status_write && write_data[2]) begin
         error_status <= 1'b0;
       end
-      if (clamp_event) begin
+      if (core_in_reset) begin
+        clamp_status <= 1'b0;
+      end
+      else if (clamp_event) begin
         clamp_status <= 1'b1;
       end
       else if (irq_status_write && write_data[1]) begin
