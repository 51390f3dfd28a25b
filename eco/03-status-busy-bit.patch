Report the engine busy while RUN is set, during a BIST run too.
STATUS bit 0 takes RUN as it is, no longer masked by a link hold or a BIST run. The table lock
already took RUN itself, so it changes only in the cycle after RUN falls during a BIST run, as
it does when the run starts: an end word taken then is discarded under the RUN rule instead of
being refused at the port, and is counted once either way.

--- a/rtl/hop_sched.sv
+++ b/rtl/hop_sched.sv
@@ -121,7 +121,7 @@
     if (!rst_n)
       engine_running <= 1'b0;
     else
-      engine_running <= (run && !abort) || pass_active || (|waiting) || (|slot_valid);
+      engine_running <= run || pass_active || (|waiting) || (|slot_valid);
   assign twiddle_addr = t[5:0];
   assign issue = twiddle_req && twiddle_grant;
   assign issue_last = t == 8'(BPL - 1);
