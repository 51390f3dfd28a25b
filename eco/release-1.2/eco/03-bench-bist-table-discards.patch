Place table writes around the edges of BIST runs and check that TABLE_DISCARDS counts the lost ones.
The runs started through the TAP and the run started by the release of rst_n get a table write
in the last or first clk cycle in which the BIST holds the table's port, at each end of the hold,
and one after the march of the table. The host that boots inside the run loads the whole table
and clears RUN again before the run ends. TABLE_DISCARDS must then read the number of writes
that the port refused, and the detection after each clean run uses a table that holds the twiddle
of a write that was taken and lacks the growing twiddle of one that was refused. The fault runs
keep the engine stopped so that a write at the start meets only the BIST's hold, and the second
fault run takes the cycles inside the hold. The bench includes its own files by name, so that
the copy's include folder supplies them rather than the project root's tb/.

--- a/design.json
+++ b/design.json
@@ -46,7 +46,7 @@
     "seconds": 40,
     "timescale": "1ns/1ps",
     "plusargs": ["+test=workload", "+test=bist", "+test=bist_fault +bist_fault=5",
-                 "+test=bist_fault +bist_fault_mask=7C0 +bist_port_a_fault_mask=15 +bist_port_b_fault_mask=2A",
+                 "+test=bist_fault +bist_fault_mask=7C0 +bist_port_a_fault_mask=15 +bist_port_b_fault_mask=2A +bist_probe_side=1",
                  "+test=config", "+test=resets +seed=1", "+test=resets +seed=2", "+test=lost_hops", "+test=restart_run", "+test=tones",
                  "+test=jtag"]
   },
--- a/tb/courser_tb.sv
+++ b/tb/courser_tb.sv
@@ -28,8 +28,8 @@
   // Pull tdo up so that a floating tdo reads 1
   pullup (tdo);
 
-  `include "tb/chip_hookup.svh"
-  `include "tb/host_hookup.svh"
+  `include "chip_hookup.svh"
+  `include "host_hookup.svh"
 
   // Bookkeeping
   int errors = 0;
@@ -157,6 +157,132 @@
       update_dr_time = $realtime;
     end
 
