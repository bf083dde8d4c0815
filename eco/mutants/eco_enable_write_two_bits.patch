release 1.3 mutant: a write to IRQ_ENABLE sets bits 1:0 only

--- a/rtl/mbr_regfile.sv
+++ b/rtl/mbr_regfile.sv
@@ -176,7 +176,7 @@
         write_busy <= write_data[11:8];
       end
       if (write_address == ADDRESS_IRQ_ENABLE && write_strobe[0]) begin
-        irq_enable <= write_data[2:0];
+        irq_enable[1:0] <= write_data[1:0];
       end
     end
   end
