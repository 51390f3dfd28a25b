// Link reset testbench

module link_reset_tb;

  import courser_pkg::*;
  import courser_tb_pkg::*;

  // Pins
  logic clk;
  logic rst_n;
  logic smp_clk;
  logic smp_rst_n;
  wire [15:0] smp_data;
  wire [3:0] smp_tag;
  wire rpt_clk;
  wire rpt_valid;
  wire [15:0] rpt_data;
  logic tck;
  wire tms;
  wire tdi;
  wire tdo;
  logic trst_n;
  logic test_mode;
  logic scan_en;
  logic [7:0] scan_in;
  wire [7:0] scan_out;

  pullup (tdo);

  `include "tb/chip_hookup.svh"
  `include "tb/host_hookup.svh"

  // Bookkeeping
  int errors = 0;
  int checks = 0;
  real period_ns;
  longint clk_cycles = 0;
  string case_folder = "tests/cases/gating/link_reset";
  string case_name = "link_reset";

  task automatic fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR: %t %s", $realtime, message);
  endtask

  task automatic check(bit condition, string message);
    checks++;
    if (!condition)
      fail(message);
  endtask

  // Clocks, with the phase offsets of the main testbench
  initial begin
    period_ns = 8.474;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    #1.3ns;
    forever #(period_ns * 0.5ns) clk = ~clk;
  end

  initial begin
    smp_clk = 1'b0;
    #3.7ns;
    forever #12.5ns smp_clk = ~smp_clk;
  end

  initial begin
    tck = 1'b0;
    #11.1ns;
    forever #50ns tck = ~tck;
  end

  always @(posedge clk)
    clk_cycles++;

  // Wait for the third smp_clk edge after a release: a word queued now is taken at the fourth
  task automatic wait_link_open();
    repeat (3)
      @(posedge smp_clk);
  endtask

  task automatic power_on();
    rst_n = 1'b0;
    smp_rst_n = 1'b0;
    trst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'h00;
    #200ns;
    trst_n = 1'b1;
    #17.3ns;
    smp_rst_n = 1'b1;
    #21.1ns;
    rst_n = 1'b1;
    wait_link_open();
  endtask

  // Wait until no record has arrived for the given number of clk cycles
  task automatic wait_quiet(int quiet_limit);
    int quiet;
    int count;
    quiet = 0;
    count = monitor.history.size();
    while (quiet < quiet_limit) begin
      @(posedge clk);
      if (monitor.history.size() != count) begin
        count = monitor.history.size();
        quiet = 0;
      end else begin
        quiet++;
      end
    end
  endtask

  // Expected records
  logic [63:0] expected_records[$];

  task automatic read_records(string path);
    int file;
    string line;
    logic [63:0] record;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    while ($fgets(line, file) > 0)
      if ($sscanf(line, "%h", record) == 1)
        expected_records.push_back(record);
    $fclose(file);
  endtask

  // Samples of each channel since the last link reset
  int samples_since_reset[CHANNELS];
  int link_resets = 0;

  // Play the stimulus, holding smp_rst_n low where it says so
  task automatic play(string path);
    int file;
    string line;
    int total_lines;
    int lines;
    int next_report;
    int low_ns;
    logic [19:0] word;

    total_lines = 0;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    while ($fgets(line, file) > 0)
      total_lines++;
    $fclose(file);

    file = $fopen(path, "r");
    lines = 0;
    next_report = total_lines / 10;
    while ($fgets(line, file) > 0) begin
      lines++;
      if ($sscanf(line, "smp_rst_n %d", low_ns) == 1) begin
        host.drain();
        $display("%t smp_rst_n low for %0d ns, rst_n high, %0d records so far", $realtime, low_ns,
                 monitor.history.size());
        smp_rst_n = 1'b0;
        #(low_ns * 1ns);
        smp_rst_n = 1'b1;
        wait_link_open();
        link_resets++;
        foreach (samples_since_reset[channel])
          samples_since_reset[channel] = 0;
      end else if ($sscanf(line, "%h", word) == 1) begin
        if (word[19:16] < 4'(CHANNELS))
          samples_since_reset[word[19:16]]++;
        host.push(word[19:16], word[15:0]);
      end
      if (lines >= next_report) begin
        $display("%t %s: %0d of %0d lines, %0d records", $realtime, case_name, lines, total_lines,
                 monitor.history.size());
        next_report += total_lines / 10;
      end
    end
    $fclose(file);
    host.drain();
  endtask

  // Compare records of each type and channel in order, readbacks included
  task automatic compare_records(logic [63:0] received[$]);
    for (int kind = 0; kind < 4; kind++)
      for (int channel = 0; channel < 16; channel++) begin
        logic [63:0] expected_list[$];
        logic [63:0] received_list[$];
        foreach (expected_records[index])
          if (rec_type(expected_records[index]) == kind && rec_chan(expected_records[index]) == channel)
            expected_list.push_back(expected_records[index]);
        foreach (received[index])
          if (rec_type(received[index]) == kind && rec_chan(received[index]) == channel)
            received_list.push_back(received[index]);
        if (expected_list.size() == 0 && received_list.size() == 0)
          continue;
        check(expected_list.size() == received_list.size(),
              $sformatf("type %0d channel %0d: %0d records, expected %0d", kind, channel,
                        received_list.size(), expected_list.size()));
        for (int index = 0; index < expected_list.size() || index < received_list.size(); index++)
          if (index < expected_list.size() && index < received_list.size())
            check(expected_list[index] == received_list[index],
                  $sformatf("type %0d channel %0d record %0d: got %s, expected %s", kind, channel, index,
                            describe(received_list[index]), describe(expected_list[index])));
          else if (index < expected_list.size())
            $display("  missing %s", describe(expected_list[index]));
          else
            $display("  extra %s", describe(received_list[index]));
      end
  endtask

  // Detections after the link reset count hops in the new time base
  task automatic check_time_base(logic [63:0] received[$]);
    bit after_reset;
    int detections;
    after_reset = 1'b0;
    detections = 0;
    foreach (received[index]) begin
      logic [63:0] record;
      record = received[index];
      if (rec_type(record) == REC_RESTART && rec_cause(record) == CAUSE_LINK_RESET)
        after_reset = 1'b1;
      if (rec_type(record) != REC_DETECTION)
        continue;
      $display("  %s%s", after_reset ? "after the link reset: " : "", describe(record));
      if (after_reset) begin
        int channel;
        channel = rec_chan(record) % CHANNELS;
        detections++;
        check(int'(rec_hop(record)) < samples_since_reset[channel] / 2,
              $sformatf("channel %0d reports hop %0d, but only %0d pairs followed the link reset", channel,
                        rec_hop(record), samples_since_reset[channel] / 2));
      end
    end
    check(link_resets == 0 || detections > 0, "no detection followed the link reset");
  endtask

  task automatic run();
    logic [63:0] received[$];
    read_records({case_folder, "/", case_name, ".rec"});
    check(expected_records.size() > 0, {"no expected records for case ", case_name});
    power_on();
    play({case_folder, "/", case_name, ".stim"});
    wait_quiet(4000);
    while (monitor.history.size() > 0)
      received.push_back(monitor.history.pop_front());
    check_time_base(received);
    compare_records(received);
    check(monitor.cut_records == 0, "records were cut short");
  endtask

  // Summary, the last line of every run
  task automatic finish_run();
    $display("%t case %s: %0d checks, %0d errors, %0d clk cycles", $realtime, case_name, checks, errors,
             clk_cycles);
    if (checks == 0)
      fail("the case checked nothing");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  int watchdog_us = 20000;

  initial begin
    #1ns;
    #(real'(watchdog_us) * 1us);
    fail($sformatf("watchdog: case %s still running after %0d us", case_name, watchdog_us));
    finish_run();
  end

  initial begin
    rst_n = 1'b0;
    smp_rst_n = 1'b0;
    trst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'h00;
    $timeformat(-9, 1, " ns", 12);
    void'($value$plusargs("cases=%s", case_folder));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    $display("%t case %s in %s", $realtime, case_name, case_folder);
    run();
    finish_run();
  end

endmodule
