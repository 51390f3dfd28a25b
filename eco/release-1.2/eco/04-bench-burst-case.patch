Play a case of one channel's pairs in bursts at the full bus rate in the lost_hops run.
Each of the 25 bursts of tests/cases/eco/burst loses its third pair at another phase of smp_clk
against clk, and the records are compared with the reference model's, the detection included,
whose passes take the pairs after the last loss out of the window.

--- a/tb/courser_tb.sv
+++ b/tb/courser_tb.sv
@@ -1988,6 +1988,19 @@
     expect_reg(REG_RECORD_DROPS, 16'd0);
   endtask
 
+  // One channel's pairs in bursts at the full bus rate, against the reference model
+  // The case's bursts fall at every phase of the bus clock against clk, and the third pair of each
+  // is lost, so the pair after it leaves the setup queue as soon as the bus allows.
+  task automatic test_burst();
+    real planted[$];
+    $display("%t bursts of channel 6 over the phases of smp_clk", $realtime);
+    for (int channel = 0; channel < 6; channel++)
+      planted.push_back(0.0);
+    planted.push_back(203.0);
+    case_folder = "tests/cases/eco";
+    run_case("burst", planted);
+  endtask
+
   task automatic test_resets();
     int loud;
     int quiet;
@@ -2083,7 +2096,10 @@
         test_resets();
         test_reset_records();
       end
-      "lost_hops": test_lost_hops();
+      "lost_hops": begin
+        test_lost_hops();
+        test_burst();
+      end
       default: fail({"unknown test ", test_name});
     endcase
     finish_run();
