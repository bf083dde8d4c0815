release 1.3 mutant: the interrupt's bit 1 takes every sticky bit, as in release 1.2

--- a/rtl/mbr_status.sv
+++ b/rtl/mbr_status.sv
@@ -217,7 +217,7 @@
   always_ff @(posedge core_clk) begin
     if (ctl_high) begin
       irq_status[0] <= |bank_conflict_next;
-      irq_status[1] <= |channel_fault_next;
+      irq_status[1] <= |channel_error_next;
       irq_status[2] <= |channel_discard_next;
     end
   end
