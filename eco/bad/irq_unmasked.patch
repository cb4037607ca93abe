--- a/rtl/axil_regs.sv
+++ b/rtl/axil_regs.sv
@@ -215,7 +215,7 @@
       irq <= 1'b0;
     end
     else begin
-      irq <= (done_status && done_enable) || (error_status && error_enable);
+      irq <= (done_status && done_enable) || (error_status && error_enable) || clamp_status;
     end
   end
 
