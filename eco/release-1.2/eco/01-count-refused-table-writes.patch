Count the table writes that the BIST refuses.
The table's arbiter refuses a write whose table_wr_valid meets bist_active. The count takes it in
that cycle, a cycle after the end word, and the status counters' gate opens for it.

--- a/rtl/cfg_decoder.sv
+++ b/rtl/cfg_decoder.sv
@@ -135,6 +135,12 @@
   assign table_locked = run || engine_running;
   assign do_readback = end_word && packet_good && packet_opcode == OP_READBACK;
 
+  // Note a table write that the BIST refuses
+  // The table's arbiter decides a cycle after the end word, so the refusal is counted then.
+  logic table_refused;
+
+  assign table_refused = table_wr_valid && bist_running;
+
   // Count malformed packets
   // An open packet is counted when a header or a link hold cuts it, and a packet that runs past its
   // payload count stays open until its end word, so that it is counted once.
@@ -357,8 +363,8 @@
   end
 
   // Gate the status counters and pending restarts
-  assign status_enable = lost_valid || issue_restart || malformed_event || do_table_write || record_drop ||
-                         det_valid || link_release || run_rising || !rst_n;
+  assign status_enable = lost_valid || issue_restart || malformed_event || do_table_write || table_refused ||
+                         record_drop || det_valid || link_release || run_rising || !rst_n;
 
   clock_gate u_gate_status (
     .clk(clk),
@@ -436,7 +442,7 @@
       if (malformed_event) begin
         malformed <= saturating_increment(malformed);
       end
-      if (do_table_write && table_locked) begin
+      if ((do_table_write && table_locked) || table_refused) begin
         table_discards <= saturating_increment(table_discards);
       end
       if (record_drop) begin
