release 1.3 mutant: IRQ_STATUS reads bits 1:0 only

--- a/rtl/mbr_regfile.sv
+++ b/rtl/mbr_regfile.sv
@@ -243,7 +243,7 @@
         read_value[2:0] = irq_enable;
       end
       ADDRESS_IRQ_STATUS: begin
-        read_value[2:0] = read_data[2:0];
+        read_value[1:0] = read_data[1:0];
       end
       ADDRESS_BANK_CONFLICT: begin
         read_value[15:0] = read_data[15:0];
