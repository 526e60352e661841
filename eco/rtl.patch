--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -115,11 +115,11 @@
 
   logic [15:0] record_count;
   logic [15:0] malformed_count;
-  logic [1:0]  int_status;
-  logic [1:0]  int_enable;
-  logic [1:0]  int_status_next;
-  logic [1:0]  int_enable_next;
-  logic [1:0]  int_clear;
+  logic [2:0]  int_status;
+  logic [2:0]  int_enable;
+  logic [2:0]  int_status_next;
+  logic [2:0]  int_enable_next;
+  logic [2:0]  int_clear;
 
   logic        clk_ready;
   logic        pclk_ready;
@@ -171,8 +171,8 @@
         read_data = {malformed_count, record_count};
         writable = 1'b0;
       end
-      ADDR_INT_STATUS: read_data = {30'd0, int_status};
-      ADDR_INT_ENABLE: read_data = {30'd0, int_enable};
+      ADDR_INT_STATUS: read_data = {29'd0, int_status};
+      ADDR_INT_ENABLE: read_data = {29'd0, int_enable};
       ADDR_FOCAL:      read_data = {16'd0, working.focal};
       ADDR_INV_FOCAL:  read_data = {16'd0, working.inv_focal};
       ADDR_CENTER:     read_data = {5'd0, working.cy2, 5'd0, working.cx2};
@@ -489,9 +489,11 @@
   end
 
   // Interrupt status, where an event beats a clear
-  assign int_clear = (write && address == ADDR_INT_STATUS) ? apb_pwdata[1:0] : 2'b00;
-  assign int_status_next = (int_status & ~int_clear) | {malformed_add, record_capture};
-  assign int_enable_next = (write && address == ADDR_INT_ENABLE) ? apb_pwdata[1:0] : int_enable;
+  // SOLVE_FAILED reads the held record at its capture, as the latest copy does,
+  // because the record stays still while its request is high.
+  assign int_clear = (write && address == ADDR_INT_STATUS) ? apb_pwdata[2:0] : 3'b000;
+  assign int_status_next = (int_status & ~int_clear) | {record_capture & record_held.flags[1], malformed_add, record_capture};
+  assign int_enable_next = (write && address == ADDR_INT_ENABLE) ? apb_pwdata[2:0] : int_enable;
 
   always_ff @(posedge pclk) begin
     if (prst) begin
