--- a/rtl/axil_regs.sv
+++ b/rtl/axil_regs.sv
@@ -186,7 +186,6 @@
     if (!axil_reset_n) begin
       done_status <= 1'b0;
       error_status <= 1'b0;
-      clamp_status <= 1'b0;
     end
     else begin
       if (core_done) begin
