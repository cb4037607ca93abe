--- a/rtl/axil_regs.sv
+++ b/rtl/axil_regs.sv
@@ -201,12 +201,12 @@
       else if (irq_status_write && write_data[2]) begin
         error_status <= 1'b0;
       end
-      if (clamp_event) begin
-        clamp_status <= 1'b1;
-      end
-      else if (irq_status_write && write_data[1]) begin
+      if (irq_status_write && write_data[1]) begin
         clamp_status <= 1'b0;
       end
+      else if (clamp_event) begin
+        clamp_status <= 1'b1;
+      end
     end
   end
 
