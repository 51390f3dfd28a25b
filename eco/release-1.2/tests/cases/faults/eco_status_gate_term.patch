deliberate test bug: the status counters' clock gate no longer opens for a table write that the
BIST refuses, so TABLE_DISCARDS misses the count that is taken a cycle after the end word.

--- a/build/eco/src/rtl/cfg_decoder.sv
+++ b/build/eco/src/rtl/cfg_decoder.sv
@@ -363,7 +363,7 @@
   end
 
   // Gate the status counters and pending restarts
-  assign status_enable = lost_valid || issue_restart || malformed_event || do_table_write || table_refused ||
+  assign status_enable = lost_valid || issue_restart || malformed_event || do_table_write ||
                          record_drop || det_valid || link_release || run_rising || !rst_n;
 
   clock_gate u_gate_status (
