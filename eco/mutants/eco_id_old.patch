release 1.3 mutant: ID keeps release 1.2's value

--- a/rtl/mbr_regfile.sv
+++ b/rtl/mbr_regfile.sv
@@ -37,7 +37,7 @@
   input  logic [2:0]            irq_status
 );
 
-  localparam logic [31:0] ID = 32'h4D425202;
+  localparam logic [31:0] ID = 32'h4D425201;
 
   // word addresses
   localparam logic [9:0] ADDRESS_ID = 10'h000;