+  // Table writes around the edges of a BIST run
+  // A run that Update-DR starts holds the table's port from the third clk edge after the tck edge
+  // that sets BIST_CTRL, and one that the release of rst_n starts holds it from the fifth clk edge
+  // after the release. The run gives the port back 28,203 edges after taking it. A table write
+  // meets the port one edge after its end word reaches the decoder, which is the fourth clk edge
+  // after the link FIFO takes the end word. Edges are counted as clk_cycles counts them.
+  localparam longint BIST_HOLD_EDGES = 28203;
+  localparam longint FIFO_TO_PORT_EDGES = 5;
+  localparam real SMP_PERIOD_NS = 25.0;
+  localparam real TCK_PERIOD_NS = 100.0;
+
+  // A twiddle that makes its bins grow until they saturate
+  localparam logic [31:0] GROWING_TWIDDLE = 32'h7FFF_0000;
+
+  realtime last_smp_rise = 0;
+
+  always @(posedge smp_clk)
+    last_smp_rise = $realtime;
+
+  // The clock generator rounds each half period to a picosecond
+  function automatic real clk_period();
+    return 2.0 * $floor(period_ns * 500.0 + 0.5) / 1000.0;
+  endfunction
+
+  // Time of the clk edge at which clk_cycles reaches count, and the count at a later time
+  function automatic realtime clk_edge_time(longint count);
+    return last_clk_rise + real'(count - clk_cycles) * clk_period();
+  endfunction
+
+  function automatic longint clk_count_at(realtime moment);
+    return clk_cycles + longint'($floor((moment - last_clk_rise) / clk_period()));
+  endfunction
+
+  // Keep planned edges half a nanosecond away from every clk edge, so that no two clocks race
+  function automatic bit clear_of_clk(realtime moment);
+    real phase;
+    phase = (moment - last_clk_rise) / clk_period();
+    phase = phase - $floor(phase);
+    return phase * clk_period() > 0.5 && (1.0 - phase) * clk_period() > 0.5;
+  endfunction
+
+  // Find the smp_clk edge at which the FIFO must take an end word for its write to meet the table's
+  // port at the given clk edge
+  function automatic bit fifo_time_for(longint port_edge, output realtime fifo_time);
+    realtime cycle_start;
+    cycle_start = clk_edge_time(port_edge - FIFO_TO_PORT_EDGES);
+    fifo_time = last_smp_rise + SMP_PERIOD_NS * $ceil((cycle_start - last_smp_rise) / SMP_PERIOD_NS);
+    return fifo_time < cycle_start + clk_period() && clear_of_clk(fifo_time);
+  endfunction
+
+  // Send a table write whose end word the FIFO takes at fifo_time
+  // The host drives one queued word a bus cycle, so words queued just after an smp_clk edge reach
+  // the FIFO from the second edge on, and the fourth word at the fifth.
+  task automatic write_table_at(int index, logic [31:0] word, realtime fifo_time, longint port_edge);
+    #(fifo_time - 4.0 * SMP_PERIOD_NS - SMP_PERIOD_NS + 1.0 - $realtime);
+    check(host.pending.size() == 0 && host.idle_left == 0,
+          $sformatf("table write %0d: the bus is not free for its placed words", index));
+    write_table(index, word);
+    #(fifo_time + 0.25 - $realtime);
+    check(clk_cycles + FIFO_TO_PORT_EDGES == port_edge,
+          $sformatf("table write %0d meets the port at edge %0d, planned %0d", index,
+                    clk_cycles + FIFO_TO_PORT_EDGES, port_edge));
+  endtask
+
+  // Writes of a run: where each lands and what it writes
+  // A side of 0 puts the write in the last cycle before the edge of the port's hold, 1 in the first
+  // after it, and -1 leaves it out. Where the end write cannot take that cycle, it takes the nearest
+  // one on the same side, up to two cycles further. The tail write comes after the march of the
+  // table, where a write that the port took would stay in the table.
+  int probe_start_side = -1;
+  int probe_end_side = -1;
+  int probe_start_index;
+  logic [31:0] probe_start_word;
+  int probe_end_index;
+  logic [31:0] probe_end_word;
+  int probe_tail_index = -1;
+  logic [31:0] probe_tail_word;
+  int probe_end_slack = 0;
+  int probe_refused;
+  bit probe_busy = 1'b0;
+
+  // Check whether a run that holds the port from hold_edge lets both edge writes be placed
+  function automatic bit probe_fits(longint hold_edge, output realtime start_time, output realtime end_time,
+                                    output longint end_edge);
+    start_time = 0;
+    end_time = 0;
+    end_edge = 0;
+    if (probe_start_side >= 0 && !fifo_time_for(hold_edge - 1 + probe_start_side, start_time))
+      return 1'b0;
+    if (probe_end_side < 0)
+      return 1'b1;
+    for (int further = 0; further <= probe_end_slack; further++) begin
+      end_edge = hold_edge + BIST_HOLD_EDGES - 1 + probe_end_side + (probe_end_side ? further : -further);
+      if (fifo_time_for(end_edge, end_time))
+        return 1'b1;
+    end
+    return 1'b0;
+  endfunction
+
+  // Send the writes of a run that holds the port from hold_edge
+  task automatic probe_run(longint hold_edge, realtime start_time, realtime end_time, longint end_edge);
+    longint release_edge;
+    release_edge = hold_edge + BIST_HOLD_EDGES;
+    probe_refused = 0;
+    probe_busy = 1'b1;
+    $display("%t BIST holds the table from clk edge %0d to %0d", $realtime, hold_edge, release_edge);
+    if (probe_start_side >= 0) begin
+      $display("  start write meets the port at edge %0d", hold_edge - 1 + probe_start_side);
+      write_table_at(probe_start_index, probe_start_word, start_time, hold_edge - 1 + probe_start_side);
+      probe_refused += probe_start_side;
+    end
+    if (probe_tail_index >= 0) begin
+      wait (clk_cycles >= hold_edge + 27000);
+      write_table(probe_tail_index, probe_tail_word);
+      host.drain();
+      probe_refused++;
+    end
+    if (probe_end_side >= 0) begin
+      $display("  end write meets the port at edge %0d", end_edge);
+      write_table_at(probe_end_index, probe_end_word, end_time, end_edge);
+      if (end_edge < release_edge)
+        probe_refused++;
+    end
+    probe_busy = 1'b0;
+  endtask
+
   // Sample numbers of the channels since the last core or link reset
   int next_sample[12];
 
