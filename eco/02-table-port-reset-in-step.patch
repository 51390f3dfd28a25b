Reset the registers at the table's control pins on a clk edge.
table_rst_n falls on the first or second clk edge after core_rst_n falls, rises with core_rst_n,
and equals core_rst_n in test mode. It resets the registers whose outputs reach the table's
A_MEN, A_WEN, A_ADDR and A_BIST_EN: table_wr_valid in the configuration unit, the chirp queue's
valid bits, the scheduler's pass flag and twiddle count, and bist_active. The twiddle request
takes the link's own reset in place of link_hold, whose core reset term reaches pass_active
through table_rst_n, so no term of the table's pins follows rst_n between clk edges.
table_discard and the scheduler's bank select stay on core_rst_n.

--- a/rtl/cfg_decoder.sv
+++ b/rtl/cfg_decoder.sv
@@ -5,6 +5,7 @@
 (
   input  logic         clk,
   input  logic         rst_n,
+  input  logic         table_rst_n,
   input  logic         scan_en,
   input  logic         word_valid,
   input  logic [3:0]   word_tag,
@@ -265,12 +266,19 @@
   );
 
   // Load the table
+  always_ff @(posedge clk or negedge table_rst_n) begin
+    if (!table_rst_n) begin
+      table_wr_valid <= 1'b0;
+    end else begin
+      table_wr_valid <= do_table_write && !table_locked;
+    end
+  end
+
+  // Flag a discarded write
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      table_wr_valid <= 1'b0;
       table_discard <= 1'b0;
     end else begin
-      table_wr_valid <= do_table_write && !table_locked;
       table_discard <= do_table_write && table_locked;
     end
   end
