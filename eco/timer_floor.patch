diff -ruN a/rtl/niu_config.sv b/rtl/niu_config.sv
--- a/rtl/niu_config.sv
+++ b/rtl/niu_config.sv
@@ -38,7 +38,7 @@
   output logic          busy
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4E49_0001;
+  localparam logic [31:0] ID_VALUE = 32'h4E49_0002;
   localparam int          COUNTERS = 11;
 
   // Register indices
@@ -119,6 +119,12 @@
     endcase
   end
 
+  // Timer floor
+  // A write below 64 to either timer stores 64, so that one wrong write costs at most one
+  // replay, repeated NACK or repeated LINK_INIT in 64 cycles.
+  logic [15:0] timer_data;
+  assign timer_data = (data[15:6] == 10'd0) ? 16'd64 : data[15:0];
+
   // Settings
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -139,10 +145,10 @@
             selftest_code   <= data[1];
           end
           REG_REPLAY_TIMEOUT: begin
-            replay_timeout <= data[15:0];
+            replay_timeout <= timer_data;
           end
           REG_NACK_TIMEOUT: begin
-            nack_timeout <= data[15:0];
+            nack_timeout <= timer_data;
           end
           REG_ACK_COALESCE: begin
             ack_count   <= data[4:0];
