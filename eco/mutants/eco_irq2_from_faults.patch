release 1.3 mutant: the interrupt's bit 2 takes the errors in place of DISCARD

--- a/rtl/mbr_status.sv
+++ b/rtl/mbr_status.sv
@@ -218,7 +218,7 @@
     if (ctl_high) begin
       irq_status[0] <= |bank_conflict_next;
       irq_status[1] <= |channel_fault_next;
-      irq_status[2] <= |channel_discard_next;
+      irq_status[2] <= |channel_fault_next;
     end
   end
 
