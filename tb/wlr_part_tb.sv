`timescale 1ns/1ps

module wlr_part_tb;

  import wlr_tb_pkg::*;

  localparam real MC_PERIOD = 1.25;
  localparam real WATCHDOG_NS = 20000.0;
  localparam int LINES = 24;
  localparam int DROPS = 40;
  localparam int RETURN_DROPS = 8;

  real core_period = 0.889;
  int errors = 0;
  logic finished = 1'b0;
  logic [63:0] random_state = 64'h2545F4914F6CDD1D;

  // DUT PORTS

  logic         mc_clk = 1'b0;
  logic         mc_rst_n = 1'b0;
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         snp_valid = 1'b0;
  logic         snp_first = 1'b0;
  logic [39:0]  snp_addr = '0;
  logic [255:0] snp_data = '0;
  wire          snp_credit;
  wire          log_avail;
  logic         log_grant = 1'b0;
  wire          log_valid;
  wire  [319:0] log_row;
  logic         cfg_enable = 1'b0;
  logic [275:0] cfg_range = '0;
  logic         cfg_toggle = 1'b0;
  wire  [7:0]   cfg_drop;
  logic         ep_toggle = 1'b0;
  logic [13:0]  ep_epoch = '0;
  wire          ep_ack;
  wire  [7:0]   ep_discard;
  wire          wake;
  wire  [3:0]   scan_out;

  wlr_part dut (
    .mc_clk     (mc_clk),
    .mc_rst_n   (mc_rst_n),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .snp_valid  (snp_valid),
    .snp_first  (snp_first),
    .snp_addr   (snp_addr),
    .snp_data   (snp_data),
    .snp_credit (snp_credit),
    .log_avail  (log_avail),
    .log_grant  (log_grant),
    .log_valid  (log_valid),
    .log_row    (log_row),
    .cfg_enable (cfg_enable),
    .cfg_range  (cfg_range),
    .cfg_toggle (cfg_toggle),
    .cfg_drop   (cfg_drop),
    .ep_toggle  (ep_toggle),
    .ep_epoch   (ep_epoch),
    .ep_ack     (ep_ack),
    .ep_discard (ep_discard),
    .wake       (wake),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (4'b0000),
    .scan_out   (scan_out)
  );

  function automatic logic [63:0] random64();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  function automatic void fail(string what);
    if (finished) begin
      return;
    end
    errors++;
    $display("CHECK FAILED at %0.3f ns: %s", $realtime, what);
    if (errors >= 10) begin
      finished = 1'b1;
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  initial begin : watchdog
    #(WATCHDOG_NS);
    fail("watchdog expired");
    finished = 1'b1;
    $display("BENCH FAIL");
    $finish;
  end

  // CLOCKS

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    #(0.37);
    forever begin
      core_clk = 1'b1;
      #(core_period / 2.0);
      core_clk = 1'b0;
      #(core_period / 2.0);
    end
  end

  initial begin
    #(0.81);
    forever begin
      mc_clk = 1'b1;
      #(MC_PERIOD / 2.0);
      mc_clk = 1'b0;
      #(MC_PERIOD / 2.0);
    end
  end

  // SNOOP DRIVER

  logic [639:0] expected [$];
  int credits = 0;
  int credit_limit = 0;
  int lines_to_send = 0;
  logic lines_pass = 1'b1;             // the partition's applied set keeps the next lines
  logic beat1_pending = 1'b0;
  logic line_dropped = 1'b0;           // beat 0 went out while core_rst_n was low
  logic [511:0] line_data;
  logic [33:0] line_address;

  // A beat 0 sent while core_rst_n is low is dropped. The bench sends none in
  // the first mc_clk cycles after core_rst_n rises, where the synchronizer
  // decides the outcome.
  always @(posedge mc_clk) begin
    if (!mc_rst_n) begin
      credits = 0;
      beat1_pending = 1'b0;
      snp_valid <= 1'b0;
    end else begin
      if (snp_credit === 1'b1) begin
        credits++;
        if (credit_limit > 0 && credits > credit_limit) begin
          fail($sformatf("%0d credits held, more than the %0d returned after reset", credits, credit_limit));
        end
      end else if (snp_credit !== 1'b0) begin
        fail("snp_credit is unknown");
      end
      if (beat1_pending) begin
        snp_valid <= 1'b1;
        snp_first <= 1'b0;
        snp_data <= line_data[511:256];
        beat1_pending = 1'b0;
        if (lines_pass && !line_dropped) begin
          expected.push_back(make_record(line_address, ep_epoch, line_data));
        end
      end else if (lines_to_send > 0 && credits > 0) begin
        lines_to_send--;
        credits--;
        line_dropped = !core_rst_n;
        line_data = {random64(), random64(), random64(), random64(), random64(), random64(), random64(), random64()};
        line_address = 34'(random64());
        snp_valid <= 1'b1;
        snp_first <= 1'b1;
        snp_addr <= {line_address, 6'(random64())};
        snp_data <= line_data[255:0];
        beat1_pending = 1'b1;
      end else begin
        snp_valid <= 1'b0;
        snp_first <= 1'(random64());
        snp_data <= {random64(), random64(), random64(), random64()};
      end
    end
  end

  // LOG SIDE

  // A grant follows log_avail by one to four cycles, and rows come in the two cycles after it
  int grant_wait = 0;
  logic grants_held = 1'b0;            // the log is full
  int row_phase = 0;                   // row expected in this cycle, plus one
  int records = 0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      log_grant <= 1'b0;
      row_phase = 0;
    end else begin
      if (row_phase != 0) begin
        if (log_valid !== 1'b1) begin
          fail($sformatf("log_valid is %b in row %0d of a granted record", log_valid, row_phase - 1));
        end else if (expected.size() == 0) begin
          fail("a row arrived for a line that was never sent");
        end else if (log_row !== expected[0][320 * (row_phase - 1) +: 320]) begin
          fail($sformatf("row %0d of record %0d has bits 319:256 %h, expected %h", row_phase - 1, records, log_row[319:256],
                         expected[0][320 * (row_phase - 1) + 256 +: 64]));
        end
        if (row_phase == 2) begin
          if (expected.size() > 0) begin
            void'(expected.pop_front());
          end
          records++;
        end
      end else if (log_valid !== 1'b0) begin
        fail($sformatf("log_valid is %b outside a granted record", log_valid));
      end

      if (log_grant) begin
        row_phase = 1;
      end else if (row_phase == 1) begin
        row_phase = 2;
      end else begin
        row_phase = 0;
      end

      log_grant <= 1'b0;
      if (log_avail === 1'b1 && !log_grant && row_phase == 0 && !grants_held) begin
        if (grant_wait == 0) begin
          log_grant <= 1'b1;
          grant_wait = int'(random64() % 4);
        end else begin
          grant_wait--;
        end
      end
    end
  end

  // DROP COUNT

  // cfg_drop crosses to core_clk through a two-flop synchronizer, so every
  // change must be one Gray step
  logic [7:0] drop_last;
  logic drop_known = 1'b0;

  initial begin
    wait (mc_rst_n === 1'b1);
    drop_last = cfg_drop;
    drop_known = 1'b1;
  end

  always @(cfg_drop) begin
    if (drop_known) begin
      if ($isunknown(cfg_drop)) begin
        fail("cfg_drop is unknown");
      end else if ($countones(cfg_drop ^ drop_last) != 1) begin
        fail($sformatf("cfg_drop went from %b to %b, %0d bits in one step of a Gray count",
                       drop_last, cfg_drop, $countones(cfg_drop ^ drop_last)));
      end
      drop_last = cfg_drop;
    end
  end

  function automatic int drop_count();
    return int'(gray_to_binary(cfg_drop));
  endfunction

  task automatic expect_drops(int count, string when);
    if (drop_count() != count) begin
      fail($sformatf("cfg_drop holds %0d %s, expected %0d", drop_count(), when, count));
    end
  endtask

  // MAIN

  task automatic send_lines(int count);
    lines_to_send = count;
    while (lines_to_send > 0 || beat1_pending) begin
      @(posedge mc_clk);
    end
  endtask

  task automatic core_reset_drops(int count);
    @(negedge mc_clk);
    core_rst_n = 1'b0;
    #(20.0);
    send_lines(count);
    #(20.0);
    expect_drops(count, "after lines sent in a core reset");
    @(negedge mc_clk);
    core_rst_n = 1'b1;
    #(100.0);
    expect_drops(count, "after the core reset");
  endtask

  task automatic mc_reset_alone();
    @(negedge mc_clk);
    mc_rst_n = 1'b0;
    #(4.0);
    mc_rst_n = 1'b1;
  endtask

  task automatic send_and_drain(int count);
    real deadline;
    int target;
    target = records + (lines_pass ? count : 0);
    lines_to_send = count;
    deadline = $realtime + 3000.0;
    while (records < target && $realtime < deadline) begin
      @(posedge core_clk);
    end
    if (!lines_pass) begin
      while ((lines_to_send > 0 || beat1_pending) && $realtime < deadline) begin
        @(posedge mc_clk);
      end
      #(100.0);
    end
    if (records != target) begin
      fail($sformatf("%0d records came out of the partition, expected %0d", records - target + (lines_pass ? count : 0), lines_pass ? count : 0));
    end
  endtask

  // A set on cfg_range is applied only when cfg_toggle changes
  task automatic set_ranges(logic enable, logic toggle);
    cfg_range[68] = enable;
    if (toggle) begin
      @(posedge core_clk);
      cfg_toggle = ~cfg_toggle;
      lines_pass = enable;
    end
    #(100.0);
  endtask

  logic wake_seen;

  initial begin
    #(20.3);
    mc_rst_n = 1'b1;
    #(3.1);
    core_rst_n = 1'b1;
    #(100.0);
    credit_limit = credits;
    if (credit_limit < 4 || credit_limit > 6) begin
      fail($sformatf("%0d credits after reset, XFIFO_DEPTH must be 4 to 6", credit_limit));
    end

    // one range over every line
    cfg_enable = 1'b1;
    cfg_range = '0;
    cfg_range[68] = 1'b1;
    cfg_range[67:34] = '1;
    @(posedge core_clk);
    cfg_toggle = ~cfg_toggle;
    #(100.0);

    // records of epoch 0 while the range set changes with and without a toggle
    send_and_drain(LINES / 4);
    set_ranges(1'b0, 1'b0);
    send_and_drain(4);
    set_ranges(1'b0, 1'b1);
    send_and_drain(4);
    set_ranges(1'b1, 1'b0);
    send_and_drain(4);
    set_ranges(1'b1, 1'b1);
    send_and_drain(LINES / 4);

    // a switch to epoch 5 and more records
    @(posedge core_clk);
    ep_epoch = 14'd5;
    ep_toggle = ~ep_toggle;
    #(60.0);
    if (ep_ack !== ep_toggle) begin
      fail("ep_ack does not follow ep_toggle on an empty partition");
    end
    send_and_drain(LINES / 2);

    // wake falls once the partition is empty
    #(100.0);
    if (wake !== 1'b0) begin
      fail("wake stays high on an empty partition");
    end
    wake_seen = 1'b0;
    fork
      send_and_drain(1);
      begin
        while (!wake_seen && lines_to_send + int'(beat1_pending) + expected.size() > 0) begin
          @(posedge mc_clk);
          wake_seen = wake === 1'b1;
        end
      end
    join
    if (!wake_seen) begin
      fail("wake did not rise for a line");
    end

    // an mc reset alone returns the count to zero one step a cycle
    core_reset_drops(DROPS);
    mc_reset_alone();
    #(100.0);
    expect_drops(0, "after an mc reset alone");

    // Lines dropped while the count steps down are still counted. The core
    // reset waits until the mc reset has left its synchronizer, because the
    // count is cleared at once while both are asserted.
    core_reset_drops(DROPS);
    mc_reset_alone();
    repeat (4) @(negedge mc_clk);
    core_rst_n = 1'b0;
    send_lines(RETURN_DROPS);
    if (drop_count() <= RETURN_DROPS) begin
      fail($sformatf("cfg_drop holds %0d when the last line is dropped, so the lines missed the return to zero", drop_count()));
    end
    #(100.0);
    expect_drops(RETURN_DROPS, "after lines dropped during the return to zero");
    @(negedge mc_clk);
    core_rst_n = 1'b1;
    #(100.0);
    if (credits != credit_limit) begin
      fail($sformatf("%0d credits held when idle, expected %0d", credits, credit_limit));
    end

    // Two records before a switch to epoch 6 and two after it wait for a
    // grant when an mc reset discards all four. The head passes the switch
    // while the FIFO is emptied, so the switch is acknowledged when the
    // discarding ends, with all four lines, although the reset has left the
    // synchronizer long before.
    if (ep_ack !== ep_toggle) begin
      fail("ep_ack does not follow ep_toggle after the core reset");
    end
    grants_held = 1'b1;
    send_lines(2);
    #(30.0);
    @(posedge core_clk);
    ep_epoch = 14'd6;
    ep_toggle = ~ep_toggle;
    #(40.0);
    if (ep_ack === ep_toggle) begin
      fail("ep_ack follows ep_toggle while two records before the switch wait for a grant");
    end
    send_lines(2);
    #(30.0);
    mc_reset_alone();
    expected.delete();
    #(60.0);
    if (ep_ack !== ep_toggle) begin
      fail("ep_ack does not follow ep_toggle once an mc reset has discarded the records before the switch");
    end
    if (ep_discard !== 8'd4) begin
      fail($sformatf("ep_discard is %0d after an mc reset discarded four records, expected 4", ep_discard));
    end
    grants_held = 1'b0;
    #(40.0);
    send_and_drain(4);
    #(100.0);
    if (credits != credit_limit) begin
      fail($sformatf("%0d credits held when idle, expected %0d", credits, credit_limit));
    end
    $display("%0d records checked", records);
    finished = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
