--- a/rtl/axil_regs.sv
+++ b/rtl/axil_regs.sv
@@ -204,7 +204,7 @@
       if (clamp_event) begin
         clamp_status <= 1'b1;
       end
-      else if (irq_status_write && write_data[1]) begin
+      else if ((irq_status_write && write_data[1]) || start) begin
         clamp_status <= 1'b0;
       end
     end
