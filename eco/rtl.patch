diff -u a/rtl/mbr_regfile.sv b/rtl/mbr_regfile.sv
--- a/rtl/mbr_regfile.sv
+++ b/rtl/mbr_regfile.sv
@@ -34,10 +34,10 @@
   output logic [3:0][4:0]       clear_channel_error,
   output logic [9:0]            read_address,
   input  logic [19:0]           read_data,
-  input  logic [1:0]            irq_status
+  input  logic [2:0]            irq_status
 );
 
-  localparam logic [31:0] ID = 32'h4D425201;
+  localparam logic [31:0] ID = 32'h4D425202;
 
   // word addresses
   localparam logic [9:0] ADDRESS_ID = 10'h000;
@@ -77,7 +77,7 @@
   logic        write_error;
   logic        read_error;
 
-  logic [1:0]  irq_enable;
+  logic [2:0]  irq_enable;
 
   // the ports take ctl_rst_n itself and the rest a copy two cycles later, so that a ready falls a full cycle before
   // the logic behind it enters reset even if its flop sees the reset a cycle late, and rises only after that logic
@@ -176,7 +176,7 @@
         write_busy <= write_data[11:8];
       end
       if (write_address == ADDRESS_IRQ_ENABLE && write_strobe[0]) begin
-        irq_enable <= write_data[1:0];
+        irq_enable <= write_data[2:0];
       end
     end
   end
@@ -240,10 +240,10 @@
         read_value[11:8] = write_busy;
       end
       ADDRESS_IRQ_ENABLE: begin
-        read_value[1:0] = irq_enable;
+        read_value[2:0] = irq_enable;
       end
       ADDRESS_IRQ_STATUS: begin
-        read_value[1:0] = read_data[1:0];
+        read_value[2:0] = read_data[2:0];
       end
       ADDRESS_BANK_CONFLICT: begin
         read_value[15:0] = read_data[15:0];
diff -u a/rtl/mbr_status.sv b/rtl/mbr_status.sv
--- a/rtl/mbr_status.sv
+++ b/rtl/mbr_status.sv
@@ -27,7 +27,7 @@
   input  logic [3:0][4:0] clear_channel_error,
   input  logic [9:0]      read_address,
   output logic [19:0]     read_data,
-  output logic [1:0]      irq_status
+  output logic [2:0]      irq_status
 );
 
   // counter order within a channel, as in the register map
@@ -73,6 +73,10 @@
   logic [3:0][4:0]       channel_error;
   logic [3:0][4:0]       channel_error_next;
   logic [19:0]           read_value;
+  logic [3:0]            channel_fault;
+  logic [3:0]            channel_fault_next;
+  logic [3:0]            channel_discard;
+  logic [3:0]            channel_discard_next;
 
   // event inputs
   always_ff @(posedge core_clk) begin
@@ -166,6 +170,16 @@
     end
   end
 
+  // IRQ_STATUS splits each channel's sticky bits into its errors (bit 1) and DISCARD (bit 2)
+  always_comb begin
+    for (int channel = 0; channel < 4; channel++) begin
+      channel_fault[channel] = |channel_error[channel][TAG_ERROR - CRC_ERROR:0];
+      channel_fault_next[channel] = |channel_error_next[channel][TAG_ERROR - CRC_ERROR:0];
+      channel_discard[channel] = channel_error[channel][DISCARD - CRC_ERROR];
+      channel_discard_next[channel] = channel_error_next[channel][DISCARD - CRC_ERROR];
+    end
+  end
+
   // read select
   always_comb begin
     read_value = '0;
@@ -175,7 +189,8 @@
       case (read_address)
         ADDRESS_IRQ_STATUS: begin
           read_value[0] = |bank_conflict;
-          read_value[1] = |channel_error;
+          read_value[1] = |channel_fault;
+          read_value[2] = |channel_discard;
         end
         ADDRESS_BANK_CONFLICT: begin
           read_value[15:0] = bank_conflict;
@@ -202,7 +217,8 @@
   always_ff @(posedge core_clk) begin
     if (ctl_high) begin
       irq_status[0] <= |bank_conflict_next;
-      irq_status[1] <= |channel_error_next;
+      irq_status[1] <= |channel_fault_next;
+      irq_status[2] <= |channel_discard_next;
     end
   end
 
diff -u a/rtl/mbr_top.sv b/rtl/mbr_top.sv
--- a/rtl/mbr_top.sv
+++ b/rtl/mbr_top.sv
@@ -479,7 +479,7 @@
   // counters and sticky bits
   logic [9:0]            status_read_address;
   logic [19:0]           status_read_data;
-  logic [1:0]            irq_status;
+  logic [2:0]            irq_status;
   logic                  clear_valid;
   logic                  clear_counter;
   logic [4:0]            clear_counter_index;
