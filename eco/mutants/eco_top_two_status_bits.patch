release 1.3 mutant: the top joins bits 1:0 of the interrupt status only

--- a/rtl/mbr_top.sv
+++ b/rtl/mbr_top.sv
@@ -479,7 +479,7 @@
   // counters and sticky bits
   logic [9:0]            status_read_address;
   logic [19:0]           status_read_data;
-  logic [2:0]            irq_status;
+  logic [1:0]            irq_status;
   logic                  clear_valid;
   logic                  clear_counter;
   logic [4:0]            clear_counter_index;