@@ -299,9 +425,10 @@
   // Configure the detector with the bench's own table
   localparam int BENCH_DECAY = 29491;
 
-  task automatic load_table(int decay);
+  task automatic load_table(int decay, int skip_first = -1, int skip_second = -1);
     for (int index = 0; index < 64; index++)
-      write_table(index, table_word(index, decay));
+      if (index != skip_first && index != skip_second)
+        write_table(index, table_word(index, decay));
     for (int index = 256; index < 512; index++)
       write_table(index, table_word(index, decay));
   endtask
@@ -594,6 +721,10 @@
   endtask
 
   // BIST through the TAP
+  // The detection after the run is on channel 7 at bin 219, whose twiddle is word 27. Word 59 serves
+  // bins 59, 123, 187 and 251, far from it.
+  localparam int BENCH_NEEDED_TWIDDLE = 27;
+  localparam int BENCH_HARMED_TWIDDLE = 59;
   realtime bist_start_time;
 
   task automatic run_bist(int expected_fail, bit reset_midway, output int cycles);
@@ -609,7 +740,33 @@
     cycles = 0;
     jtag.reset_tap();
     jtag.shift_ir(IR_BIST_CTRL, ir);
-    jtag.shift_dr(1, 64'h1, captured);
+
+    // Pick the tck cycle of Update-DR so that both edge writes land where they must
+    // The shift of BIST_CTRL reaches Update-DR on the sixth falling tck edge after it begins.
+    begin
+      realtime update_time;
+      realtime start_time;
+      realtime end_time;
+      longint hold_edge;
+      longint end_edge;
+      int idle_cycles;
+      idle_cycles = -1;
+      for (int cycle = 0; cycle < 80 && idle_cycles < 0; cycle++) begin
+        update_time = $realtime + TCK_PERIOD_NS * (real'(cycle) + 5.5);
+        hold_edge = clk_count_at(update_time) + 3;
+        if (clear_of_clk(update_time) && probe_fits(hold_edge, start_time, end_time, end_edge))
+          idle_cycles = cycle;
+      end
+      check(idle_cycles >= 0, "no tck cycle places the table writes around the BIST run");
+      jtag.idle(idle_cycles < 0 ? 0 : idle_cycles);
+      fork
+        if (idle_cycles >= 0)
+          probe_run(hold_edge, start_time, end_time, end_edge);
+      join_none
+      jtag.shift_dr(1, 64'h1, captured);
+      check(update_dr_time == update_time && update_dr_cycle + 3 == hold_edge,
+            $sformatf("Update-DR at %t, clk count %0d, planned %t", update_dr_time, update_dr_cycle, update_time));
+    end
     start_cycle = update_dr_cycle;
     bist_start_time = update_dr_time;
     $display("%t BIST started at clk cycle %0d", $realtime, start_cycle);
@@ -645,6 +802,7 @@
         finished = 1'b1;
     end
     check(finished, "BIST done never read 1");
+    wait (!probe_busy);
     cycles = int'(capture_cycle - start_cycle);
     $display("%t BIST done seen %0d clk cycles after the start", $realtime, cycles);
 
@@ -748,15 +906,47 @@
 
     check_idcode_and_bypass();
 
-    // Run BIST on every SRAM with the engine running
+    // Place table writes around the run
+    // With a fault planted, the engine stays stopped, so that a write at the start of the run meets
+    // only the BIST's hold of the port. The start write takes the last cycle before the hold and the
+    // end write the first cycle after it, or with +bist_probe_side=1 the first cycle of the hold and
+    // a cycle near its end. Since the bus clock and tck keep a fixed phase, only the first pairing
+    // lets both writes take the cycles next to the edges.
+    // The engine runs into the clean run, so its write at the end is the one whose twiddle the
+    // detection after the run needs, and its tail write would make bins grow if the port took it.
+    probe_tail_index = BENCH_HARMED_TWIDDLE;
+    probe_tail_word = GROWING_TWIDDLE;
+    probe_start_index = 100;
+    probe_start_word = 32'h5A5A_A5A5;
+    probe_end_index = 101;
+    probe_end_word = 32'hA5A5_5A5A;
+    if (expected_fail != 0) begin
+      probe_start_side = 0;
+      void'($value$plusargs("bist_probe_side=%d", probe_start_side));
+      probe_end_side = 1 - probe_start_side;
+      probe_end_slack = 2;
+    end else begin
+      probe_end_side = 1;
+      probe_end_index = BENCH_NEEDED_TWIDDLE;
+      probe_end_word = table_word(BENCH_NEEDED_TWIDDLE, BENCH_DECAY);
+    end
+
+    // Run BIST on every SRAM, with the engine running when no fault is planted
     load_table(BENCH_DECAY);
-    write_reg(REG_CONTROL, 16'h0001);
-    expect_event(restart_record(4'd15, 20'd0, CAUSE_ENGINE_START, 16'd2), 20000);
+    if (expected_fail == 0) begin
+      write_reg(REG_CONTROL, 16'h0001);
+      expect_event(restart_record(4'd15, 20'd0, CAUSE_ENGINE_START, 16'd2), 20000);
+    end
     run_bist(expected_fail, expected_fail == 0, cycles);
     $display("FIGURE bist_cycles %0d", cycles);
     check(cycles >= 28160 && cycles < 50000, $sformatf("BIST took %0d cycles", cycles));
     check(jtag.tdo_errors == 0, "tdo was driven outside Shift-IR and Shift-DR");
+    probe_start_side = -1;
+    probe_end_side = -1;
+    probe_end_slack = 0;
+    probe_tail_index = -1;
     if (expected_fail != 0) begin
+      expect_reg(REG_TABLE_DISCARDS, 16'(probe_refused));
       restart_bist_by_reset(expected_fail);
       return;
     end
@@ -776,10 +966,13 @@
     expect_event(restart_record(4'd15, 20'd0, CAUSE_LINK_RESET, 16'd3));
 
     // BIST cleared RUN and left test patterns: reload, restart and detect
+    // The reload leaves out the twiddle that the end write gave and the one that the tail write
+    // would have spoiled, so the detection shows that the table holds the one and not the other.
     expect_reg(REG_CONTROL, 16'h0000);
     expect_reg(REG_STATUS, 16'h0000, 16'h0007);
+    expect_reg(REG_TABLE_DISCARDS, 16'(probe_refused));
     expect_no_events("during BIST");
-    load_table(BENCH_DECAY);
+    load_table(BENCH_DECAY, BENCH_NEEDED_TWIDDLE, BENCH_HARMED_TWIDDLE);
     write_reg(REG_DECAY, 16'(BENCH_DECAY));
     write_reg(REG_THRESHOLD + 8'd7, 16'd1000);
     write_reg(REG_CONTROL, 16'h0001);
@@ -1827,7 +2020,7 @@
     check(jtag.tdo_errors == 0, "tdo was driven outside Shift-IR and Shift-DR");
   endtask
 
-  `include "tb/reset_cases.svh"
+  `include "reset_cases.svh"
 
   // Summary, the last line of every run
   task automatic finish_run();
@@ -1852,7 +2045,7 @@
     finish_run();
   end
 
-  `include "tb/scan_hold_cases.svh"
+  `include "scan_hold_cases.svh"
 
   // Dispatch
   initial begin
--- a/tb/reset_cases.svh
+++ b/tb/reset_cases.svh
@@ -159,6 +159,11 @@
     end
   endtask
 
+  // The detection after the run is on channel 10 at bin 133, whose twiddle is word 5. Word 37 serves
+  // bins 37, 101, 165 and 229, far from it.
+  localparam int BOOT_HARMED_TWIDDLE = 37;
+  localparam int TABLE_LOAD_WRITES = 320;
+
   task automatic test_bist_request();
     logic [63:0] captured;
     logic [63:0] record;
@@ -174,17 +179,45 @@
     jtag.shift_ir(IR_BIST_CTRL, ir);
     jtag.shift_dr(1, 64'h1, captured);
     wait_cycles(5000);
-    rst_n = 1'b0;
-    #(4.0 * period_ns * 1ns);
-    rst_n = 1'b1;
-    release_cycle = clk_cycles;
+
+    // Release rst_n in a clk cycle that lets a write land in the last cycle of the new run's hold
+    // of the table, and give the write and the tail write a twiddle that would make bins grow
+    probe_end_side = 0;
+    probe_end_index = BOOT_HARMED_TWIDDLE;
+    probe_end_word = GROWING_TWIDDLE;
+    probe_tail_index = BOOT_HARMED_TWIDDLE;
+    probe_tail_word = GROWING_TWIDDLE;
+    begin
+      realtime release_time;
+      realtime start_time;
+      realtime end_time;
+      longint hold_edge;
+      longint end_edge;
+      longint release_edge;
+      release_time = 0;
+      for (release_edge = clk_cycles + 5; release_edge < clk_cycles + 200 && release_time == 0; release_edge++)
+        if (probe_fits(release_edge + 5, start_time, end_time, end_edge))
+          release_time = clk_edge_time(release_edge) + 0.5 * clk_period();
+      check(release_time > 0, "no release of rst_n places the table write at the end of the run");
+      hold_edge = clk_count_at(release_time) + 5;
+      rst_n = 1'b0;
+      #(release_time - $realtime);
+      rst_n = 1'b1;
+      release_cycle = clk_cycles;
+      fork
+        probe_run(hold_edge, start_time, end_time, end_edge);
+      join_none
+    end
     wait_link_open();
     restart_time_base();
 
-    // The host boots inside the new run: its readback and RUN wait, and its table write is lost
+    // The host boots inside the new run: its readback and RUN wait, and its table load is lost
+    // The host clears RUN again before the run ends, so that the write at the end of the run meets
+    // only the BIST's hold of the port.
     request_readback(REG_RESTARTS);
-    write_table(5, 32'h00010001);
+    load_table(BENCH_DECAY);
     write_reg(REG_CONTROL, 16'h0001);
+    write_reg(REG_CONTROL, 16'h0000);
 
     // The request reads 1 during its run, and a 1 written again starts no second run
     jtag.shift_ir(IR_BIST_CTRL, ir);
@@ -194,6 +227,9 @@
     jtag.shift_ir(IR_BIST_STATUS, ir);
     poll_bist_done(release_cycle, finished);
     check(finished, "no BIST done after rst_n in the middle of a run");
+    wait (!probe_busy);
+    probe_end_side = -1;
+    probe_tail_index = -1;
     check(clk_cycles - release_cycle >= 28160,
           $sformatf("BIST done %0d clk cycles after rst_n, too soon for a new run", clk_cycles - release_cycle));
     jtag.shift_dr(12, 64'h0, captured);
@@ -205,8 +241,8 @@
     check(found && record == readback_record(REG_RESTARTS, 16'd1),
           $sformatf("readback during the restarted run: %s", found ? describe(record) : "none"));
     expect_event(restart_record(4'd15, 20'd0, CAUSE_ENGINE_START, 16'd2));
-    expect_reg(REG_CONTROL, 16'h0001);
-    expect_reg(REG_TABLE_DISCARDS, 16'd0);
+    expect_reg(REG_CONTROL, 16'h0000);
+    expect_reg(REG_TABLE_DISCARDS, 16'(TABLE_LOAD_WRITES + probe_refused));
     expect_reg(REG_RECORD_DROPS, 16'd0);
     expect_no_events("after the run that rst_n restarted");
 
@@ -222,7 +258,7 @@
     check(found && record == readback_record(REG_STATUS, record[15:0]) && record[1] == 1'b0,
           $sformatf("STATUS after rst_n: %s", found ? describe(record) : "no readback, a BIST run may hold it"));
     expect_event(restart_record(4'd15, 20'd0, CAUSE_CORE_RESET, 16'd1));
-    load_table(BENCH_DECAY);
+    load_table(BENCH_DECAY, BOOT_HARMED_TWIDDLE);
     write_reg(REG_DECAY, 16'(BENCH_DECAY));
     write_reg(REG_THRESHOLD + 8'd10, 16'd1000);
     write_reg(REG_CONTROL, 16'h0001);
