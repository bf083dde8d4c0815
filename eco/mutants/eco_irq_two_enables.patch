release 1.3 mutant: ctl_irq takes bits 1:0 of the status and the enable only

--- a/rtl/mbr_regfile.sv
+++ b/rtl/mbr_regfile.sv
@@ -285,7 +285,7 @@
     if (!port_rst_n) begin
       ctl_irq <= 1'b0;
     end else begin
-      ctl_irq <= |(irq_status & irq_enable);
+      ctl_irq <= |(irq_status[1:0] & irq_enable[1:0]);
     end
   end
 
