--- /dev/null
+++ b/tb/sweep/reset_sweep_tb.sv
@@ -0,0 +1,789 @@
+// Reset sweeps on the routed netlist
+
+`timescale 1ns/1ps
+
+module reset_sweep_tb;
+
+  import courser_pkg::*;
+  import courser_tb_pkg::*;
+
+  // Pins
+  logic clk;
+  logic rst_n;
+  logic smp_clk;
+  logic smp_rst_n;
+  wire [15:0] smp_data;
+  wire [3:0] smp_tag;
+  wire rpt_clk;
+  wire rpt_valid;
+  wire [15:0] rpt_data;
+  logic tck;
+  wire tms;
+  wire tdi;
+  wire tdo;
+  logic trst_n;
+  logic test_mode;
+  logic scan_en;
+  logic [7:0] scan_in;
+  wire [7:0] scan_out;
+
+  pullup (tdo);
+
+  `include "chip_hookup.svh"
+  `include "host_hookup.svh"
+
+  // Metastability is not modelled. The netlist runs with the layout's cell and wire delays and
+  // without timing checks, so a flop takes the value at its D at its clock edge as the delays give
+  // it, and no notifier turns it to X. A synchronizer flop that samples a changing input therefore
+  // settles at once on one side.
+
+  // Settings
+  string sweep;
+  real period_ns;
+  real step_ns;
+  int piece;
+  int pieces;
+
+  localparam real SMP_PERIOD_NS = 25.0;
+
+  // Bookkeeping
+  int points = 0;
+  int failing = 0;
+  int bench_errors = 0;
+  string failures[$];
+
+  task automatic bench_error(string message);
+    bench_errors++;
+    $display("ERROR: %t bench: %s", $realtime, message);
+  endtask
+
+  task automatic point_failed(string message);
+    failing++;
+    if (failures.size() < 10)
+      failures.push_back(message);
+    $display("FAIL %s", message);
+  endtask
+
+  // Clocks
+  realtime last_clk_rise = 0;
+
+  initial begin
+    period_ns = 8.474;
+    void'($value$plusargs("period_ns=%f", period_ns));
+    clk = 1'b0;
+    #1.3ns;
+    forever #(period_ns * 0.5ns) clk = ~clk;
+  end
+
+  always @(posedge clk)
+    last_clk_rise = $realtime;
+
+  // The clock generator rounds each half period to a picosecond
+  function automatic real clk_period();
+    return 2.0 * $floor(period_ns * 500.0 + 0.5) / 1000.0;
+  endfunction
+
+  // Time of the first rising edge of clk after the given time
+  function automatic realtime clk_edge_after(realtime moment);
+    realtime first_rise;
+    first_rise = 1.3 + clk_period() / 2.0;
+    return first_rise + clk_period() * $floor((moment - first_rise) / clk_period() + 1.0);
+  endfunction
+
+  // Hold smp_clk low longer once, on request
+  // Its next rising edge then comes BUS_PHASE_NS after a rising edge of clk, so every point meets
+  // the chip in the same phase of the two clocks.
+  localparam real BUS_PHASE_NS = 3.1;
+  bit align_request = 1'b0;
+  realtime aligned_rise;
+
+  initial begin
+    smp_clk = 1'b0;
+    #3.7ns;
+    forever begin
+      if (align_request) begin
+        realtime natural_rise;
+        realtime rise;
+        natural_rise = $realtime + SMP_PERIOD_NS / 2.0;
+        rise = last_clk_rise + BUS_PHASE_NS;
+        while (rise < natural_rise)
+          rise += clk_period();
+        #(rise - natural_rise);
+        aligned_rise = rise;
+        align_request = 1'b0;
+      end
+      #(SMP_PERIOD_NS / 2.0) smp_clk = 1'b1;
+      #(SMP_PERIOD_NS / 2.0) smp_clk = 1'b0;
+    end
+  end
+
+  initial begin
+    tck = 1'b0;
+    #11.1ns;
+    forever #50ns tck = ~tck;
+  end
+
+  initial
+    scan_in = 8'h00;
+
+  // Wait for the aligned edge of smp_clk, from which the words queued before it are driven
+  // The words before are let through the link first, so that no mark below comes from them.
+  task automatic align_bus(output realtime start);
+    host.drain();
+    wait_cycles(16);
+    align_request = 1'b1;
+    wait (!align_request);
+    start = aligned_rise;
+  endtask
+
+  // Wait for the third smp_clk edge after a release, so that a word queued now is taken at the fourth
+  task automatic wait_link_open();
+    repeat (3)
+      @(posedge smp_clk);
+  endtask
+
+  // Release a reset on a falling edge of smp_clk, and wait until the link takes words
+  // The link opens on the fourth rising edge after the release, which a release at a rising edge
+  // would leave unclear by one edge.
+  task automatic release_link();
+    @(negedge smp_clk);
+    smp_rst_n = 1'b1;
+    wait_link_open();
+  endtask
+
+  task automatic release_core();
+    @(negedge smp_clk);
+    rst_n = 1'b1;
+    wait_link_open();
+  endtask
+
+  // Nets of the netlist that mark the cycle of a word in the configuration decoder
+  // Synthesis keeps them under their RTL names. Each holds the time of its first rise in a point.
+  realtime end_word_rise;
+  realtime payload_rise;
+  realtime table_write_rise;
+
+  task automatic clear_marks();
+    end_word_rise = 0;
+    payload_rise = 0;
+    table_write_rise = 0;
+  endtask
+
+  always @(posedge dut.\u_core.u_cfg.control_enable )
+    if (end_word_rise == 0 && rst_n === 1'b1)
+      end_word_rise = $realtime;
+
+  always @(posedge dut.\u_core.u_cfg.payload_word )
+    if (payload_rise == 0)
+      payload_rise = $realtime;
+
+  always @(posedge dut.\u_core.u_cfg.do_table_write )
+    if (table_write_rise == 0)
+      table_write_rise = $realtime;
+
+  // Check that the word met the decoder in the planned cycle
+  // Only a reset that falls after the acting edge leaves the word's cycle untouched, so only then
+  // must the mark be there. Earlier points rely on the clocks' phase and the words since the last
+  // reset being the same in every point.
+  task automatic check_aim(string what, realtime mark, realtime acting_edge, realtime fall_time);
+    if (mark == 0) begin
+      if (fall_time > acting_edge)
+        bench_error($sformatf("%s never reached the decoder, planned at the edge at %.3f ns", what, acting_edge));
+    end else if (clk_edge_after(mark) - acting_edge > 0.001 || acting_edge - clk_edge_after(mark) > 0.001) begin
+      bench_error($sformatf("%s acted at the edge at %.3f ns, planned at %.3f ns", what, clk_edge_after(mark),
+                            acting_edge));
+    end
+  endtask
+
+  // Packets
+  task automatic write_reg(logic [7:0] addr, logic [15:0] value);
+    host.send_packet(4'd1, {4'h0, addr}, '{value});
+  endtask
+
+  task automatic request_readback(logic [7:0] addr);
+    host.send_packet(4'd3, {4'h0, addr}, '{});
+  endtask
+
+  task automatic write_table(int index, logic [31:0] word);
+    host.send_packet(4'd2, 12'(index), '{word[31:16], word[15:0]});
+  endtask
+
+  task automatic wait_cycles(int cycles);
+    repeat (cycles)
+      @(posedge clk);
+  endtask
+
+  // Start-up: every reset low, then released at odd times
+  task automatic power_on();
+    rst_n = 1'b0;
+    smp_rst_n = 1'b0;
+    trst_n = 1'b0;
+    test_mode = 1'b0;
+    scan_en = 1'b0;
+    #200ns;
+    trst_n = 1'b1;
+    #17.3ns;
+    smp_rst_n = 1'b1;
+    #21.1ns;
+    rst_n = 1'b1;
+    wait_link_open();
+  endtask
+
+  // Table contents
+  // Words 64 to 255 are unused by the detector and hold their own index, so that a write to any
+  // address shows.
+  localparam int BENCH_DECAY = 29491;
+  logic [31:0] table_expected [512];
+
+  function automatic logic [31:0] table_content(int index);
+    if (index >= 64 && index < 256)
+      return {16'(index), ~16'(index)};
+    return table_word(index, BENCH_DECAY);
+  endfunction
+
+  function automatic logic [31:0] table_held(int index);
+    return dut.\u_core.u_table.u_sram.u_macro .u_model.memory[index];
+  endfunction
+
+  task automatic load_table();
+    $display("%t loading the table", $realtime);
+    for (int index = 0; index < 512; index++) begin
+      table_expected[index] = table_content(index);
+      write_table(index, table_expected[index]);
+    end
+    host.drain();
+    wait_cycles(40);
+    for (int index = 0; index < 512; index++)
+      if (table_held(index) !== table_expected[index])
+        bench_error($sformatf("table word %0d holds %h after the load, expected %h", index, table_held(index),
+                              table_expected[index]));
+  endtask
+
+  // Write windows of the table SRAM
+  // The SRAM model takes every pin at the clock edge. The macro's own timing checks give each pin a
+  // window around the edge instead, and A_ADDR's window lies wholly after the edge (negative setup),
+  // so the macro takes its address later than A_WEN. A write whose address moves inside that window
+  // may land on another word, which the model cannot show, so every write edge is held to the
+  // windows of the SDF, which come as plusargs.
+  real address_setup_ns;
+  real address_hold_ns;
+  real write_enable_setup_ns;
+  real write_enable_hold_ns;
+  real memory_enable_setup_ns;
+  real memory_enable_hold_ns;
+  real window_end_ns;
+  bit windows_watched = 1'b0;
+  string window_faults[$];
+
+  wire table_clk = dut.\u_core.u_table.u_sram.u_macro .A_CLK;
+  wire table_men = dut.\u_core.u_table.u_sram.u_macro .A_MEN;
+  wire table_wen = dut.\u_core.u_table.u_sram.u_macro .A_WEN;
+  wire [8:0] table_addr = dut.\u_core.u_table.u_sram.u_macro .A_ADDR;
+
+  realtime address_changes[$];
+  realtime write_enable_changes[$];
+  realtime memory_enable_changes[$];
+
+  always @(table_addr) begin
+    address_changes.push_back($realtime);
+    if (address_changes.size() > 32)
+      void'(address_changes.pop_front());
+  end
+
+  always @(table_wen) begin
+    write_enable_changes.push_back($realtime);
+    if (write_enable_changes.size() > 8)
+      void'(write_enable_changes.pop_front());
+  end
+
+  always @(table_men) begin
+    memory_enable_changes.push_back($realtime);
+    if (memory_enable_changes.size() > 8)
+      void'(memory_enable_changes.pop_front());
+  end
+
+  task automatic read_windows();
+    if (!$value$plusargs("address_setup_ns=%f", address_setup_ns) ||
+        !$value$plusargs("address_hold_ns=%f", address_hold_ns) ||
+        !$value$plusargs("write_enable_setup_ns=%f", write_enable_setup_ns) ||
+        !$value$plusargs("write_enable_hold_ns=%f", write_enable_hold_ns) ||
+        !$value$plusargs("memory_enable_setup_ns=%f", memory_enable_setup_ns) ||
+        !$value$plusargs("memory_enable_hold_ns=%f", memory_enable_hold_ns))
+      $fatal(1, "sweep table: the SRAM's setup and hold windows are missing from the plusargs");
+    window_end_ns = address_hold_ns;
+    if (write_enable_hold_ns > window_end_ns)
+      window_end_ns = write_enable_hold_ns;
+    if (memory_enable_hold_ns > window_end_ns)
+      window_end_ns = memory_enable_hold_ns;
+    $display("%t table SRAM windows from the clock edge: A_ADDR %+.3f to %+.3f ns, A_WEN %+.3f to %+.3f ns, A_MEN %+.3f to %+.3f ns",
+             $realtime, -address_setup_ns, address_hold_ns, -write_enable_setup_ns, write_enable_hold_ns,
+             -memory_enable_setup_ns, memory_enable_hold_ns);
+  endtask
+
+  // Time of the first change inside a window, or 0
+  function automatic realtime change_within(realtime changes[$], realtime from, realtime to);
+    foreach (changes[index])
+      if (changes[index] >= from && changes[index] <= to)
+        return changes[index];
+    return 0;
+  endfunction
+
+  // Judge one edge once its windows have closed
+  task automatic check_write_edge(realtime clock_edge, logic men, logic wen);
+    realtime men_change;
+    realtime wen_change;
+    realtime address_change;
+    #(window_end_ns + 0.01);
+    men_change = change_within(memory_enable_changes, clock_edge - memory_enable_setup_ns, clock_edge + memory_enable_hold_ns);
+    wen_change = change_within(write_enable_changes, clock_edge - write_enable_setup_ns, clock_edge + write_enable_hold_ns);
+    address_change = change_within(address_changes, clock_edge - address_setup_ns, clock_edge + address_hold_ns);
+    if ((men === 1'b1 || men_change != 0) && (wen === 1'b1 || wen_change != 0) && address_change != 0)
+      window_faults.push_back($sformatf("A_ADDR moved %+.3f ns after the write edge at %.3f ns, inside its window",
+                                        address_change - clock_edge, clock_edge));
+  endtask
+
+  always @(posedge table_clk)
+    if (windows_watched)
+      fork
+        check_write_edge($realtime, table_men, table_wen);
+      join_none
+
+  // Points of a sweep
+  // Offsets run from first to last in steps of step_ns, and point index i goes to piece i mod pieces.
+  // Within a part the offset is the time of the reset's fall at its pin from the clk edge, at the clk
+  // pin, that acts on the word.
+  int part_points;
+  real first_offset;
+  real last_offset;
+
+  function automatic real point_offset(int index);
+    return first_offset + real'(index % part_points) * step_ns;
+  endfunction
+
+  task automatic report_progress(int done, int total, string name);
+    if (done % 50 == 0 || done == total)
+      $display("%t sweep %s: %0d of %0d points, %0d failing", $realtime, name, done, total, failing);
+  endtask
+
+  // Sweep A: smp_rst_n during a register write
+  // The write of THRESHOLD[3] is the interface's example: header 0x1013, payload 0x0100, end word
+  // 0x1113. Its old value differs from the new one in every bit.
+  localparam logic [15:0] OLD_THRESHOLD = 16'hFEFF;
+  localparam logic [15:0] NEW_THRESHOLD = 16'h0100;
+  localparam int LINK_LOW_NS = 100;
+
+  logic [7:0] watched_addresses[$];
+  logic [15:0] link_expected[logic [7:0]];
+  real link_delta[2];
+  string link_parts[2] = '{"end word", "open packet"};
+
+  function automatic logic [15:0] threshold_value(int channel);
+    return channel == 3 ? OLD_THRESHOLD : 16'h0400 + 16'(channel) * 16'h0111;
+  endfunction
+
+  function automatic string register_name(logic [7:0] addr);
+    case (addr)
+      REG_CONTROL: return "CONTROL";
+      REG_DECAY: return "DECAY";
+      REG_LOST_HOPS: return "LOST_HOPS";
+      REG_RESTARTS: return "RESTARTS";
+      REG_MALFORMED: return "MALFORMED";
+      REG_TABLE_DISCARDS: return "TABLE_DISCARDS";
+      REG_RECORD_DROPS: return "RECORD_DROPS";
+      REG_DETECTIONS: return "DETECTIONS";
+      default: return $sformatf("THRESHOLD[%0d]", addr - REG_THRESHOLD);
+    endcase
+  endfunction
+
+  function automatic string signed_step(int step);
+    return $sformatf("%s%0d", step < 0 ? "-" : "+", step < 0 ? -step : step);
+  endfunction
+
+  // Read every configuration register and counter by readback packets
+  task automatic read_registers(output logic [15:0] values[logic [7:0]], output bit complete);
+    logic [63:0] record;
+    values.delete();
+    foreach (watched_addresses[index])
+      request_readback(watched_addresses[index]);
+    complete = 1'b1;
+    foreach (watched_addresses[index]) begin
+      int waited;
+      waited = 0;
+      while (monitor.readbacks.size() == 0 && waited < 4000) begin
+        @(posedge clk);
+        waited++;
+      end
+      if (monitor.readbacks.size() == 0) begin
+        complete = 1'b0;
+        return;
+      end
+      record = monitor.readbacks.pop_front();
+      values[rec_addr(record)] = rec_value(record);
+    end
+    foreach (watched_addresses[index])
+      if (!values.exists(watched_addresses[index]))
+        complete = 1'b0;
+  endtask
+
+  // Judge the last point from the registers, then set THRESHOLD[3] back
+  // The write either takes effect whole and closes its packet, or it is dropped with the open packet,
+  // which MALFORMED counts once. The link reset adds one restart and its record.
+  task automatic link_judge(string what, bit write_allowed);
+    logic [15:0] values[logic [7:0]];
+    logic [15:0] threshold;
+    int malformed_step;
+    int restart_step;
+    bit complete;
+    bit taken;
+    string wrong;
+
+    read_registers(values, complete);
+    if (!complete) begin
+      bench_error($sformatf("%s: readbacks missing after the link reset", what));
+      return;
+    end
+
+    // The written register
+    wrong = "";
+    threshold = values[REG_THRESHOLD + 8'd3];
+    taken = threshold == NEW_THRESHOLD;
+    if (taken && !write_allowed)
+      wrong = {wrong, ", THRESHOLD[3] took the write of a packet that never ended"};
+    else if (!taken && threshold != OLD_THRESHOLD)
+      wrong = {wrong, $sformatf(", THRESHOLD[3] 0x%04h is neither old 0x%04h nor new 0x%04h", threshold,
+                                OLD_THRESHOLD, NEW_THRESHOLD)};
+
+    // The two counters that the reset moves
+    malformed_step = int'(values[REG_MALFORMED]) - int'(link_expected[REG_MALFORMED]);
+    restart_step = int'(values[REG_RESTARTS]) - int'(link_expected[REG_RESTARTS]);
+    if (malformed_step != (taken ? 0 : 1))
+      wrong = {wrong, $sformatf(", MALFORMED %s with the write %s, expected +%0d", signed_step(malformed_step),
+                                taken ? "taken" : "dropped", taken ? 0 : 1)};
+    if (restart_step != 1)
+      wrong = {wrong, $sformatf(", RESTARTS %s, expected +1", signed_step(restart_step))};
+    link_expected[REG_MALFORMED] = values[REG_MALFORMED];
+    link_expected[REG_RESTARTS] = values[REG_RESTARTS];
+    link_expected[REG_THRESHOLD + 8'd3] = threshold;
+
+    // Every other register and counter
+    foreach (watched_addresses[index]) begin
+      logic [7:0] addr;
+      addr = watched_addresses[index];
+      if (values[addr] != link_expected[addr])
+        wrong = {wrong, $sformatf(", %s 0x%04h, expected 0x%04h", register_name(addr), values[addr],
+                                  link_expected[addr])};
+    end
+
+    // One restart record of cause 2
+    if (monitor.events.size() != 1)
+      wrong = {wrong, $sformatf(", %0d records besides the readbacks, expected one restart", monitor.events.size())};
+    else if (monitor.events[0] != restart_record(4'd15, 20'd0, CAUSE_LINK_RESET, values[REG_RESTARTS]))
+      wrong = {wrong, $sformatf(", %s", describe(monitor.events[0]))};
+    monitor.clear();
+
+    if (wrong != "")
+      point_failed({what, ":", wrong.substr(1, wrong.len() - 1)});
+
+    // Carry on from what the chip holds, and put the configuration back
+    write_reg(REG_THRESHOLD + 8'd3, OLD_THRESHOLD);
+    link_expected[REG_THRESHOLD + 8'd3] = OLD_THRESHOLD;
+    foreach (watched_addresses[index]) begin
+      logic [7:0] addr;
+      addr = watched_addresses[index];
+      if (values[addr] == link_expected[addr] || addr == REG_THRESHOLD + 8'd3)
+        continue;
+      if (addr == REG_CONTROL || addr == REG_DECAY || (addr >= REG_THRESHOLD && addr < REG_THRESHOLD + 8'd12))
+        write_reg(addr, link_expected[addr]);
+      else
+        link_expected[addr] = values[addr];
+    end
+  endtask
+
+  // One point: the write, with smp_rst_n falling at the offset from the acting edge of the part
+  task automatic link_point(int part, real offset, bit calibrate, output string what);
+    realtime start;
+    realtime acting_edge;
+    realtime fall_time;
+
+    align_bus(start);
+    clear_marks();
+    write_reg(REG_THRESHOLD + 8'd3, NEW_THRESHOLD);
+    acting_edge = start + link_delta[part];
+    fall_time = calibrate ? start + 262.5 : acting_edge + offset;
+    #(fall_time - $realtime);
+    if (host.pending.size() != 0)
+      bench_error("the packet was still queued when smp_rst_n fell");
+    smp_rst_n = 1'b0;
+    #(LINK_LOW_NS * 1ns);
+    release_link();
+
+    if (calibrate) begin
+      if (end_word_rise == 0 || payload_rise == 0) begin
+        bench_error("the calibration write did not reach the decoder");
+        $fatal(1, "sweep link: no calibration");
+      end
+      link_delta[0] = clk_edge_after(end_word_rise) - start;
+      link_delta[1] = clk_edge_after(payload_rise) - start;
+      $display("%t calibration: the end word acts %.3f ns and the payload %.3f ns after the aligned smp_clk edge",
+               $realtime, link_delta[0], link_delta[1]);
+      what = "calibration";
+      return;
+    end
+    check_aim(part == 0 ? "the end word" : "the payload word", part == 0 ? end_word_rise : payload_rise,
+              acting_edge, fall_time);
+    what = $sformatf("%s, smp_rst_n falls at %+.3f ns (%.3f ns)", link_parts[part], offset, fall_time);
+  endtask
+
+  task automatic sweep_link();
+    logic [15:0] values[logic [7:0]];
+    bit complete;
+    string what;
+    int total;
+    int done;
+
+    // Registers and counters that the interface lists
+    watched_addresses = '{REG_CONTROL, REG_DECAY};
+    for (int channel = 0; channel < CHANNELS; channel++)
+      watched_addresses.push_back(REG_THRESHOLD + 8'(channel));
+    watched_addresses = {watched_addresses, REG_LOST_HOPS, REG_RESTARTS, REG_MALFORMED, REG_TABLE_DISCARDS,
+                         REG_RECORD_DROPS, REG_DETECTIONS};
+
+    // Configure
+    for (int channel = 0; channel < CHANNELS; channel++)
+      write_reg(REG_THRESHOLD + 8'(channel), threshold_value(channel));
+    write_reg(REG_DECAY, 16'(BENCH_DECAY));
+    read_registers(values, complete);
+    if (!complete)
+      $fatal(1, "sweep link: no readbacks after the configuration");
+    foreach (values[addr])
+      link_expected[addr] = values[addr];
+    for (int channel = 0; channel < CHANNELS; channel++)
+      if (values[REG_THRESHOLD + 8'(channel)] != threshold_value(channel))
+        bench_error($sformatf("THRESHOLD[%0d] reads 0x%04h after the configuration", channel,
+                              values[REG_THRESHOLD + 8'(channel)]));
+    if (values[REG_DECAY] != 16'(BENCH_DECAY))
+      bench_error($sformatf("DECAY reads 0x%04h after the configuration", values[REG_DECAY]));
+
+    // Start every point from a link reset, with the same words since it
+    smp_rst_n = 1'b0;
+    #(LINK_LOW_NS * 1ns);
+    release_link();
+    read_registers(values, complete);
+    if (!complete)
+      $fatal(1, "sweep link: no readbacks after the first link reset");
+    foreach (values[addr])
+      link_expected[addr] = values[addr];
+    write_reg(REG_THRESHOLD + 8'd3, OLD_THRESHOLD);
+    monitor.clear();
+
+    link_point(0, 0.0, 1'b1, what);
+    link_judge(what, 1'b1);
+
+    total = 0;
+    for (int index = piece; index < 2 * part_points; index += pieces)
+      total++;
+    $display("%t sweep link: %0d points in this piece, offsets %.3f to %.3f ns in %.3f ns steps", $realtime,
+             total, first_offset, last_offset, step_ns);
+    done = 0;
+    for (int index = piece; index < 2 * part_points; index += pieces) begin
+      int part;
+      part = index / part_points;
+      link_point(part, point_offset(index), 1'b0, what);
+      link_judge(what, part == 0);
+      points++;
+      done++;
+      report_progress(done, total, "link");
+    end
+  endtask
+
+  // Sweep B: rst_n during a table write
+  // The write's word is the last one, 511, whose nine address bits all differ from the twiddle
+  // address 0 that the port turns to when table_wr_valid falls. Its new value is the complement of
+  // the old one. Samples arrive around the packet and take their chirp reads.
+  localparam int FLIGHT_INDEX = 511;
+  real table_delta;
+
+  // Judge the last point from the table, then load the in-flight word again
+  task automatic table_judge(string what);
+    string wrong;
+    int changed;
+    logic [31:0] held;
+
+    wrong = "";
+    changed = 0;
+    for (int index = 0; index < 512; index++) begin
+      held = table_held(index);
+      if (index == FLIGHT_INDEX && (held === table_expected[index] || held === ~table_expected[index]))
+        continue;
+      if (held !== table_expected[index]) begin
+        changed++;
+        if (changed <= 4)
+          wrong = {wrong, $sformatf(", word %0d holds %h, expected %h", index, held, table_expected[index])};
+      end
+    end
+    if (changed > 4)
+      wrong = {wrong, $sformatf(", %0d words changed", changed)};
+    foreach (window_faults[index])
+      wrong = {wrong, ", ", window_faults[index]};
+    window_faults.delete();
+
+    // Load the in-flight word and every changed word again
+    write_table(FLIGHT_INDEX, table_expected[FLIGHT_INDEX]);
+    for (int index = 0; index < 512; index++)
+      if (index != FLIGHT_INDEX && table_held(index) !== table_expected[index])
+        write_table(index, table_expected[index]);
+    host.drain();
+    wait_cycles(20);
+    for (int index = 0; index < 512; index++)
+      if (table_held(index) !== table_expected[index]) begin
+        wrong = {wrong, $sformatf(", word %0d holds %h after its load", index, table_held(index))};
+        break;
+      end
+    monitor.clear();
+
+    if (wrong != "")
+      point_failed({what, ":", wrong.substr(1, wrong.len() - 1)});
+  endtask
+
+  // One point: the write among samples, with rst_n falling at the offset from the edge that writes
+  task automatic table_point(real offset, bit calibrate, output string what);
+    realtime start;
+    realtime write_edge;
+    realtime fall_time;
+    logic [31:0] word;
+
+    word = ~table_expected[FLIGHT_INDEX];
+    align_bus(start);
+    clear_marks();
+    host.sample(0, 16'h2A15);
+    host.push(TAG_HEADER, {4'd2, 12'(FLIGHT_INDEX)});
+    host.push(TAG_PAYLOAD, word[31:16]);
+    host.sample(1, 16'hD6EB);
+    host.push(TAG_PAYLOAD, word[15:0]);
+    host.sample(2, 16'h7F80);
+    host.push(TAG_END, {4'd2, 12'(FLIGHT_INDEX)} ^ word[31:16] ^ word[15:0]);
+    host.sample(3, 16'h0102);
+    write_edge = start + table_delta;
+    fall_time = calibrate ? start + 412.5 : write_edge + offset;
+    #(fall_time - $realtime);
+    if (host.pending.size() != 0)
+      bench_error("the packet was still queued when rst_n fell");
+    rst_n = 1'b0;
+    #(4.0 * clk_period() * 1ns);
+    release_core();
+
+    if (calibrate) begin
+      if (table_write_rise == 0)
+        $fatal(1, "sweep table: the calibration write did not reach the decoder");
+      table_delta = clk_edge_after(table_write_rise) + clk_period() - start;
+      $display("%t calibration: the table write meets the SRAM at the edge %.3f ns after the aligned smp_clk edge",
+               $realtime, table_delta);
+      what = "calibration";
+      return;
+    end
+    check_aim("the table write", table_write_rise, write_edge - clk_period(), fall_time);
+    what = $sformatf("table write, rst_n falls at %+.3f ns (%.3f ns)", offset, fall_time);
+  endtask
+
+  task automatic sweep_table();
+    string what;
+    int total;
+    int done;
+
+    read_windows();
+    windows_watched = 1'b1;
+    load_table();
+    foreach (window_faults[index])
+      bench_error($sformatf("table load: %s", window_faults[index]));
+    window_faults.delete();
+
+    // Start every point from a core reset, with the same words since it
+    rst_n = 1'b0;
+    #(4.0 * clk_period() * 1ns);
+    release_core();
+    table_judge("after the first core reset");
+
+    table_point(0.0, 1'b1, what);
+    table_judge(what);
+
+    total = 0;
+    for (int index = piece; index < part_points; index += pieces)
+      total++;
+    $display("%t sweep table: %0d points in this piece, offsets %.3f to %.3f ns in %.3f ns steps", $realtime,
+             total, first_offset, last_offset, step_ns);
+    done = 0;
+    for (int index = piece; index < part_points; index += pieces) begin
+      table_point(point_offset(index), 1'b0, what);
+      table_judge(what);
+      points++;
+      done++;
+      report_progress(done, total, "table");
+    end
+  endtask
+
+  // Run
+  initial begin
+    rst_n = 1'b0;
+    smp_rst_n = 1'b0;
+    trst_n = 1'b0;
+    test_mode = 1'b0;
+    scan_en = 1'b0;
+    $timeformat(-9, 3, " ns", 14);
+    if (!$value$plusargs("sweep=%s", sweep))
+      sweep = "link";
+    step_ns = 0.02;
+    void'($value$plusargs("step_ns=%f", step_ns));
+    piece = 0;
+    pieces = 1;
+    void'($value$plusargs("piece=%d", piece));
+    void'($value$plusargs("pieces=%d", pieces));
+
+    // The link sweep covers the cycle of the word and its two edges, the table sweep cycles E and
+    // E + 1 of the write and their edges.
+    if (sweep == "link") begin
+      first_offset = -clk_period() - 1.5;
+      last_offset = 2.5;
+    end else begin
+      first_offset = -2.0 * clk_period() - 1.5;
+      last_offset = 2.5;
+    end
+    void'($value$plusargs("first_ns=%f", first_offset));
+    void'($value$plusargs("last_ns=%f", last_offset));
+    part_points = int'($floor((last_offset - first_offset) / step_ns + 1.5e-6)) + 1;
+    $display("%t sweep %s, piece %0d of %0d, clk period %.3f ns", $realtime, sweep, piece, pieces, clk_period());
+
+    // Stop a run that hangs, allowing 10 us for each point
+    fork
+      begin
+        #((200.0 + 10.0 * real'(2 * part_points / pieces + 1)) * 1us);
+        $fatal(1, "sweep %s: watchdog, the piece is still running", sweep);
+      end
+    join_none
+
+    power_on();
+    monitor.clear();
+    if ($test$plusargs("verbose"))
+      monitor.verbose = 1'b1;
+    case (sweep)
+      "link": begin
+        load_table();
+        sweep_link();
+      end
+      "table": sweep_table();
+      default: $fatal(1, "unknown sweep %s", sweep);
+    endcase
+
+    $display("SWEEP %s: %0d points, %0d failing, %0d bench errors (piece %0d of %0d)", sweep, points, failing,
+             bench_errors, piece, pieces);
+    foreach (failures[index])
+      $display("  failure: %s", failures[index]);
+    if (failing > 0 || bench_errors > 0) begin
+      $display("SWEEP FAIL");
+      $error("sweep %s: %0d failing points, %0d bench errors", sweep, failing, bench_errors);
+    end else begin
+      $display("SWEEP PASS");
+    end
+    $finish;
+  end
+
+endmodule
