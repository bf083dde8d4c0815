release 1.3 mutant: IRQ_STATUS bit 1 reads DISCARD with the errors

--- a/rtl/mbr_status.sv
+++ b/rtl/mbr_status.sv
@@ -173,7 +173,7 @@
   // IRQ_STATUS splits each channel's sticky bits into its errors (bit 1) and DISCARD (bit 2)
   always_comb begin
     for (int channel = 0; channel < 4; channel++) begin
-      channel_fault[channel] = |channel_error[channel][TAG_ERROR - CRC_ERROR:0];
+      channel_fault[channel] = |channel_error[channel][DISCARD - CRC_ERROR:0];
       channel_fault_next[channel] = |channel_error_next[channel][TAG_ERROR - CRC_ERROR:0];
       channel_discard[channel] = channel_error[channel][DISCARD - CRC_ERROR];
       channel_discard_next[channel] = channel_error_next[channel][DISCARD - CRC_ERROR];