--- a/rtl/chirp_gen.sv
+++ b/rtl/chirp_gen.sv
@@ -3,6 +3,7 @@
 module chirp_gen (
   input  logic clk,
   input  logic rst_n,
+  input  logic table_rst_n,
   input  logic scan_en,
 
   input  logic word_valid,
@@ -101,8 +102,8 @@
   assign kept_valid = pop ? {1'b0, queue_valid[1]} : queue_valid;
   assign push_slot = kept_valid[0];
 
-  always_ff @(posedge clk or negedge rst_n)
-    if (!rst_n)
+  always_ff @(posedge clk or negedge table_rst_n)
+    if (!table_rst_n)
       queue_valid <= 2'b00;
     else if (link_hold)
       queue_valid <= 2'b00;
--- a/rtl/courser_core.sv
+++ b/rtl/courser_core.sv
@@ -38,6 +38,8 @@
 
   // Reset synchronizers
   logic core_rst_n;
+  logic table_seen_n;
+  logic table_rst_n;
   logic link_seen_n;
   logic link_rst_n;
   logic link_raw_n;
@@ -51,6 +53,19 @@
     .rst_n_out(core_rst_n)
   );
 
+  // Assert the table port's reset on a clk edge
+  // Registers that drive the table's enables and address must not change between clk edges when
+  // rst_n falls, because the table keeps its contents through rst_n. The reset rises with
+  // core_rst_n, and in test mode it follows the pin as core_rst_n does.
+  sync_2ff u_table_reset (
+    .clk(clk),
+    .rst_n(1'b1),
+    .d(core_rst_n),
+    .q(table_seen_n)
+  );
+
+  assign table_rst_n = core_rst_n | (table_seen_n & !test_mode);
+
   // The core side of the link follows the core reset as well, so both release on one edge
   // after rst_n and no link restart is seen at power-up. smp_rst_n also asserts on a clk edge,
   // because link_hold reaches data inputs and clock-gate enables.
@@ -137,6 +152,7 @@
   cfg_decoder u_cfg (
     .clk(clk),
     .rst_n(core_rst_n),
+    .table_rst_n(table_rst_n),
     .scan_en(scan_en),
     .word_valid(word_valid),
     .word_tag(word_tag),
@@ -180,6 +196,7 @@
   chirp_gen u_chirp (
     .clk(clk),
     .rst_n(core_rst_n),
+    .table_rst_n(table_rst_n),
     .scan_en(scan_en),
     .word_valid(word_valid),
     .word_tag(word_tag),
@@ -328,10 +345,12 @@
   ) u_sched (
     .clk(clk),
     .rst_n(core_rst_n),
+    .table_rst_n(table_rst_n),
     .scan_en(scan_en),
     .run(run),
     .restart_all(restart_all),
     .link_hold(link_hold),
+    .link_seen_n(link_seen_n),
     .bist_active(bist_active),
     .engine_running(engine_running),
     .hop_valid(hop_valid),
@@ -510,6 +529,7 @@
   mbist_ctrl u_bist (
     .clk(clk),
     .rst_n(core_rst_n),
+    .table_rst_n(table_rst_n),
     .scan_en(scan_en),
     .bist_start(bist_start),
     .bist_active(bist_active),
--- a/rtl/hop_sched.sv
+++ b/rtl/hop_sched.sv
@@ -5,11 +5,13 @@
 ) (
   input  logic clk,
   input  logic rst_n,
+  input  logic table_rst_n,
   input  logic scan_en,
 
   input  logic run,
   input  logic restart_all,
   input  logic link_hold,
+  input  logic link_seen_n,
   input  logic bist_active,
   output logic engine_running,
 
@@ -112,7 +114,10 @@
   logic issue_last;
   logic start;
 
-  assign twiddle_req = pass_active && !abort;
+  // Leave the core reset out of the request
+  // It reaches pass_active on a clk edge through table_rst_n, so the table's enable and address
+  // never follow rst_n between edges.
+  assign twiddle_req = pass_active && link_seen_n && !bist_active;
 
   // Report the engine busy until its last pass has been written back
   // The table must not change under a pass that still drains after RUN is cleared.
@@ -319,25 +324,29 @@
     else if (slot_valid[7] && slot_t[7] == 8'd0)
       first_pending <= 1'b0;
 
-  always_ff @(posedge clk or negedge rst_n)
-    if (!rst_n) begin
+  always_ff @(posedge clk or negedge table_rst_n)
+    if (!table_rst_n) begin
       pass_active <= 1'b0;
       t <= 8'd0;
-      current_bank <= 1'b0;
     end else if (abort) begin
       pass_active <= 1'b0;
       t <= 8'd0;
     end else begin
       if (issue)
         t <= issue_last ? 8'd0 : t + 8'd1;
-      if (start) begin
+      if (start)
         pass_active <= 1'b1;
-        current_bank <= !current_bank;
-      end else if (issue && issue_last) begin
+      else if (issue && issue_last)
         pass_active <= 1'b0;
-      end
     end
 
+  // Take the other bank at each start
+  always_ff @(posedge clk or negedge rst_n)
+    if (!rst_n)
+      current_bank <= 1'b0;
+    else if (start)
+      current_bank <= !current_bank;
+
   // Carry each slot through the loop
   // Entry e holds the slot after edge e - 1.
 
--- a/rtl/mbist_ctrl.sv
+++ b/rtl/mbist_ctrl.sv
@@ -3,6 +3,7 @@
 module mbist_ctrl (
   input  logic clk,
   input  logic rst_n,
+  input  logic table_rst_n,
   input  logic scan_en,
   input  logic bist_start,
 
@@ -203,28 +204,33 @@
   // has settled, by more than one tck period plus the done synchronizer.
   always_ff @(posedge march_clk or negedge rst_n)
     if (!rst_n) begin
-      bist_active <= 1'b0;
       bist_done <= 1'b0;
       draining <= 1'b0;
       drain_count <= 6'd0;
     end else begin
-      if (start && !bist_active) begin
-        bist_active <= 1'b1;
+      if (start && !bist_active)
         bist_done <= 1'b0;
-      end
       if (bist_cmp && !read_delayed && !bist_ren && !sequencing && bist_active && !draining) begin
         draining <= 1'b1;
         drain_count <= 6'(DONE_DELAY - 1);
       end else if (draining) begin
         if (drain_count == 6'd0) begin
           draining <= 1'b0;
-          bist_active <= 1'b0;
           bist_done <= 1'b1;
         end else
           drain_count <= drain_count - 6'd1;
       end
     end
 
+  // Flag the run on the table port's reset
+  always_ff @(posedge march_clk or negedge table_rst_n)
+    if (!table_rst_n)
+      bist_active <= 1'b0;
+    else if (draining && drain_count == 6'd0)
+      bist_active <= 1'b0;
+    else if (start && !bist_active)
+      bist_active <= 1'b1;
+
   assign bist_running = bist_active;
   assign bist_fail = fail;
 
