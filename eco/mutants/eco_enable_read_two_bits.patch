release 1.3 mutant: IRQ_ENABLE reads bits 1:0 only

--- a/rtl/mbr_regfile.sv
+++ b/rtl/mbr_regfile.sv
@@ -240,7 +240,7 @@
         read_value[11:8] = write_busy;
       end
       ADDRESS_IRQ_ENABLE: begin
-        read_value[2:0] = irq_enable;
+        read_value[1:0] = irq_enable[1:0];
       end
       ADDRESS_IRQ_STATUS: begin
         read_value[2:0] = read_data[2:0];
