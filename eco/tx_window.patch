diff -ruN a/rtl/niu_txn_tracker.sv b/rtl/niu_txn_tracker.sv
--- a/rtl/niu_txn_tracker.sv
+++ b/rtl/niu_txn_tracker.sv
@@ -58,9 +58,10 @@
   output logic                   busy
 );
 
-  // Flits that may be on their way to the replay window without being counted in
-  // tx_window_free at a start: four cycles of packetizer output
-  localparam logic [9:0] WINDOW_MARGIN = 10'd4;
+  // A check sees packetizer output up to three cycles before it, and its start comes a
+  // cycle later, so up to four flits are not in tx_window_free at a start. Four more keep
+  // the flits sent and not acknowledged at 508 of the 512 entries after any start.
+  localparam logic [9:0] WINDOW_MARGIN = 10'd8;
 
   // Receive-buffer words that two starts may have reserved without the registered check
   // seeing them: the one of the cycle before and the one before that, which is only
