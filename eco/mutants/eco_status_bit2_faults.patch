release 1.3 mutant: IRQ_STATUS bit 2 reads the errors in place of DISCARD

--- a/rtl/mbr_status.sv
+++ b/rtl/mbr_status.sv
@@ -190,7 +190,7 @@
         ADDRESS_IRQ_STATUS: begin
           read_value[0] = |bank_conflict;
           read_value[1] = |channel_fault;
-          read_value[2] = |channel_discard;
+          read_value[2] = |channel_fault;
         end
         ADDRESS_BANK_CONFLICT: begin
           read_value[15:0] = bank_conflict;
