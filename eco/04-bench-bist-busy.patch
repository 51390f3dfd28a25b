Add the bist_busy run: RUN set and STATUS read inside a BIST run.
The run starts BIST through the TAP and, about 1,000 clk cycles later while group 1 is tested,
writes CONTROL = 1 and asks for STATUS. After done, the STATUS record must carry 0x0003 and
CONTROL must read 1, and the RUN restart must follow the run. A wrong STATUS also raises $error,
so that the run exits nonzero.

--- a/design.json
+++ b/design.json
@@ -45,7 +45,7 @@
     "data": ["tests/cases"],
     "seconds": 40,
     "timescale": "1ns/1ps",
-    "plusargs": ["+test=workload", "+test=bist", "+test=bist_fault +bist_fault=5",
+    "plusargs": ["+test=workload", "+test=bist", "+test=bist_busy", "+test=bist_fault +bist_fault=5",
                  "+test=bist_fault +bist_fault_mask=7C0 +bist_port_a_fault_mask=15 +bist_port_b_fault_mask=2A +bist_probe_side=1",
                  "+test=config", "+test=resets +seed=1", "+test=resets +seed=2", "+test=lost_hops", "+test=restart_run", "+test=tones",
                  "+test=jtag"]
--- a/tb/courser_tb.sv
+++ b/tb/courser_tb.sv
@@ -2035,6 +2035,60 @@
 
   `include "reset_cases.svh"
 
+  // RUN set inside a BIST run
+  // The write takes effect, so STATUS bit 0 reads 1 beside bit 1. The readback record holds the
+  // value of the cycle that took the request, and waits in its source for the end of the run.
+  task automatic test_bist_busy();
+    logic [63:0] captured;
+    logic [63:0] record;
+    logic [3:0] ir;
+    longint start_cycle;
+    bit finished;
+    bit found;
+
+    power_on();
+    expect_event(restart_record(4'd15, 20'd0, CAUSE_CORE_RESET, 16'd1));
+
+    // Start a run through the TAP
+    jtag.reset_tap();
+    jtag.shift_ir(IR_BIST_CTRL, ir);
+    jtag.shift_dr(1, 64'h1, captured);
+    start_cycle = update_dr_cycle;
+    $display("%t BIST started at clk cycle %0d", $realtime, start_cycle);
+
+    // Set RUN and read STATUS while the run tests group 1
+    wait (clk_cycles >= start_cycle + 1000);
+    $display("%t RUN set and STATUS read, %0d clk cycles into the run", $realtime, clk_cycles - start_cycle);
+    write_reg(REG_CONTROL, 16'h0001);
+    request_readback(REG_STATUS);
+    host.drain();
+    check(clk_cycles - start_cycle < 10000, "the packets left the bus after group 1 of the run");
+
+    jtag.shift_ir(IR_BIST_STATUS, ir);
+    poll_bist_done(start_cycle, finished);
+    check(finished, "BIST done never read 1");
+    $display("%t BIST done seen %0d clk cycles after the start", $realtime, clk_cycles - start_cycle);
+    jtag.shift_dr(12, 64'h0, captured);
+    check(captured[11:0] == 12'h001, $sformatf("BIST status 0x%03h", captured[11:0]));
+
+    // Check the STATUS record that waited for the end of the run
+    // A miss also raises $error, so that the run exits nonzero.
+    next_readback(record, found);
+    checks++;
+    status_busy: assert (found && record == readback_record(REG_STATUS, 16'h0003))
+    else begin
+      errors++;
+      $error("STATUS read during the BIST run: %s, expected value 0x0003",
+             found ? describe(record) : "no readback");
+    end
+
+    // RUN stayed set, and its restart followed the run
+    expect_event(restart_record(4'd15, 20'd0, CAUSE_ENGINE_START, 16'd2));
+    expect_reg(REG_CONTROL, 16'h0001);
+    expect_no_events("after the BIST run");
+    check(jtag.tdo_errors == 0, "tdo was driven outside Shift-IR and Shift-DR");
+  endtask
+
   // Summary, the last line of every run
   task automatic finish_run();
     check(monitor.cut_records == 0, "records were cut short");
@@ -2087,6 +2141,7 @@
         test_bist_request();
       end
       "bist_fault": test_bist();
+      "bist_busy": test_bist_busy();
       "jtag": begin
         test_jtag();
         test_scan_hold();
