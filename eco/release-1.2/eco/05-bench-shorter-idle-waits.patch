Shorten two idle waits of the bench to hold its run time at that of release 1.1.
The config run waited a fixed 20,000 clk cycles after the queue overflow, long after the queue
had drained, and now waits for the report bus to fall quiet. The lost_hops run waited 6,000 quiet
cycles after each group of preambles, where a pass and its record take a few hundred; it now
waits 2,000, and the counters read at its end still count any record that comes later. Together
they give back more cycles than the burst case adds to the lost_hops run.

--- a/tb/courser_tb.sv
+++ b/tb/courser_tb.sv
@@ -1299,7 +1299,7 @@
       requested++;
     end
     host.drain();
-    wait_cycles(20000);
+    wait_quiet(1000);
     received = monitor.readbacks.size();
     saw_full = 1'b0;
     while (monitor.readbacks.size() > 0) begin
@@ -1900,7 +1900,7 @@
     end
     host.drain();
     quiet = 0;
-    while (quiet < 6000) begin
+    while (quiet < 2000) begin
       int count;
       count = live_records.size();
       @(posedge clk);
