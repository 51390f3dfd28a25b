Check that two pops of one channel's pairs from the setup queue are at least four cycles apart.
A pair that left the queue two or three cycles after a lost pair of its channel would be set up
before the restart reaches it. The assertion is read by the simulator only, and synthesis gives
the same netlist with and without it.

--- a/rtl/delay_line.sv
+++ b/rtl/delay_line.sv
@@ -204,6 +204,17 @@
     else
       write_phase <= pop;
 
+  // Check the spacing of each channel's pops
+  // A lost hop restarts its channel four cycles after the lost pair leaves the queue, and a pair of
+  // the same channel that left two or three cycles after it would miss that restart. The bus keeps
+  // a channel's pairs two words apart, so they leave at least four cycles apart for a sample clock
+  // of up to about 47 MHz.
+  pop_spacing: assert property (
+    @(posedge clk) disable iff (!rst_n)
+      pop |-> !($past(pop, 1) && $past(queue_channel[0], 1) == queue_channel[0]
+                || $past(pop, 2) && $past(queue_channel[0], 2) == queue_channel[0]
+                || $past(pop, 3) && $past(queue_channel[0], 3) == queue_channel[0]));
+
   always_ff @(posedge queue_clk)
     if (pop) begin
       serve_channel <= queue_channel[0];
