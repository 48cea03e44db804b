diff -ruN a/rtl/rast_ahb_slave.sv b/rtl/rast_ahb_slave.sv
--- a/rtl/rast_ahb_slave.sv	2026-12-25 18:51:53.055546855 +0000
+++ b/rtl/rast_ahb_slave.sv	2026-12-25 18:51:53.174330196 +0000
@@ -36,6 +36,7 @@
   logic core_active_seen;
   logic transfer;
   logic mapped;
+  logic size_taken;
   logic refused;
   logic accept_access;
   logic accept_error;
@@ -64,7 +65,13 @@
   // address phase
   assign transfer = ahb_hsel && ahb_htrans[1] && ahb_hready && state == IDLE;
   assign mapped = ahb_haddr[7:5] == 3'd0 && ahb_haddr[4:2] <= REG_PRIMITIVES[4:2];
-  assign refused = ahb_hsize != 3'd2 || ahb_haddr[1:0] != 2'd0 || !mapped || (ahb_hwrite && ahb_haddr[4:2] != REG_CONTROL[4:2]) || !core_active_seen;
+
+  // byte and halfword reads are taken as a word read of the register that ahb_haddr[7:2] selects,
+  // and the master picks its lanes from the whole word
+  assign size_taken = (ahb_hsize == 3'd2 && ahb_haddr[1:0] == 2'd0)
+                   || (!ahb_hwrite && ahb_hsize == 3'd0)
+                   || (!ahb_hwrite && ahb_hsize == 3'd1 && !ahb_haddr[0]);
+  assign refused = !size_taken || !mapped || (ahb_hwrite && ahb_haddr[4:2] != REG_CONTROL[4:2]) || !core_active_seen;
   assign accept_access = transfer && !refused;
   assign accept_error = transfer && refused;
 
