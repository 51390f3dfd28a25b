Assert the core side's link reset on clk edges.
u_link_reset takes smp_rst_n as the data of its two flops instead of clearing them with it, so
link_seen_n changes only on clk edges, on the second edge after smp_rst_n falls or rises. The
test-mode bypass still passes the pin straight through, and the other reset synchronizers keep
their asynchronous assertion.

--- a/rtl/courser_core.sv
+++ b/rtl/courser_core.sv
@@ -52,8 +52,11 @@
   );
 
   // The core side of the link follows the core reset as well, so both release on one edge
-  // after rst_n and no link restart is seen at power-up.
-  reset_sync u_link_reset (
+  // after rst_n and no link restart is seen at power-up. smp_rst_n also asserts on a clk edge,
+  // because link_hold reaches data inputs and clock-gate enables.
+  reset_sync #(
+    .SYNC_ASSERT(1'b1)
+  ) u_link_reset (
     .clk(clk),
     .rst_n_in(smp_rst_n),
     .test_mode(test_mode),
--- a/rtl/reset_sync.sv
+++ b/rtl/reset_sync.sv
@@ -1,6 +1,8 @@
 // Reset synchronizer
 
-module reset_sync (
+module reset_sync #(
+  parameter bit SYNC_ASSERT = 1'b0
+) (
   input  logic clk,
   input  logic rst_n_in,
   input  logic test_mode,
@@ -10,10 +12,12 @@
   logic released;
 
   // Release after two edges
+  // With SYNC_ASSERT the pin is clocked through both flops and clears neither, so the reset also
+  // asserts on the second clk edge after the pin falls, and clk must run for it to take effect.
   sync_2ff u_sync (
     .clk(clk),
-    .rst_n(rst_n_in),
-    .d(1'b1),
+    .rst_n(SYNC_ASSERT ? 1'b1 : rst_n_in),
+    .d(SYNC_ASSERT ? rst_n_in : 1'b1),
     .q(released)
   );
 
