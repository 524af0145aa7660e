`timescale 1ns/1ps

module wlr_tb;

  import wlr_tb_pkg::*;

  // Log to link path of an idle design, from the core_clk edge that writes
  // row 0 into its bank: row 1 write, commit point, packer gate enable, bank
  // read, landing queue, gearbox, CRC term, CRC and output register, and the
  // transmit FIFO write, nine core cycles in all. On lnk_clk the write
  // pointer passes two synchronizer stages, the pointer compare, the macro
  // read and the adapter's output register, and the PHY takes the flit on the
  // fifth lnk_clk edge after the first one that follows the FIFO write.
  localparam int LOG_TO_FIFO_CYCLES = 9;
  localparam int FIFO_TO_LINK_CYCLES = 5;

  // Probes from a gated-off design read 11.25 cycles or more over seeds 1 to
  // 12, and about one cycle less when the packer gate stays open.
  localparam real LATENCY_FLOOR_CYCLES = 11.0;

  // A probe whose link window holds two core_clk edges is sent again, so
  // that every channel's figure rests on a single possible bank write edge.
  // Two of every nine core_clk edges share their link window.
  localparam int LATENCY_TRIES = 8;

  localparam real MC_PERIOD = 1.25;
  localparam real LINK_PERIOD = 1.0;
  localparam real SCAN_PERIOD = 10.0;
  localparam real FILTER_SETTLE_NS = 100.0;
  localparam real WATCHDOG_NS = 30000.0;
  localparam real CHECKPOINT_WATCHDOG_NS = 400000.0;
  localparam real REPLAY_WATCHDOG_NS = 90000.0;  // sixteen link stalls of 1.5 us
  localparam int HISTORY = 2048;
  localparam int MAX_ERRORS = 10;

  // A read of DROP_CORE samples the count about 7 ns after the bench drives
  // the packet. The mc resets of the drop_count_clear case step from 5 ns
  // before the packet to 9.4 ns after it, so that for every phase of mc_clkN
  // some reads sample the old count, some the cleared one and some a count
  // on its way down.
  localparam int DROP_ROUNDS = 3;
  localparam real DROP_LEAD_NS = 6.0;
  localparam real DROP_OFFSET_FIRST = -5.0;
  localparam real DROP_OFFSET_STEP = 0.625;

  // RUN CONTROL

  string test_name = "workload";
  real core_period = 0.889;
  int seed = 1;
  int verbose = 0;
  int errors = 0;
  logic [63:0] random_state;
  logic clocks_ready = 1'b0;

  // DUT PORTS

  logic         core_clk = 1'b0;
  logic [7:0]   mc_clk = 8'd0;
  logic         lnk_clk = 1'b0;
  logic         scan_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic [7:0]   mc_rst_n = 8'd0;
  logic         lnk_rst_n = 1'b0;

  logic         snp_valid [8] = '{default: 1'b0};
  logic         snp_first [8] = '{default: 1'b0};
  logic [39:0]  snp_addr [8] = '{default: 40'd0};
  logic [255:0] snp_data [8] = '{default: 256'd0};
  wire  [7:0]   snp_credit;

  wire          lnk_tx_valid;
  wire  [1:0]   lnk_tx_kind;
  wire  [255:0] lnk_tx_flit;
  logic         lnk_tx_ready = 1'b1;
  logic         lnk_rx_valid = 1'b0;
  logic [1:0]   lnk_rx_kind = 2'd0;
  logic [63:0]  lnk_rx_data = 64'd0;

  logic         sb_ckpt_req = 1'b0;
  wire          sb_ckpt_ack;
  wire  [13:0]  sb_epoch;

  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [34:0]  scan_in = 35'd0;
  wire  [34:0]  scan_out;

  wlr_top dut (
    .core_clk      (core_clk),
    .mc_clk0      (mc_clk[0]),
    .mc_clk1      (mc_clk[1]),
    .mc_clk2      (mc_clk[2]),
    .mc_clk3      (mc_clk[3]),
    .mc_clk4      (mc_clk[4]),
    .mc_clk5      (mc_clk[5]),
    .mc_clk6      (mc_clk[6]),
    .mc_clk7      (mc_clk[7]),
    .lnk_clk       (lnk_clk),
    .scan_clk      (scan_clk),
    .core_rst_n    (core_rst_n),
    .mc_rst_n0    (mc_rst_n[0]),
    .mc_rst_n1    (mc_rst_n[1]),
    .mc_rst_n2    (mc_rst_n[2]),
    .mc_rst_n3    (mc_rst_n[3]),
    .mc_rst_n4    (mc_rst_n[4]),
    .mc_rst_n5    (mc_rst_n[5]),
    .mc_rst_n6    (mc_rst_n[6]),
    .mc_rst_n7    (mc_rst_n[7]),
    .lnk_rst_n     (lnk_rst_n),
    .snp0_valid   (snp_valid[0]),
    .snp0_first   (snp_first[0]),
    .snp0_addr    (snp_addr[0]),
    .snp0_data    (snp_data[0]),
    .snp0_credit  (snp_credit[0]),
    .snp1_valid   (snp_valid[1]),
    .snp1_first   (snp_first[1]),
    .snp1_addr    (snp_addr[1]),
    .snp1_data    (snp_data[1]),
    .snp1_credit  (snp_credit[1]),
    .snp2_valid   (snp_valid[2]),
    .snp2_first   (snp_first[2]),
    .snp2_addr    (snp_addr[2]),
    .snp2_data    (snp_data[2]),
    .snp2_credit  (snp_credit[2]),
    .snp3_valid   (snp_valid[3]),
    .snp3_first   (snp_first[3]),
    .snp3_addr    (snp_addr[3]),
    .snp3_data    (snp_data[3]),
    .snp3_credit  (snp_credit[3]),
    .snp4_valid   (snp_valid[4]),
    .snp4_first   (snp_first[4]),
    .snp4_addr    (snp_addr[4]),
    .snp4_data    (snp_data[4]),
    .snp4_credit  (snp_credit[4]),
    .snp5_valid   (snp_valid[5]),
    .snp5_first   (snp_first[5]),
    .snp5_addr    (snp_addr[5]),
    .snp5_data    (snp_data[5]),
    .snp5_credit  (snp_credit[5]),
    .snp6_valid   (snp_valid[6]),
    .snp6_first   (snp_first[6]),
    .snp6_addr    (snp_addr[6]),
    .snp6_data    (snp_data[6]),
    .snp6_credit  (snp_credit[6]),
    .snp7_valid   (snp_valid[7]),
    .snp7_first   (snp_first[7]),
    .snp7_addr    (snp_addr[7]),
    .snp7_data    (snp_data[7]),
    .snp7_credit  (snp_credit[7]),
    .lnk_tx_valid  (lnk_tx_valid),
    .lnk_tx_kind   (lnk_tx_kind),
    .lnk_tx_flit   (lnk_tx_flit),
    .lnk_tx_ready  (lnk_tx_ready),
    .lnk_rx_valid  (lnk_rx_valid),
    .lnk_rx_kind   (lnk_rx_kind),
    .lnk_rx_data   (lnk_rx_data),
    .sb_ckpt_req   (sb_ckpt_req),
    .sb_ckpt_ack   (sb_ckpt_ack),
    .sb_epoch      (sb_epoch),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // RANDOM NUMBERS

  function automatic logic [63:0] random64();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  function automatic int random_below(int bound);
    return int'(random64() % 64'(bound));
  endfunction

  function automatic logic chance(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic logic [255:0] random256();
    return {random64(), random64(), random64(), random64()};
  endfunction

  function automatic real random_real(real low, real high);
    return low + (high - low) * real'(random_below(1000000)) / 1000000.0;
  endfunction

  // REPORTING

  logic finished = 1'b0;

  function automatic void finish_bench();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  string case_name = "";
  int case_errors = 0;
  int cases_failed = 0;

  function automatic void fail(string what);
    if (finished) begin
      return;
    end
    errors++;
    if (case_name != "") begin
      $display("CHECK FAILED at %0.3f ns (%s, case %s): %s", $realtime, test_name, case_name, what);
    end else begin
      $display("CHECK FAILED at %0.3f ns (%s): %s", $realtime, test_name, what);
    end
    if (errors >= MAX_ERRORS) begin
      $display("stopping after %0d failed checks", errors);
      finish_bench();
    end
  endfunction

  function automatic void case_begin(string name);
    case_name = name;
    case_errors = errors;
  endfunction

  function automatic void case_end();
    if (errors == case_errors) begin
      $display("CASE %s PASS", case_name);
    end else begin
      $display("CASE %s FAIL", case_name);
      cases_failed++;
    end
    case_name = "";
  endfunction

  real watchdog_ns = WATCHDOG_NS;

  initial begin : watchdog
    wait (clocks_ready);
    #(watchdog_ns);
    fail("watchdog expired");
    finish_bench();
  end

  // CLOCKS

  real core_phase;
  real link_phase;
  real scan_phase;
  real mc_phase [8];

  // In test mode the functional clock pins carry scan_clk, so that the
  // bench's drivers and monitors keep to the edges the design sees
  logic scan_clocking = 1'b0;

  initial begin : core_clock
    real high;
    wait (clocks_ready);
    high = $floor(core_period * 500.0 + 0.5) / 1000.0;
    #(core_phase);
    while (!scan_clocking) begin
      core_clk = 1'b1;
      #(high);
      core_clk = 1'b0;
      #(core_period - high);
    end
    forever begin
      @(scan_clk);
      core_clk = scan_clk;
    end
  end

  initial begin : link_clock
    wait (clocks_ready);
    #(link_phase);
    while (!scan_clocking) begin
      lnk_clk = 1'b1;
      #(LINK_PERIOD / 2.0);
      lnk_clk = 1'b0;
      #(LINK_PERIOD / 2.0);
    end
    forever begin
      @(scan_clk);
      lnk_clk = scan_clk;
    end
  end

  // scan_clk runs at its own period in every run, and test_mode rises only
  // for the last case of the latency run
  initial begin : scan_clock
    wait (clocks_ready);
    #(scan_phase);
    forever begin
      scan_clk = 1'b1;
      #(SCAN_PERIOD / 2.0);
      scan_clk = 1'b0;
      #(SCAN_PERIOD / 2.0);
    end
  end

  // A parked controller holds its clock low inside its reset
  logic mc_parked = 1'b0;

  for (genvar c = 0; c < 8; c++) begin : g_mc_clock
    initial begin
      wait (clocks_ready);
      #(mc_phase[c]);
      while (!scan_clocking) begin
        wait (!mc_parked);
        mc_clk[c] = 1'b1;
        #(MC_PERIOD / 2.0);
        mc_clk[c] = 1'b0;
        #(MC_PERIOD / 2.0);
      end
      forever begin
        @(scan_clk);
        mc_clk[c] = scan_clk;
      end
    end
  end

  // CONFIGURATION MODEL

  filter_t filter_model;
  filter_t filter_sets [$];
  real filter_times [$];
  filter_t sticky_filter;
  real sticky_until = 0.0;
  logic [7:0] written_ctrl;

  filter_t default_filter;

  function automatic void filter_changed();
    filter_sets.push_back(filter_model);
    filter_times.push_back($realtime);
    if (sticky_until > 1.0e17 && core_rst_n) begin
      sticky_until = $realtime + FILTER_SETTLE_NS;
    end
    while (filter_sets.size() > 2 && filter_times[1] < $realtime - 4.0 * FILTER_SETTLE_NS) begin
      void'(filter_sets.pop_front());
      void'(filter_times.pop_front());
    end
  endfunction

  int filter_writes = 0;  // since the last core reset

  function automatic void model_register_write(logic [7:0] address, logic [31:0] value);
    int r;
    r = (address - REG_RANGE) / 4;
    if (address == REG_CTRL || (address >= REG_RANGE && address < REG_RANGE + 16)) begin
      filter_writes++;
    end
    if (address == REG_CTRL) begin
      filter_model.channel_enable = value[7:0];
      filter_changed();
    end else if (address >= REG_RANGE && address < REG_RANGE + 16) begin
      case (address[1:0])
        2'd0: filter_model.base[r][31:0] = value;
        2'd1: begin
          filter_model.base[r][33:32] = value[1:0];
          filter_model.range_enable[r] = value[31];
        end
        2'd2: filter_model.limit[r][31:0] = value;
        default: filter_model.limit[r][33:32] = value[1:0];
      endcase
      filter_changed();
    end
  endfunction

  // 2 logged, 1 either, 0 filtered
  function automatic int filter_outcome(int c, logic [33:0] line);
    logic passes;
    logic pass_any;
    logic pass_all;
    pass_any = 1'b0;
    pass_all = 1'b1;
    for (int i = filter_sets.size() - 1; i >= 0; i--) begin
      passes = filter_passes(filter_sets[i], c, line);
      pass_any = pass_any | passes;
      pass_all = pass_all & passes;
      if (filter_times[i] <= $realtime - FILTER_SETTLE_NS) begin
        break;
      end
    end
    if ($realtime < sticky_until) begin
      passes = filter_passes(sticky_filter, c, line);
      pass_any = pass_any | passes;
      pass_all = pass_all & passes;
    end
    if (pass_all) begin
      return 2;
    end
    if (pass_any) begin
      return 1;
    end
    return 0;
  endfunction

  // SCOREBOARD

  typedef struct packed {
    logic [33:0]  line;
    logic [511:0] data;
    logic         required;
    logic [13:0]  epoch_low;
    logic [13:0]  epoch_high;
    logic [31:0]  number;
    logic [63:0]  beat0_ps;
    logic         reset_taken;   // taken by the partition before an mc reset of reset_epoch
    logic [13:0]  reset_epoch;
  } entry_t;

  entry_t scoreboard [8][$];

  int credit_limit = 0;
  int credits [8];
  int traffic_percent [8];
  int send_requests [8];
  int address_mode = 0;
  int trailer_like_percent = 10;
  logic beat1_pending [8];
  logic [33:0] pending_line [8];
  logic [511:0] pending_data [8];
  int mc_reset_cycles [8];
  int lines_logged [8];
  int delivered_by_channel [8];
  // channel of the last record matched, and the channels of the records
  // matched while the round robin case watches
  int last_record_channel = -1;
  logic round_robin_watch = 1'b0;
  int round_robin_channels [$];
  logic idle_held [8] = '{default: 1'b0};   // idle cycles drive idle_line and idle_data
  logic [33:0] idle_line [8];
  logic [255:0] idle_data [8];
  logic test_records = 1'b0;           // records read in test mode carry the idle bus
  int test_records_seen [8];
  int drop_certain [8];
  int drop_unsure [8];
  int drop_exact [8];                  // beat 0 taken while core_rst_n is low or on the first two mc_clk edges after it rises
  int edges_since_core_release [8];
  int mc_resets_since_close [8];
  int discard_bound [8];               // lines holding a credit at each mc reset since the last close
  int line_number = 0;
  real beat0_time [8];
  logic [551:0] forced_lines [8][$];  // {address, data} sent ahead of random lines
  real first_credit_time [8];          // first credit after an mc reset
  logic reset_beats [8];               // beats the port must ignore, well inside an mc reset
  int discard_exact [8];               // discards the next close must report, or -1
  real first_line_time [8];            // first beat 0 driven after an mc reset
  real mc_reset_time [8];
  logic [13:0] reset_losses [8][$];    // epoch of each line taken before an mc reset that never reached the link
  logic floor_unsure [8];              // an mc reset too close to the request to say which close counts it

  logic [13:0] open_epoch = 14'd0;
  logic checkpoint_open = 1'b0;
  logic [13:0] checkpoint_epoch = 14'd0;

  real core_assert_time = 0.0;
  real core_release_time = 0.0;
  real link_assert_time = 0.0;
  real link_release_time = 0.0;

  // Data whose low half looks like a sealed trailer, to show that kinds come from the FIFO
  int trailer_like_sent = 0;

  function automatic logic [511:0] pick_data();
    logic [511:0] data;
    logic [255:0] fake;
    data = {random256(), random256()};
    if (chance(trailer_like_percent)) begin
      trailer_like_sent++;
      fake = '0;
      fake[31:0] = random64();
      fake[35:32] = 4'(1 + random_below(8));
      fake[49:36] = open_epoch;
      fake[57:50] = random64();
      data[255:0] = seal_status(fake);
    end
    return data;
  endfunction

  function automatic logic [33:0] line_in_range(int r);
    logic [63:0] span;
    span = 64'(filter_model.limit[r]) - 64'(filter_model.base[r]) + 64'd1;
    return filter_model.base[r] + 34'(random64() % span);
  endfunction

  function automatic logic [33:0] pick_line(int c);
    int r;
    int choice;
    r = random_below(4);
    if (address_mode == 0) begin
      for (int i = 0; i < 4; i++) begin
        if (default_filter.range_enable[(r + i) % 4]) begin
          r = (r + i) % 4;
          break;
        end
      end
      return line_in_range(r);
    end
    choice = random_below(10);
    case (choice)
      0: return filter_model.base[r] - 34'd1;
      1: return filter_model.limit[r] + 34'd1;
      2: return filter_model.base[r];
      3: return filter_model.limit[r];
      4: return 34'(random64());
      default: return line_in_range(r);
    endcase
  endfunction

  function automatic void log_line(int c, logic [33:0] line, logic [511:0] data);
    entry_t entry;
    logic unsure;
    int outcome;
    line_number++;
    beat0_time[c] = $realtime;
    if (test_records) begin
      return;
    end
    unsure = 1'b0;
    // core_rst_n is seen on mc_clk through a two-stage reset synchronizer
    if (!core_rst_n || edges_since_core_release[c] <= 2) begin
      drop_exact[c]++;
    end
    if (!core_rst_n) begin
      if ($realtime - core_assert_time > 6.0) begin
        drop_certain[c]++;
        return;
      end
      drop_unsure[c]++;
      unsure = 1'b1;
    end else if ($realtime - core_release_time < 8.0) begin
      drop_unsure[c]++;
      unsure = 1'b1;
    end
    outcome = filter_outcome(c, line);
    if (outcome == 0) begin
      return;
    end
    entry.line = line;
    entry.data = data;
    entry.required = outcome == 2 && !unsure;
    entry.number = line_number;
    entry.beat0_ps = 64'($rtoi($realtime * 1000.0));
    entry.reset_taken = 1'b0;
    entry.reset_epoch = 14'd0;
    if (unsure || $realtime - core_release_time < FILTER_SETTLE_NS) begin
      entry.epoch_low = 14'd0;
      entry.epoch_high = open_epoch + 14'(checkpoint_open);
    end else begin
      entry.epoch_low = open_epoch;
      entry.epoch_high = open_epoch + 14'(checkpoint_open);
    end
    scoreboard[c].push_back(entry);
    lines_logged[c]++;
    if (verbose > 1) begin
      $display("%0.3f line %0d channel %0d line %h required %0d", $realtime, line_number, c, line, entry.required);
    end
  endfunction

  // A core reset loses every line in flight, and no close of the old generation follows
  function automatic void make_optional(int c);
    for (int i = 0; i < scoreboard[c].size(); i++) begin
      scoreboard[c][i].required = 1'b0;
      scoreboard[c][i].reset_taken = 1'b0;
    end
    reset_losses[c].delete();
    floor_unsure[c] = 1'b0;
  endfunction

  // A line whose credit came back was granted, so its record is committed and
  // stays required. Only the newest credit_limit - credits lines can still be
  // in the partition. Lines taken before the reset edge are marked, so that
  // the close can count those that never reach the link. While a checkpoint
  // is open the bench cannot tell which close reports them.
  function automatic void mc_reset_scoreboard(int c);
    int in_flight;
    for (int i = 0; i < scoreboard[c].size(); i++) begin
      if (scoreboard[c][i].required && !checkpoint_open
          && real'(scoreboard[c][i].beat0_ps) / 1000.0 + MC_PERIOD + 0.01 < $realtime) begin
        scoreboard[c][i].reset_taken = 1'b1;
        scoreboard[c][i].reset_epoch = open_epoch;
      end
    end
    in_flight = credit_limit - credits[c];
    for (int i = scoreboard[c].size() - 1; i >= 0 && in_flight > 0; i--) begin
      if (scoreboard[c][i].required) begin
        scoreboard[c][i].required = 1'b0;
        in_flight--;
      end
    end
  endfunction

  // Lines taken before an mc reset in this epoch that never reached the link.
  // Those still waiting count only once every record before B has arrived.
  function automatic int lines_lost_at_reset(int c, logic [13:0] epoch, logic all_arrived);
    int count;
    count = 0;
    for (int i = reset_losses[c].size() - 1; i >= 0; i--) begin
      if (reset_losses[c][i] == epoch) begin
        count++;
        reset_losses[c].delete(i);
      end
    end
    for (int i = 0; i < scoreboard[c].size(); i++) begin
      if (scoreboard[c][i].reset_taken && scoreboard[c][i].reset_epoch == epoch) begin
        if (all_arrived) begin
          count++;
        end
        scoreboard[c][i].reset_taken = 1'b0;
      end
    end
    return count;
  endfunction

  function automatic int required_waiting(int c);
    int count;
    count = 0;
    for (int i = 0; i < scoreboard[c].size(); i++) begin
      if (scoreboard[c][i].required) begin
        count++;
      end
    end
    return count;
  endfunction

  // SNOOP DRIVERS

  task automatic snoop_cycle(int c);
    if (core_rst_n) begin
      edges_since_core_release[c]++;
    end
    if (!mc_rst_n[c]) begin
      if (snp_credit[c] !== 1'b0 && mc_reset_cycles[c] > 1) begin
        fail($sformatf("snp%0d_credit pulsed while mc_rst_n%0d is asserted", c, c));
      end
      mc_reset_cycles[c]++;
      credits[c] = 0;
      beat1_pending[c] = 1'b0;
      snp_valid[c] <= reset_beats[c] && chance(60);
      snp_first[c] <= 1'(random64());
      snp_addr[c] <= {pick_line(c), 6'(random64())};
      snp_data[c] <= random256();
      return;
    end
    mc_reset_cycles[c] = 0;

    if (snp_credit[c] === 1'b1) begin
      if (first_credit_time[c] < 0.0) begin
        first_credit_time[c] = $realtime;
      end
      credits[c]++;
      if (credits[c] > (credit_limit > 0 ? credit_limit : 6)) begin
        fail($sformatf("channel %0d holds %0d credits, more than XFIFO_DEPTH (%0d)", c, credits[c], credit_limit));
      end
    end else if (snp_credit[c] !== 1'b0) begin
      fail($sformatf("snp%0d_credit is unknown", c));
    end

    if (beat1_pending[c]) begin
      log_line(c, pending_line[c], pending_data[c]);
      snp_valid[c] <= 1'b1;
      snp_first[c] <= 1'b0;
      snp_addr[c] <= random64();
      snp_data[c] <= pending_data[c][511:256];
      beat1_pending[c] = 1'b0;
    end else if (credits[c] > 0 && forced_lines[c].size() > 0) begin
      if (first_line_time[c] < 0.0) begin
        first_line_time[c] = $realtime;
      end
      credits[c]--;
      {pending_line[c], pending_data[c]} = {forced_lines[c][0][551:518], forced_lines[c][0][511:0]};
      snp_valid[c] <= 1'b1;
      snp_first[c] <= 1'b1;
      snp_addr[c] <= forced_lines[c][0][551:512];
      snp_data[c] <= pending_data[c][255:0];
      void'(forced_lines[c].pop_front());
      beat1_pending[c] = 1'b1;
    end else if (credits[c] > 0 && (send_requests[c] > 0 || (traffic_percent[c] > 0 && chance(traffic_percent[c])))) begin
      if (send_requests[c] > 0) begin
        send_requests[c]--;
      end
      if (first_line_time[c] < 0.0) begin
        first_line_time[c] = $realtime;
      end
      credits[c]--;
      pending_line[c] = pick_line(c);
      pending_data[c] = pick_data();
      snp_valid[c] <= 1'b1;
      snp_first[c] <= 1'b1;
      snp_addr[c] <= {pending_line[c], 6'(random64())};
      snp_data[c] <= pending_data[c][255:0];
      beat1_pending[c] = 1'b1;
    end else if (idle_held[c]) begin
      snp_valid[c] <= 1'b0;
      snp_first[c] <= 1'b0;
      snp_addr[c] <= {idle_line[c], 6'd0};
      snp_data[c] <= idle_data[c];
    end else begin
      snp_valid[c] <= 1'b0;
      snp_first[c] <= 1'(random64());
      snp_addr[c] <= random64();
      snp_data[c] <= random256();
    end
  endtask

  for (genvar c = 0; c < 8; c++) begin : g_snoop
    always @(posedge mc_clk[c]) begin
      snoop_cycle(c);
    end
  end

  // STANDBY STATE

  logic [5119:0] frame_bits;
  int frame_flits = 0;
  logic [31:0] frame_crc = 32'hFFFFFFFF;
  logic gen_known = 1'b0;
  logic [7:0] current_gen = 8'd0;
  logic [7:0] gen_base = 8'd0;
  logic [7:0] gen_pending [$];
  logic [7:0] gen_alternative [$];     // a link reset close to a core release may also clear the generation
  logic [7:0] gen_last_released = 8'd0;
  logic [31:0] next_seq = 32'd0;
  logic [639:0] history [HISTORY];
  logic [13:0] last_epoch = 14'd0;
  logic expect_marker_first = 1'b1;
  logic restart_needed = 1'b0;
  logic restart_seen = 1'b0;
  logic restart_confirmed = 1'b0;
  real restart_confirm_time = 0.0;
  int restart_count = 0;
  real disorder_time = -1000.0;
  logic disorder = 1'b0;
  logic core_reset_seen = 1'b0;

  typedef struct packed {
    logic [13:0]  epoch;
    logic [31:0]  boundary;
    logic [63:0]  discards;
    logic         confirmed;
    logic [63:0]  confirm_ps;
    logic [15:0]  count;
  } close_t;

  close_t closes [$];
  logic [13:0] closes_expected [$];

  int ack_policy = 1;
  int confirm_policy = 1;
  int ready_percent = 100;
  logic inject_sequence_error = 1'b0;
  logic [31:0] acked_floor = 32'd0;
  logic [31:0] marker_floor = 32'd0;
  logic marker_floor_set = 1'b0;

  longint link_cycles = 0;
  int records_delivered = 0;
  int duplicates = 0;
  int frames = 0;
  int frames_cut = 0;
  int markers = 0;
  int sequence_errors_caught = 0;
  int status_flits = 0;
  int naks_sent = 0;
  int naks_exact = 0;
  logic counters_exact = 1'b1;

  logic read_waiting = 1'b0;
  logic [7:0] read_address = 8'd0;
  logic read_tag = 1'b1;
  logic [7:0] previous_address = 8'd0;
  int read_copies = 0;             // copies of the current read sent again
  int previous_copies = 0;
  int answers_discarded = 0;
  logic [31:0] read_value = 32'd0;
  int read_answers = 0;
  int read_burst = 0;              // many reads of one register and tag
  logic read_retry = 1'b0;         // the outstanding read is sent again after each marker
  int read_retries = 0;
  int answers_by_register [256];
  int answer_frame_flits = 0;      // open frame when the last answer arrived
  int answer_markers = 0;          // markers seen when the last answer arrived
  int close_early = 0;             // closes taken before their last record
  logic close_order_checked = 1'b0;  // every close must follow the frame that ends at B
  logic frame_since_marker = 1'b0;
  logic [31:0] last_frame_end = 32'd0;
  logic [31:0] marker_sequence = 32'd0;

  logic latency_probe = 1'b0;
  logic [255:0] latency_data;
  real latency_start = 0.0;
  real latency_end = 0.0;
  real latency_bank = -1.0;
  int latency_candidates = 0;
  logic latency_fresh = 1'b0;
  real last_flit_time = 0.0;
  logic previous_valid = 1'b0;
  logic previous_ready = 1'b1;
  logic [1:0] previous_kind;
  logic [255:0] previous_flit;

  // core_clk edges, for the bank write that a link edge implies
  real core_edges [64];
  int core_edge_count = 0;

  always @(posedge core_clk) begin
    core_edges[core_edge_count % 64] = $realtime;
    core_edge_count++;
  end

  // The transmit FIFO write is the latest core_clk edge before the lnk_clk
  // edge that starts the link side count. An edge that coincides with it is
  // seen one lnk_clk cycle later. Where two core_clk edges fit the window
  // the later one is taken, so the estimate errs by one cycle at most and
  // only toward a longer latency.
  function automatic void estimate_bank_write(real link_time);
    real low;
    real high;
    real edge_time;
    int fifo_index;
    low = link_time - real'(FIFO_TO_LINK_CYCLES + 1) * LINK_PERIOD - 0.0005;
    high = link_time - real'(FIFO_TO_LINK_CYCLES) * LINK_PERIOD - 0.0005;
    latency_candidates = 0;
    fifo_index = -1;
    for (int k = core_edge_count - 1; k >= 0 && k > core_edge_count - 64 + LOG_TO_FIFO_CYCLES; k--) begin
      edge_time = core_edges[k % 64];
      if (edge_time < low) begin
        break;
      end
      if (edge_time < high) begin
        latency_candidates++;
        if (fifo_index < 0) begin
          fifo_index = k;
        end
      end
    end
    latency_bank = fifo_index < 0 ? -1.0 : core_edges[(fifo_index - LOG_TO_FIFO_CYCLES) % 64];
  endfunction

  // REFERENCE VECTORS

  logic [563:0] crc16_cases [256];
  logic [71:0] hsiao_cases [256];
  logic [1207:0] record_cases [64];
  logic [259:0] frame_cases [512];
  logic [319:0] frame_rows [512];
  logic [259:0] status_cases [64];
  logic [323:0] range_cases [64];
  int status_matches [64];
  int reference_records = 0;
  logic reference_frame_armed = 1'b0;
  logic reference_frame_seen = 1'b0;

  // A logged vector line must come back as the vector's record, with the open epoch in its header
  function automatic void check_reference_record(logic [639:0] record, logic [31:0] sequence_number);
    logic [639:0] expected;
    for (int i = 0; i < 64; i++) begin
      if (record_cases[i][1167:1166] != 2'b00) begin
        break;
      end
      if (record_cases[i][1207:1174] == record_line(record) && record_cases[i][1151:640] == record_data(record)) begin
        expected = record_cases[i][639:0];
        expected[285:272] = record_epoch(record);
        if (record !== expected) begin
          fail($sformatf("record %0d differs from reference record %0d: header %h, expected %h", sequence_number, i, record[319:256], expected[319:256]));
        end
        reference_records++;
        return;
      end
    end
  endfunction

  // The first frame of generation 0 must match reference frame 1 flit for flit
  function automatic void check_reference_frame(logic [255:0] trailer);
    int f;
    f = 0;
    while (f < 20 && frame_cases[f][259:256] == 4'd0) begin
      if (f >= frame_flits || frame_bits[256*f +: 256] !== frame_cases[f][255:0]) begin
        fail($sformatf("data flit %0d of the first frame differs from reference frame 1", f));
      end
      f++;
    end
    if (f != frame_flits) begin
      fail($sformatf("first frame has %0d data flits, reference frame 1 has %0d", frame_flits, f));
    end
    if (trailer !== frame_cases[f][255:0]) begin
      fail($sformatf("first trailer %h differs from reference frame 1 trailer %h", trailer[63:0], frame_cases[f][63:0]));
    end
    reference_frame_seen = 1'b1;
  endfunction

  function automatic void check_reference_status(logic [1:0] kind, logic [255:0] flit);
    for (int i = 0; i < 64; i++) begin
      if (status_cases[i][259:258] != 2'b00) begin
        break;
      end
      if (status_cases[i][257:256] == kind && status_cases[i][223:0] == flit[223:0]) begin
        if (status_cases[i][255:224] != flit[255:224]) begin
          fail($sformatf("status flit %h has CRC-32 %h, reference case %0d has %h", flit[63:0], flit[255:224], i, status_cases[i][255:224]));
        end
        status_matches[i]++;
      end
    end
  endfunction

  function automatic logic status_vector_seen(logic [1:0] kind, logic [7:0] status_type, logic [7:0] gen);
    for (int i = 0; i < 64; i++) begin
      if (status_cases[i][259:258] != 2'b00) begin
        break;
      end
      if (status_cases[i][257:256] == kind && status_cases[i][7:0] == status_type && status_cases[i][15:8] == gen && status_matches[i] > 0) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // PACKETS TO THE DUT

  logic [65:0] packet_queue [$];

  function automatic void send_packet(logic [1:0] kind, logic [63:0] data);
    packet_queue.push_back({kind, data});
  endfunction

  function automatic void send_ack(logic [31:0] sequence_number, logic [7:0] gen);
    send_packet(PACKET_ACK, {24'd0, gen, sequence_number});
  endfunction

  function automatic void send_nak(logic [7:0] gen);
    send_packet(PACKET_NAK, {24'd0, gen, 32'd0});
  endfunction

  function automatic void send_write(logic [7:0] address, logic [31:0] value);
    send_packet(PACKET_WRITE, {16'd0, address, 8'd0, value});
  endfunction

  // A new read takes the other tag; a copy sent again keeps it
  function automatic void send_read(logic [7:0] address);
    previous_address = read_address;
    previous_copies = read_copies;
    read_tag = ~read_tag;
    read_address = address;
    read_waiting = 1'b1;
    read_copies = 0;
    send_packet(PACKET_READ, {16'd0, address, 39'd0, read_tag});
  endfunction

  function automatic void resend_read();
    read_copies++;
    read_retries++;
    send_packet(PACKET_READ, {16'd0, read_address, 39'd0, read_tag});
  endfunction

  function automatic logic link_path_settled();
    return core_rst_n && lnk_rst_n && $realtime - core_release_time > 40.0 && $realtime - link_release_time > 40.0;
  endfunction

  function automatic void note_packet(logic [65:0] packet);
    logic [1:0] kind;
    logic [63:0] data;
    kind = packet[65:64];
    data = packet[63:0];
    if (!link_path_settled()) begin
      counters_exact = 1'b0;
    end
    case (kind)
      PACKET_ACK: begin
        if (link_path_settled() && data[39:32] == current_gen) begin
          acked_floor = data[31:0];
        end
      end
      PACKET_NAK: begin
        naks_sent++;
        if (link_path_settled()) begin
          naks_exact++;
          if (!marker_floor_set) begin
            marker_floor = acked_floor;
            marker_floor_set = 1'b1;
          end
        end
        disorder = 1'b1;
        disorder_time = $realtime;
      end
      PACKET_WRITE: begin
        model_register_write(data[47:40], data[31:0]);
      end
      default: begin
      end
    endcase
  endfunction

  always @(posedge lnk_clk) begin
    logic [65:0] packet;
    if (lnk_rst_n && packet_queue.size() > 0) begin
      packet = packet_queue.pop_front();
      note_packet(packet);
      lnk_rx_valid <= 1'b1;
      lnk_rx_kind <= packet[65:64];
      lnk_rx_data <= packet[63:0];
    end else begin
      lnk_rx_valid <= 1'b0;
      lnk_rx_kind <= 2'(random64());
      lnk_rx_data <= random64();
    end
  end

  // STANDBY CHECKS

  function automatic void drop_frame();
    frame_flits = 0;
    frame_crc = 32'hFFFFFFFF;
  endfunction

  function automatic void confirm_closes();
    for (int i = 0; i < closes.size(); i++) begin
      if (!closes[i].confirmed && confirm_policy != 0 && next_seq >= closes[i].boundary) begin
        send_write(REG_NOTICE, {2'd0, closes[i].epoch, 14'd0, 2'b10});
        closes[i].confirmed = 1'b1;
        closes[i].confirm_ps = 64'($rtoi($realtime * 1000.0));
      end
    end
  endfunction

  function automatic void confirm_restart();
    if (restart_seen && !restart_confirmed && confirm_policy != 0) begin
      send_write(REG_NOTICE, {16'd0, current_gen, 8'h01});
      restart_confirmed = 1'b1;
      restart_confirm_time = $realtime;
    end
  endfunction

  function automatic void match_record(logic [639:0] record, logic [31:0] sequence_number);
    logic [33:0] line;
    logic [511:0] data;
    logic [13:0] epoch;
    int found_channel;
    int found_index;
    entry_t entry;
    line = record_line(record);
    data = record_data(record);
    epoch = record_epoch(record);
    found_channel = -1;
    found_index = -1;
    for (int c = 0; c < 8 && found_channel < 0; c++) begin
      for (int i = 0; i < scoreboard[c].size(); i++) begin
        if (scoreboard[c][i].line == line && scoreboard[c][i].data == data) begin
          found_channel = c;
          found_index = i;
          break;
        end
        if (scoreboard[c][i].required) begin
          break;
        end
      end
    end
    if (found_channel < 0) begin
      for (int c = 0; c < 8; c++) begin
        for (int i = 0; i < scoreboard[c].size(); i++) begin
          if (scoreboard[c][i].line == line && scoreboard[c][i].data == data) begin
            fail($sformatf("record %0d (line %h) is line %0d of channel %0d but %0d earlier logged lines of that channel are missing, first line %0d",
                           sequence_number, line, scoreboard[c][i].number, c, i, scoreboard[c][0].number));
            return;
          end
        end
      end
      fail($sformatf("record %0d (line %h, epoch %0d) matches no line sent to a logging channel", sequence_number, line, epoch));
      return;
    end
    for (int i = 0; i < found_index; i++) begin
      entry = scoreboard[found_channel].pop_front();
      if (entry.reset_taken) begin
        reset_losses[found_channel].push_back(entry.reset_epoch);
      end
    end
    entry = scoreboard[found_channel].pop_front();
    delivered_by_channel[found_channel]++;
    last_record_channel = found_channel;
    if (round_robin_watch) begin
      round_robin_channels.push_back(found_channel);
    end
    if (epoch < entry.epoch_low || epoch > entry.epoch_high) begin
      fail($sformatf("record %0d (channel %0d line %0d) has epoch %0d, expected %0d to %0d",
                     sequence_number, found_channel, entry.number, epoch, entry.epoch_low, entry.epoch_high));
    end
    if (latency_probe && data[255:0] == latency_data) begin
      latency_probe = 1'b0;
    end
  endfunction

  function automatic void match_test_record(logic [639:0] record, logic [31:0] sequence_number);
    for (int c = 0; c < 8; c++) begin
      if (record_line(record) == idle_line[c] && record_data(record) == {idle_data[c], idle_data[c]}) begin
        test_records_seen[c]++;
        return;
      end
    end
    fail($sformatf("record %0d in test mode (line %h) does not carry the idle bus of any channel, so a gate on its path was closed",
                   sequence_number, record_line(record)));
  endfunction

  function automatic void check_record(logic [639:0] record, logic [31:0] sequence_number, logic [13:0] frame_epoch);
    logic [33:0] line;
    logic [511:0] data;
    logic [13:0] epoch;
    line = record_line(record);
    data = record_data(record);
    epoch = record_epoch(record);
    if (epoch != frame_epoch) begin
      fail($sformatf("record %0d has epoch %0d inside a frame of epoch %0d", sequence_number, epoch, frame_epoch));
    end
    if (!test_records && record[271:256] != record_crc16(line, data)) begin
      fail($sformatf("record %0d CRC-16 is %h, expected %h", sequence_number, record[271:256], record_crc16(line, data)));
    end
    if (record[639:576] != record_check_bits(data)) begin
      fail($sformatf("record %0d check bits are %h, expected %h", sequence_number, record[639:576], record_check_bits(data)));
    end

    if (sequence_number < next_seq) begin
      duplicates++;
      if (next_seq - sequence_number <= HISTORY && history[sequence_number % HISTORY] != record) begin
        if (history[sequence_number % HISTORY][319:0] == record[319:0]) begin
          fail($sformatf("replayed record %0d carries its own row 0 but another row 1 (data 511:256 begins %h, logged %h)",
                         sequence_number, record[575:544], history[sequence_number % HISTORY][575:544]));
        end else begin
          fail($sformatf("replayed record %0d differs from its first delivery", sequence_number));
        end
      end
      return;
    end
    if (sequence_number != next_seq) begin
      fail($sformatf("record %0d arrived while %0d was expected; records are lost", sequence_number, next_seq));
      return;
    end

    if (test_records) begin
      match_test_record(record, sequence_number);
    end else begin
      match_record(record, sequence_number);
      check_reference_record(record, sequence_number);
    end
    if (epoch < last_epoch) begin
      fail($sformatf("record %0d of epoch %0d follows a record of epoch %0d", sequence_number, epoch, last_epoch));
    end
    foreach (closes[i]) begin
      if (epoch <= closes[i].epoch && sequence_number >= closes[i].boundary) begin
        fail($sformatf("record %0d of epoch %0d is at or past B = %0d of closed epoch %0d",
                       sequence_number, epoch, closes[i].boundary, closes[i].epoch));
      end
      if (epoch > closes[i].epoch && sequence_number < closes[i].boundary) begin
        fail($sformatf("record %0d of epoch %0d is before B = %0d of epoch %0d", sequence_number, epoch, closes[i].boundary, closes[i].epoch));
      end
    end
    last_epoch = epoch;
    history[sequence_number % HISTORY] = record;
    next_seq = next_seq + 32'd1;
    records_delivered++;
  endfunction

  function automatic void receive_data(logic [255:0] flit);
    if (restart_needed) begin
      fail("data flit before the restart notice of the new generation");
    end else if (restart_seen && !restart_confirmed) begin
      fail("data flit while the restart notice is unconfirmed");
    end
    if (frame_flits >= 20) begin
      fail("frame longer than 20 data flits");
      drop_frame();
    end
    frame_bits[256*frame_flits +: 256] = flit;
    frame_flits++;
    frame_crc = crc32_bits(frame_crc, flit, 256);
    if (latency_probe && flit == latency_data && latency_end == 0.0) begin
      latency_end = $realtime;
      latency_fresh = !previous_valid;
      estimate_bank_write(latency_end);
    end
  endfunction

  function automatic void receive_trailer(logic [255:0] flit);
    logic [31:0] crc;
    logic [31:0] first;
    logic [13:0] epoch;
    logic injected;
    int count;
    logic [31:0] start_seq;
    int new_records;

    injected = inject_sequence_error;
    if (injected) begin
      flit[5] = ~flit[5];
      inject_sequence_error = 1'b0;
    end
    crc = crc32_bits(frame_crc, {32'd0, flit[223:0]}, 224) ^ 32'hFFFFFFFF;
    if (injected) begin
      if (crc == flit[255:224]) begin
        fail("CRC-32 did not catch a single-bit error in the trailer sequence number");
      end else begin
        sequence_errors_caught++;
        $display("%0.3f trailer with a flipped sequence bit rejected by CRC-32, NAK sent", $realtime);
        send_nak(current_gen);
      end
      drop_frame();
      return;
    end
    if (crc != flit[255:224]) begin
      fail($sformatf("trailer CRC-32 is %h, expected %h over %0d data flits", flit[255:224], crc, frame_flits));
      drop_frame();
      return;
    end

    count = flit[35:32];
    first = flit[31:0];
    epoch = flit[49:36];
    if (frame_flits == 0) begin
      fail("trailer without data flits");
    end
    if (count < 1 || count > 8) begin
      fail($sformatf("trailer record count %0d", count));
      drop_frame();
      return;
    end
    if (frame_flits != (5 * count + 1) / 2) begin
      fail($sformatf("frame of %0d records has %0d data flits", count, frame_flits));
      drop_frame();
      return;
    end
    if (flit[223:58] != '0) begin
      fail("trailer bits 223:58 are not zero");
    end
    if (reference_frame_armed && !reference_frame_seen && first == 32'd0 && flit[57:50] == 8'd0) begin
      check_reference_frame(flit);
    end
    if (flit[57:50] != current_gen) begin
      fail($sformatf("trailer generation %0d, expected %0d", flit[57:50], current_gen));
    end
    for (int b = 640 * count; b < 256 * frame_flits; b++) begin
      if (frame_bits[b] !== 1'b0) begin
        fail("last data flit is not padded with zeros");
        break;
      end
    end

    start_seq = next_seq;
    for (int k = 0; k < count; k++) begin
      check_record(frame_bits[640*k +: 640], first + 32'(k), epoch);
    end
    new_records = int'(next_seq - start_seq);
    frames++;
    frame_since_marker = 1'b1;
    last_frame_end = first + 32'(count);
    if (verbose > 0) begin
      $display("%0.3f frame seq %0d count %0d epoch %0d gen %0d, %0d new", $realtime, first, count, epoch, flit[57:50], new_records);
    end
    if (new_records > 0) begin
      confirm_closes();
      if (ack_policy != 0) begin
        send_ack(next_seq, current_gen);
      end
    end
    drop_frame();
  endfunction

  function automatic void receive_close(logic [255:0] flit);
    close_t entry;
    logic [13:0] epoch;
    logic [31:0] boundary;
    int index;
    if (restart_seen && !restart_confirmed) begin
      fail("close notice while the restart notice is unconfirmed");
    end
    epoch = flit[29:16];
    boundary = flit[63:32];
    if (close_order_checked && frame_since_marker && last_frame_end != boundary) begin
      fail($sformatf("close of epoch %0d (B = %0d) follows the frame that ends at %0d, not the one that ends at B", epoch, boundary, last_frame_end));
    end else if (close_order_checked && !frame_since_marker && marker_sequence < boundary) begin
      fail($sformatf("close of epoch %0d (B = %0d) follows the replay marker from %0d, ahead of the frames up to B", epoch, boundary, marker_sequence));
    end
    index = -1;
    foreach (closes[i]) begin
      if (closes[i].epoch == epoch) begin
        index = i;
      end
    end
    if (index >= 0) begin
      closes[index].count++;
      if (closes[index].boundary != boundary || closes[index].discards != flit[127:64]) begin
        fail($sformatf("resent close of epoch %0d differs from the first one", epoch));
      end
      if (closes[index].confirmed && $realtime - real'(closes[index].confirm_ps) / 1000.0 > 300.0
          && link_assert_time * 1000.0 < real'(closes[index].confirm_ps)) begin
        fail($sformatf("close of epoch %0d resent long after its confirmation", epoch));
      end
      closes[index].confirmed = 1'b0;
      confirm_closes();
      return;
    end
    if (closes_expected.size() == 0 || closes_expected[0] != epoch) begin
      if (!core_reset_seen) begin
        fail($sformatf("close notice of epoch %0d that no checkpoint asked for", epoch));
      end
      return;
    end
    void'(closes_expected.pop_front());
    if (next_seq < boundary) begin
      close_early++;
    end
    if (!disorder && next_seq != boundary) begin
      fail($sformatf("close of epoch %0d with B = %0d arrived after record %0d", epoch, boundary, next_seq));
    end
    if (boundary > next_seq + 32'd600) begin
      fail($sformatf("close of epoch %0d names B = %0d, far past the last record %0d", epoch, boundary, next_seq));
    end
    for (int s = 0; s < HISTORY && s < int'(next_seq); s++) begin
      logic [31:0] sequence_number;
      logic [13:0] record_epoch_value;
      sequence_number = next_seq - 32'd1 - 32'(s);
      record_epoch_value = record_epoch(history[sequence_number % HISTORY]);
      if ((record_epoch_value <= epoch) != (sequence_number < boundary)) begin
        fail($sformatf("record %0d of epoch %0d lies on the wrong side of B = %0d for epoch %0d",
                       sequence_number, record_epoch_value, boundary, epoch));
        break;
      end
    end
    for (int c = 0; c < 8; c++) begin
      logic [7:0] discarded;
      int lost;
      discarded = flit[64 + 8*c +: 8];
      lost = lines_lost_at_reset(c, epoch, next_seq >= boundary);
      if (mc_resets_since_close[c] == 0 && discarded != 8'd0) begin
        fail($sformatf("close of epoch %0d reports %0d discarded lines on channel %0d, which was not reset", epoch, discarded, c));
      end
      if (discard_exact[c] >= 0 && int'(discarded) != discard_exact[c]) begin
        fail($sformatf("close of epoch %0d reports %0d discarded lines on channel %0d, expected %0d", epoch, discarded, c, discard_exact[c]));
      end
      discard_exact[c] = -1;
      if (int'(discarded) > discard_bound[c]) begin
        fail($sformatf("close of epoch %0d reports %0d discarded lines on channel %0d, but %0d resets found at most %0d lines in flight",
                       epoch, discarded, c, mc_resets_since_close[c], discard_bound[c]));
      end
      if (!floor_unsure[c] && int'(discarded) < (lost < 255 ? lost : 255)) begin
        fail($sformatf("close of epoch %0d reports %0d discarded lines on channel %0d, but %0d lines that the partition took before its mc resets never reached the link",
                       epoch, discarded, c, lost));
      end
      floor_unsure[c] = 1'b0;
      if (discarded != 0) begin
        $display("%0.3f close of epoch %0d: channel %0d discarded %0d lines", $realtime, epoch, c, discarded);
      end
      mc_resets_since_close[c] = 0;
      discard_bound[c] = 0;
    end
    entry.epoch = epoch;
    entry.boundary = boundary;
    entry.discards = flit[127:64];
    entry.confirmed = 1'b0;
    entry.confirm_ps = '0;
    entry.count = 16'd1;
    closes.push_back(entry);
    // the core holds one close at a time, so only the latest can come again
    while (closes.size() > 4 && closes[0].confirmed) begin
      void'(closes.pop_front());
    end
    if (verbose > 0) begin
      $display("%0.3f close of epoch %0d, B = %0d", $realtime, epoch, boundary);
    end
    confirm_closes();
  endfunction

  function automatic void receive_status(logic [255:0] flit);
    logic [7:0] status_type;
    status_type = flit[7:0];
    status_flits++;
    check_reference_status(KIND_STATUS, flit);
    if (status_crc32(flit) != flit[255:224]) begin
      fail($sformatf("status flit type %0d CRC-32 is %h, expected %h", status_type, flit[255:224], status_crc32(flit)));
      return;
    end
    if (frame_flits != 0 && !disorder) begin
      fail($sformatf("status flit type %0d inside a frame after %0d data flits", status_type, frame_flits));
    end
    if (!gen_known) begin
      fail("status flit before the first replay marker");
      return;
    end
    if (flit[15:8] != current_gen) begin
      if (!core_reset_seen) begin
        fail($sformatf("status flit type %0d of generation %0d, expected %0d", status_type, flit[15:8], current_gen));
      end
      return;
    end
    case (status_type)
      STATUS_RESTART: begin
        if (flit[223:16] != '0) begin
          fail("restart notice has non-zero reserved bits");
        end
        restart_count++;
        if (restart_confirmed && $realtime - restart_confirm_time > 300.0 && link_assert_time < restart_confirm_time) begin
          fail("restart notice resent long after its confirmation");
        end
        restart_seen = 1'b1;
        restart_needed = 1'b0;
        restart_confirmed = 1'b0;
        confirm_restart();
      end
      STATUS_CLOSE: begin
        if (flit[223:128] != '0 || flit[31:30] != 2'd0) begin
          fail("close notice has non-zero reserved bits");
        end
        receive_close(flit);
      end
      STATUS_READ_DATA: begin
        if (flit[223:64] != '0 || flit[31:25] != 7'd0) begin
          fail("read data has non-zero reserved bits");
        end
        answers_by_register[flit[23:16]]++;
        if (flit[24] == read_tag && flit[23:16] == read_address) begin
          if (read_waiting) begin
            read_value = flit[63:32];
            read_waiting = 1'b0;
            read_answers++;
            answer_frame_flits = frame_flits;
            answer_markers = markers;
          end else if (read_copies == 0 && read_burst == 0) begin
            fail($sformatf("second answer to the read of register %h, which was sent once", read_address));
          end else begin
            answers_discarded++;
          end
        end else if (flit[24] != read_tag && flit[23:16] == previous_address && (previous_copies > 0 || read_burst != 0)) begin
          answers_discarded++;
        end else begin
          fail($sformatf("read data for register %h with tag %0d, expected register %h with tag %0d",
                         flit[23:16], flit[24], read_address, read_tag));
        end
      end
      default: begin
        fail($sformatf("status flit of unknown type %h", status_type));
      end
    endcase
  endfunction

  function automatic void receive_marker(logic [255:0] flit);
    logic [7:0] gen;
    logic [31:0] sequence_number;
    int pending_index;
    gen = flit[15:8];
    sequence_number = flit[63:32];
    check_reference_status(KIND_MARKER, flit);
    if (status_crc32(flit) != flit[255:224]) begin
      fail($sformatf("replay marker CRC-32 is %h, expected %h", flit[255:224], status_crc32(flit)));
    end
    if (flit[7:0] != STATUS_MARKER || flit[223:64] != '0 || flit[31:16] != 16'd0) begin
      fail($sformatf("replay marker layout wrong: bits 63:0 are %h", flit[63:0]));
    end
    if (frame_flits != 0) begin
      frames_cut++;
    end
    drop_frame();
    markers++;
    frame_since_marker = 1'b0;
    marker_sequence = sequence_number;
    expect_marker_first = 1'b0;
    if (read_retry && read_waiting) begin
      resend_read();
    end
    if ($realtime - disorder_time > 60.0) begin
      disorder = 1'b0;
    end

    pending_index = -1;
    foreach (gen_pending[i]) begin
      if (gen_pending[i] == gen || gen_alternative[i] == gen) begin
        pending_index = i;
      end
    end
    if (!gen_known || pending_index >= 0) begin
      if (!gen_known) begin
        gen_base = gen;
      end
      for (int i = 0; i <= pending_index; i++) begin
        void'(gen_pending.pop_front());
        void'(gen_alternative.pop_front());
      end
      if (gen_known && verbose > 0) begin
        $display("%0.3f generation %0d starts", $realtime, gen);
      end
      gen_known = 1'b1;
      current_gen = gen;
      if (gen_pending.size() == 0) begin
        gen_last_released = gen;
      end
      if (sequence_number != 32'd0) begin
        fail($sformatf("first marker of generation %0d names record %0d, expected 0", gen, sequence_number));
      end
      next_seq = 32'd0;
      last_epoch = 14'd0;
      acked_floor = 32'd0;
      marker_floor_set = 1'b0;
      closes.delete();
      restart_needed = 1'b1;
      restart_seen = 1'b0;
      restart_confirmed = 1'b0;
      if (gen_pending.size() == 0) begin
        core_reset_seen = 1'b0;
      end
      return;
    end
    if (gen != current_gen) begin
      fail($sformatf("replay marker of generation %0d, expected %0d", gen, current_gen));
      return;
    end
    if (sequence_number > next_seq) begin
      fail($sformatf("replay marker names record %0d, past the next expected record %0d", sequence_number, next_seq));
    end
    if (marker_floor_set && sequence_number < marker_floor) begin
      fail($sformatf("replay marker names record %0d, behind the head %0d that an ACK set", sequence_number, marker_floor));
    end
    marker_floor_set = 1'b0;
    if (verbose > 0) begin
      $display("%0.3f replay marker from record %0d", $realtime, sequence_number);
    end
  endfunction

  function automatic void receive_flit(logic [1:0] kind, logic [255:0] flit);
    if (^{kind, flit} === 1'bx) begin
      fail("lnk_tx_kind or lnk_tx_flit is unknown while lnk_tx_valid is 1");
      return;
    end
    if (expect_marker_first && kind != KIND_MARKER) begin
      if (!(core_reset_seen && gen_known)) begin
        fail($sformatf("flit of kind %0d before the replay marker that follows a reset", kind));
      end
    end
    case (kind)
      KIND_DATA: receive_data(flit);
      KIND_TRAILER: receive_trailer(flit);
      KIND_STATUS: receive_status(flit);
      default: receive_marker(flit);
    endcase
  endfunction

  // LINK MONITOR

  int link_reset_cycles = 0;

  // The power-up reset has no falling edge, so from a random start the
  // synchronizer clears on the first edge and lnk_tx_valid on the second
  always @(posedge lnk_clk) begin
    if (!lnk_rst_n) begin
      link_reset_cycles++;
      if (lnk_tx_valid !== 1'b0 && link_reset_cycles > (link_assert_time == 0.0 ? 2 : 1)) begin
        fail($sformatf("lnk_tx_valid is not 0 in cycle %0d of lnk_rst_n, asserted at %0.3f ns", link_reset_cycles, link_assert_time));
      end
      previous_valid = 1'b0;
    end else begin
      link_cycles++;
      link_reset_cycles = 0;
      if (lnk_tx_valid === 1'bx) begin
        fail("lnk_tx_valid is unknown");
      end
      if (previous_valid && !previous_ready && (lnk_tx_valid !== 1'b1 || lnk_tx_kind !== previous_kind || lnk_tx_flit !== previous_flit)) begin
        fail("flit or kind changed while lnk_tx_ready was 0");
      end
      if (lnk_tx_valid === 1'b1 && lnk_tx_ready) begin
        last_flit_time = $realtime;
        if (verbose > 2) begin
          $display("%0.3f flit kind %0d %h", $realtime, lnk_tx_kind, lnk_tx_flit[63:0]);
        end
        receive_flit(lnk_tx_kind, lnk_tx_flit);
      end
      previous_valid = lnk_tx_valid === 1'b1;
      previous_ready = lnk_tx_ready;
      previous_kind = lnk_tx_kind;
      previous_flit = lnk_tx_flit;
    end
    lnk_tx_ready <= chance(ready_percent);
  end

  // SIDEBAND

  logic request_level = 1'b0;

  always @(posedge core_clk) begin
    sb_ckpt_req <= request_level;
  end

  logic previous_ack = 1'b0;
  logic request_fell = 1'b0;
  int core_reset_cycles = 0;
  int checkpoints_acked = 0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_reset_cycles++;
      if (sb_ckpt_ack !== 1'b0 && core_reset_cycles > 2) begin
        fail("sb_ckpt_ack is not 0 while core_rst_n is asserted");
      end
      if (sb_epoch !== 14'd0 && core_reset_cycles > 2) begin
        fail($sformatf("sb_epoch is %0d while core_rst_n is asserted", sb_epoch));
      end
      previous_ack = 1'b0;
    end else begin
      core_reset_cycles = 0;
      if (sb_ckpt_ack === 1'b1 && !previous_ack) begin
        if (!sb_ckpt_req) begin
          fail("sb_ckpt_ack rose without a request");
        end
        if (sb_epoch !== checkpoint_epoch + 14'd1) begin
          fail($sformatf("sb_epoch is %0d when sb_ckpt_ack rises, expected %0d", sb_epoch, checkpoint_epoch + 14'd1));
        end
        closes_expected.push_back(checkpoint_epoch);
        if (verbose > 0) begin
          $display("%0.3f sb_ckpt_ack rises, epoch %0d closed, %0d records delivered", $realtime, checkpoint_epoch, next_seq);
        end
        open_epoch = sb_epoch;
        checkpoint_open = 1'b0;
        request_fell = 1'b0;
        checkpoints_acked++;
      end else if (sb_ckpt_ack === 1'b0 && previous_ack && !request_fell) begin
        fail("sb_ckpt_ack fell before sb_ckpt_req fell");
      end else if (sb_ckpt_ack !== 1'b0 && sb_ckpt_ack !== 1'b1) begin
        fail("sb_ckpt_ack is unknown");
      end else if (sb_epoch !== open_epoch && $realtime - core_release_time > 20.0) begin
        fail($sformatf("sb_epoch moved to %0d without a checkpoint", sb_epoch));
        open_epoch = sb_epoch;
      end
      if (previous_ack && !sb_ckpt_req) begin
        request_fell = 1'b1;
      end
      previous_ack = sb_ckpt_ack === 1'b1;
    end
  end

  // STIMULUS TASKS

  task automatic wait_ns(real delay);
    #(delay);
  endtask

  task automatic wait_link(int count);
    repeat (count) @(posedge lnk_clk);
  endtask

  task automatic set_traffic(int percent);
    for (int c = 0; c < 8; c++) begin
      traffic_percent[c] = percent;
    end
  endtask

  task automatic wait_drivers_idle();
    for (int c = 0; c < 8; c++) begin
      while (beat1_pending[c] || send_requests[c] > 0 || forced_lines[c].size() > 0) begin
        @(posedge mc_clk[c]);
        if (!mc_rst_n[c]) begin
          send_requests[c] = 0;
          forced_lines[c].delete();
        end
      end
    end
  endtask

  task automatic register_read(logic [7:0] address, output logic [31:0] value);
    real deadline;
    deadline = $realtime + 3000.0;
    while (read_waiting && $realtime < deadline) begin
      @(posedge lnk_clk);
    end
    send_read(address);
    while (read_waiting && $realtime < deadline) begin
      @(posedge lnk_clk);
    end
    if (read_waiting) begin
      fail($sformatf("no read data for register %h", address));
      read_waiting = 1'b0;
    end
    value = read_value;
  endtask

  task automatic expect_register(logic [7:0] address, logic [31:0] mask, logic [31:0] expected);
    logic [31:0] value;
    register_read(address, value);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("register %h reads %h, expected %h under mask %h", address, value, expected, mask));
    end
  endtask

  task automatic write_filter(filter_t filter);
    for (int r = 0; r < 4; r++) begin
      send_write(REG_RANGE + 8'(4 * r), filter.base[r][31:0]);
      send_write(REG_RANGE + 8'(4 * r + 1), {filter.range_enable[r], 29'd0, filter.base[r][33:32]});
      send_write(REG_RANGE + 8'(4 * r + 2), filter.limit[r][31:0]);
      send_write(REG_RANGE + 8'(4 * r + 3), {30'd0, filter.limit[r][33:32]});
    end
    send_write(REG_CTRL, {24'd0, filter.channel_enable});
    while (packet_queue.size() > 0) begin
      @(posedge lnk_clk);
    end
  endtask

  task automatic wait_restart(real timeout);
    real deadline;
    deadline = $realtime + timeout;
    while (!(gen_known && restart_seen && gen_pending.size() == 0) && $realtime < deadline) begin
      @(posedge lnk_clk);
    end
    if (!(gen_known && restart_seen && gen_pending.size() == 0)) begin
      fail("no replay marker and restart notice after the core reset");
    end
  endtask

  task automatic wait_link_idle(real quiet);
    real deadline;
    deadline = $realtime + 4000.0;
    wait_ns(quiet);
    while ($realtime - last_flit_time < quiet && $realtime < deadline) begin
      wait_ns(10.0);
    end
    if ($realtime - last_flit_time < quiet) begin
      fail("the link did not go idle");
    end
  endtask

  task automatic wait_closes_confirmed();
    real deadline;
    logic open;
    deadline = $realtime + 4000.0;
    open = 1'b1;
    while (open && $realtime < deadline) begin
      open = closes_expected.size() > 0;
      foreach (closes[i]) begin
        open = open | !closes[i].confirmed;
      end
      if (open) begin
        wait_ns(10.0);
      end
    end
    if (open) begin
      fail("a close notice was not confirmed");
    end
  endtask

  task automatic configure();
    write_filter(default_filter);
    wait_ns(FILTER_SETTLE_NS);
  endtask

  // The partition empties its FIFO some cycles after it sees an mc reset, and
  // a switch that overtakes that flush leaves the discards to the next close
  task automatic request_checkpoint();
    @(posedge core_clk);
    request_level = 1'b1;
    checkpoint_epoch = open_epoch;
    checkpoint_open = 1'b1;
    for (int c = 0; c < 8; c++) begin
      if ($realtime - mc_reset_time[c] < 30.0) begin
        floor_unsure[c] = 1'b1;
      end
    end
  endtask

  task automatic complete_checkpoint(real timeout);
    real deadline;
    deadline = $realtime + timeout;
    while (sb_ckpt_ack !== 1'b1 && $realtime < deadline) begin
      @(posedge core_clk);
    end
    if (sb_ckpt_ack !== 1'b1) begin
      fail($sformatf("checkpoint of epoch %0d not acknowledged within %0.0f ns", checkpoint_epoch, timeout));
    end
    @(posedge core_clk);
    request_level = 1'b0;
    deadline = $realtime + 200.0;
    while (sb_ckpt_ack !== 1'b0 && $realtime < deadline) begin
      @(posedge core_clk);
    end
    if (sb_ckpt_ack !== 1'b0) begin
      fail("sb_ckpt_ack stays 1 after sb_ckpt_req fell");
    end
  endtask

  task automatic checkpoint();
    request_checkpoint();
    complete_checkpoint(4000.0);
  endtask

  function automatic void mc_reset_assert(int c);
    mc_rst_n[c] = 1'b0;
    mc_reset_time[c] = $realtime;
    first_credit_time[c] = -1.0;
    first_line_time[c] = -1.0;
    mc_reset_scoreboard(c);
    mc_resets_since_close[c]++;
    discard_bound[c] += credit_limit - credits[c];
    drop_certain[c] = 0;
    drop_unsure[c] = 0;
    drop_exact[c] = 0;
  endfunction

  // Reset edges are kept off the clock edges, so the bench and the design see them in the same cycle
  task automatic mc_reset(int c, real width);
    #(random_real(0.05, 0.4));
    mc_reset_pulse(c, width);
  endtask

  task automatic mc_reset_pulse(int c, real width);
    mc_reset_assert(c);
    if (width > 4.0 * MC_PERIOD) begin
      reset_beats[c] = 1'b1;
      #(width - 2.5 * MC_PERIOD);
      reset_beats[c] = 1'b0;
      #(2.5 * MC_PERIOD);
    end else begin
      #(width);
    end
    mc_rst_n[c] = 1'b1;
  endtask

  // Controllers held in reset with their clocks stopped, as in a power-down
  task automatic park_controllers();
    set_traffic(0);
    wait_drivers_idle();
    #(random_real(0.05, 0.4));
    for (int c = 0; c < 8; c++) begin
      mc_reset_assert(c);
    end
    wait_ns(10.0);
    mc_parked = 1'b1;
  endtask

  task automatic wake_controllers();
    real deadline;
    mc_parked = 1'b0;
    wait_ns(10.0);
    #(random_real(0.05, 0.4));
    mc_rst_n = 8'hFF;
    deadline = $realtime + 200.0;
    for (int c = 0; c < 8; c++) begin
      while (credits[c] < credit_limit && $realtime < deadline) begin
        @(posedge mc_clk[c]);
      end
    end
  endtask

  function automatic void core_reset_assert();
    core_rst_n = 1'b0;
    core_assert_time = $realtime;
    core_reset_seen = 1'b1;
    for (int c = 0; c < 8; c++) begin
      make_optional(c);
    end
    if (sticky_until < 1.0e17) begin
      sticky_filter = filter_model;
    end
    sticky_until = 1.0e18;
    filter_model = '0;
    filter_sets.push_back(filter_model);
    filter_times.push_back($realtime);
    filter_writes = 0;
    open_epoch = 14'd0;
    checkpoint_open = request_level;
    checkpoint_epoch = 14'd0;
    closes_expected.delete();
    read_waiting = read_waiting & read_retry;
    expect_marker_first = 1'b1;
    counters_exact = 1'b0;
    disorder = 1'b1;
    disorder_time = $realtime;
  endfunction

  function automatic void core_reset_release(logic joint);
    core_rst_n = 1'b1;
    core_release_time = $realtime;
    sticky_until = $realtime + FILTER_SETTLE_NS;
    for (int c = 0; c < 8; c++) begin
      edges_since_core_release[c] = 0;
    end
    gen_last_released = joint ? gen_base : gen_last_released + 8'd1;
    gen_pending.push_back(gen_last_released);
    gen_alternative.push_back(gen_last_released);
    counters_exact = 1'b1;
    naks_exact = 0;
  endfunction

  task automatic core_reset(real width);
    logic joint;
    #(random_real(0.05, 0.4));
    core_reset_assert();
    joint = !lnk_rst_n;
    #(width);
    joint = joint | !lnk_rst_n;
    core_reset_release(joint);
  endtask

  task automatic link_reset(real width);
    #(random_real(0.05, 0.4));
    lnk_rst_n = 1'b0;
    link_assert_time = $realtime;
    if ($realtime - core_release_time < 20.0 && gen_alternative.size() > 0) begin
      gen_alternative[gen_alternative.size() - 1] = gen_base;
    end
    read_waiting = read_waiting & read_retry;
    expect_marker_first = 1'b1;
    disorder = 1'b1;
    disorder_time = $realtime;
    counters_exact = 1'b0;
    #(width);
    lnk_rst_n = 1'b1;
    link_release_time = $realtime;
    disorder_time = $realtime;
  endtask

  // Clocks switch while scan_clk and every functional clock are low, so the
  // root muxes make no extra edge
  task automatic enter_test_mode();
    @(negedge scan_clk);
    scan_clocking = 1'b1;
    wait_ns(2.0);
    test_mode = 1'b1;
  endtask

  // Bring up: all resets asserted together from time 0, then released in random order
  task automatic start_up();
    fork
      begin
        for (int c = 0; c < 8; c++) begin
          fork
            automatic int channel = c;
            begin
              #(random_real(20.0, 30.0));
              mc_rst_n[channel] = 1'b1;
            end
          join_none
        end
      end
      begin
        #(random_real(20.0, 30.0));
        lnk_rst_n = 1'b1;
        link_release_time = $realtime;
      end
      begin
        #(random_real(20.0, 30.0));
        core_rst_n = 1'b1;
        core_release_time = $realtime;
      end
    join
    wait (mc_rst_n == 8'hFF);
    wait_ns(120.0);

    credit_limit = credits[0];
    for (int c = 0; c < 8; c++) begin
      if (credits[c] != credits[0]) begin
        fail($sformatf("channel %0d returned %0d credits after reset, channel 0 returned %0d", c, credits[c], credits[0]));
      end
    end
    if (credit_limit < 4 || credit_limit > 6) begin
      fail($sformatf("%0d credits returned after reset, XFIFO_DEPTH must be 4 to 6", credit_limit));
      credit_limit = 6;
    end
    $display("XFIFO_DEPTH seen at the snoop ports: %0d", credit_limit);

    wait_restart(2000.0);
    configure();
  endtask

  // Drain: every logged line delivered, every close received, credits back, registers consistent
  task automatic finish_run();
    real deadline;
    int waiting;
    logic [31:0] status;
    set_traffic(0);
    ready_percent = 100;
    ack_policy = 1;
    confirm_policy = 1;
    wait_drivers_idle();
    confirm_restart();
    confirm_closes();

    deadline = $realtime + 5000.0;
    waiting = 1;
    while (waiting > 0 && $realtime < deadline) begin
      wait_ns(20.0);
      waiting = closes_expected.size();
      for (int c = 0; c < 8; c++) begin
        waiting += required_waiting(c);
      end
    end
    for (int c = 0; c < 8; c++) begin
      if (required_waiting(c) > 0) begin
        for (int i = 0; i < scoreboard[c].size(); i++) begin
          if (scoreboard[c][i].required) begin
            fail($sformatf("channel %0d: %0d logged lines never arrived, first is line %0d (address line %h)",
                           c, required_waiting(c), scoreboard[c][i].number, scoreboard[c][i].line));
            break;
          end
        end
      end
    end
    if (closes_expected.size() > 0) begin
      fail($sformatf("close notice of epoch %0d never arrived", closes_expected[0]));
    end

    wait_ns(150.0);
    for (int c = 0; c < 8; c++) begin
      if (mc_rst_n[c] && credits[c] != credit_limit) begin
        fail($sformatf("channel %0d holds %0d credits when idle, expected %0d", c, credits[c], credit_limit));
      end
    end
    register_read(REG_STATUS, status);
    if (status[9:0] != 10'd0) begin
      fail($sformatf("STATUS shows %0d records held after every record was acknowledged", status[9:0]));
    end
    if (status[17:10] != current_gen) begin
      fail($sformatf("STATUS shows generation %0d, expected %0d", status[17:10], current_gen));
    end
    if (status[31:18] != open_epoch) begin
      fail($sformatf("STATUS shows epoch %0d, expected %0d", status[31:18], open_epoch));
    end
    expect_register(REG_HEAD, 32'hFFFFFFFF, next_seq);
    if (counters_exact) begin
      expect_register(REG_NAK_COUNT, 32'hFFFFFFFF, 32'(naks_exact));
    end
    $display("records %0d, duplicates %0d, frames %0d, cut frames %0d, markers %0d, status flits %0d, NAKs %0d, checkpoints %0d",
             records_delivered, duplicates, frames, frames_cut, markers, status_flits, naks_sent, checkpoints_acked);
  endtask

  // Rate over a window of delivered records, in link cycles per eight records
  task automatic measure_rate(int skip, int window, output real rate);
    int start_records;
    longint start_cycles;
    real deadline;
    deadline = $realtime + 8000.0;
    start_records = records_delivered + skip;
    while (records_delivered < start_records && $realtime < deadline) begin
      @(posedge lnk_clk);
    end
    start_records = records_delivered;
    start_cycles = link_cycles;
    while (records_delivered < start_records + window && $realtime < deadline) begin
      @(posedge lnk_clk);
    end
    if (records_delivered < start_records + window) begin
      fail("rate window did not complete");
      rate = 0.0;
    end else begin
      rate = 8.0 * real'(link_cycles - start_cycles) / real'(records_delivered - start_records);
    end
  endtask

  // CODE CHECKS

  task automatic check_codes();
    logic [639:0] message;
    logic [255:0] flit;
    logic [31:0] crc;
    logic [5119:0] stream;
    logic [639:0] record;
    filter_t filter;
    int cases;
    int flits;
    int count;

    message = '0;
    message[71:0] = "123456789";
    if (crc16_bits(16'hFFFF, message, 72) != 16'h29B1) begin
      fail("bench CRC-16 misses its check value 0x29B1");
    end
    flit = '0;
    flit[71:0] = "123456789";
    if ((crc32_bits(32'hFFFFFFFF, flit, 72) ^ 32'hFFFFFFFF) != 32'hFC891918) begin
      fail("bench CRC-32 misses its check value 0xFC891918");
    end

    // reference vectors; an all-ones word marks the end of each list
    foreach (crc16_cases[i]) begin
      crc16_cases[i] = '1;
    end
    foreach (hsiao_cases[i]) begin
      hsiao_cases[i] = '1;
    end
    foreach (record_cases[i]) begin
      record_cases[i] = '1;
    end
    foreach (frame_cases[i]) begin
      frame_cases[i] = '1;
    end
    foreach (frame_rows[i]) begin
      frame_rows[i] = '1;
    end
    foreach (status_cases[i]) begin
      status_cases[i] = '1;
    end
    foreach (range_cases[i]) begin
      range_cases[i] = '1;
    end
    $readmemh("tests/cases/crc16.hex", crc16_cases);
    $readmemh("tests/cases/hsiao.hex", hsiao_cases);
    $readmemh("tests/cases/record.hex", record_cases);
    $readmemh("tests/cases/frame.hex", frame_cases);
    $readmemh("tests/cases/frame_rows.hex", frame_rows);
    $readmemh("tests/cases/status.hex", status_cases);
    $readmemh("tests/cases/range.hex", range_cases);

    cases = 0;
    foreach (crc16_cases[i]) begin
      if (crc16_cases[i][563:562] != 2'b00) begin
        break;
      end
      cases++;
      if (record_crc16(crc16_cases[i][561:528], crc16_cases[i][527:16]) != crc16_cases[i][15:0]) begin
        fail($sformatf("bench CRC-16 differs from reference case %0d", i));
      end
    end
    if (cases == 0) fail("no CRC-16 reference cases read from tests/cases/crc16.hex");

    cases = 0;
    foreach (hsiao_cases[i]) begin
      if (hsiao_cases[i] == '1) begin
        break;
      end
      cases++;
      if (hsiao_check(hsiao_cases[i][71:8]) != hsiao_cases[i][7:0]) begin
        fail($sformatf("bench Hsiao check bits differ from reference case %0d", i));
      end
    end
    if (cases == 0) fail("no Hsiao reference cases read from tests/cases/hsiao.hex");

    cases = 0;
    foreach (record_cases[i]) begin
      if (record_cases[i][1167:1166] != 2'b00) begin
        break;
      end
      cases++;
      if (make_record(record_cases[i][1207:1174], record_cases[i][1165:1152], record_cases[i][1151:640]) != record_cases[i][639:0]) begin
        fail($sformatf("bench record differs from reference case %0d", i));
      end
    end
    if (cases == 0) fail("no record reference cases read from tests/cases/record.hex");

    cases = 0;
    flits = 0;
    crc = 32'hFFFFFFFF;
    foreach (frame_cases[i]) begin
      if (frame_cases[i][259:258] != 2'b00) begin
        break;
      end
      flit = frame_cases[i][255:0];
      if (frame_cases[i][257:256] == KIND_DATA) begin
        stream[256*flits +: 256] = flit;
        flits++;
        crc = crc32_bits(crc, flit, 256);
      end else begin
        cases++;
        count = flit[35:32];
        if ((crc32_bits(crc, {32'd0, flit[223:0]}, 224) ^ 32'hFFFFFFFF) != flit[255:224]) begin
          fail($sformatf("bench CRC-32 differs from reference frame %0d", cases));
        end
        if (flits != (5 * count + 1) / 2) begin
          fail($sformatf("reference frame %0d has %0d data flits for %0d records", cases, flits, count));
        end
        for (int k = 0; k < count && k < 8; k++) begin
          record = stream[640*k +: 640];
          if (make_record(record_line(record), record_epoch(record), record_data(record)) != record) begin
            fail($sformatf("record %0d of reference frame %0d differs from the bench record", k, cases));
          end
        end
        flits = 0;
        crc = 32'hFFFFFFFF;
      end
    end
    if (cases == 0) fail("no frame reference cases read from tests/cases/frame.hex");

    cases = 0;
    foreach (status_cases[i]) begin
      if (status_cases[i][259:258] != 2'b00) begin
        break;
      end
      cases++;
      if (status_crc32(status_cases[i][255:0]) != status_cases[i][255:224]) begin
        fail($sformatf("bench status CRC-32 differs from reference case %0d", i));
      end
    end
    if (cases == 0) fail("no status reference cases read from tests/cases/status.hex");

    cases = 0;
    foreach (range_cases[i]) begin
      if (range_cases[i][323:320] != 4'd0) begin
        break;
      end
      cases++;
      filter = '0;
      filter.channel_enable = 8'hFF;
      for (int r = 0; r < 4; r++) begin
        filter.base[r] = range_cases[i][44 + 69*r +: 34];
        filter.limit[r] = range_cases[i][78 + 69*r +: 34];
        filter.range_enable[r] = range_cases[i][112 + 69*r];
      end
      if (in_any_range(filter, range_cases[i][43:10]) != range_cases[i][0]) begin
        fail($sformatf("bench range filter differs from reference case %0d", i));
      end
    end
    if (cases == 0) fail("no range reference cases read from tests/cases/range.hex");
  endtask

  // TESTS

  task automatic test_workload();
    real rate;
    int trailer_like_before;
    case_begin("dr8_flit_kinds");
    trailer_like_percent = 25;
    trailer_like_before = trailer_like_sent;
    set_traffic(100);
    while (records_delivered < 200) begin
      @(posedge lnk_clk);
    end
    if (trailer_like_sent - trailer_like_before < 20) begin
      fail($sformatf("only %0d lines with sealed-trailer payloads were sent", trailer_like_sent - trailer_like_before));
    end
    trailer_like_percent = 10;
    case_end();

    case_begin("dr9_sustained_rate");
    measure_rate(0, 640, rate);
    $display("FIGURE link_cycles_per_8_records %0.2f", rate);
    if (rate > 21.0) begin
      fail($sformatf("sustained rate is %0.2f link cycles per 8 records, the goal is 21", rate));
    end
    case_end();

    case_begin("dr9_one_channel");
    set_traffic(0);
    traffic_percent[0] = 100;
    measure_rate(120, 160, rate);
    $display("one channel alone at depth %0d: %0.2f link cycles per 8 records", credit_limit, rate);
    case_end();
    finish_run();
  endtask

  // First beat to log bank, from the snoop port edge that takes beat 0 to
  // the bank write that the link edge of the record's first data flit implies
  task automatic measure_latency(int channel, output real cycles, output logic exact);
    real deadline;
    if ($realtime - last_flit_time < 200.0) begin
      fail($sformatf("a flit left %0.1f ns before the probe on channel %0d, so the design is not idle", $realtime - last_flit_time, channel));
    end
    latency_probe = 1'b1;
    latency_end = 0.0;
    latency_bank = -1.0;
    latency_data = '0;
    send_requests[channel] = 1;
    @(posedge mc_clk[channel]);
    while (!beat1_pending[channel]) begin
      @(posedge mc_clk[channel]);
    end
    latency_data = pending_data[channel][255:0];
    deadline = $realtime + 500.0;
    while (latency_probe && $realtime < deadline) begin
      @(posedge lnk_clk);
    end
    cycles = 0.0;
    exact = 1'b0;
    if (latency_probe || latency_end == 0.0) begin
      fail($sformatf("latency probe on channel %0d never reached the link", channel));
      latency_probe = 1'b0;
    end else if (!latency_fresh) begin
      fail($sformatf("first data flit of the probe on channel %0d waited at the link port", channel));
    end else if (latency_bank < 0.0) begin
      fail($sformatf("no core_clk edge kept for the probe on channel %0d", channel));
    end else begin
      latency_start = beat0_time[channel];
      cycles = (latency_bank - latency_start) / core_period;
      exact = latency_candidates == 1;
      $display("channel %0d: beat 0 at %0.3f ns, first data flit taken at %0.3f ns, bank write at %0.3f ns, %0.2f core cycles",
               channel, latency_start, latency_end, latency_bank, cycles);
      if (!exact) begin
        $display("channel %0d: two core_clk edges fit the link window, so the probe is sent again", channel);
      end
    end
  endtask

  task automatic test_latency();
    logic [639:0] record;
    filter_t filter;
    real deadline;
    real worst;
    real lowest;
    int records_seen;
    real cycles;
    logic exact;
    int tries;
    real estimate_worst;
    int vectors;
    int records_before;
    trailer_like_percent = 0;

    // the first record of generation 0 makes reference frame 1
    case_begin("reference_frame");
    record = {frame_rows[1], frame_rows[0]};
    filter = default_filter;
    filter.base[3] = record_line(record);
    filter.limit[3] = record_line(record);
    write_filter(filter);
    wait_ns(FILTER_SETTLE_NS);
    reference_frame_armed = 1'b1;
    forced_lines[0].push_back({record_line(record), 6'h15, record_data(record)});
    deadline = $realtime + 1000.0;
    while (!reference_frame_seen && $realtime < deadline) begin
      @(posedge lnk_clk);
    end
    if (!reference_frame_seen) begin
      fail("the first frame of generation 0 was not seen");
    end
    if (!status_vector_seen(KIND_STATUS, STATUS_RESTART, 8'd0)) begin
      fail("no restart notice of generation 0 matched its reference flit");
    end
    if (!status_vector_seen(KIND_MARKER, STATUS_MARKER, 8'd0)) begin
      fail("no replay marker of generation 0 matched its reference flit");
    end
    write_filter(default_filter);
    case_end();

    // probes from a gated-off design, one per channel
    case_begin("latency");
    worst = 0.0;
    lowest = 100.0;
    estimate_worst = 0.0;
    for (int c = 0; c < 8; c++) begin
      exact = 1'b0;
      tries = 0;
      cycles = 1.0;
      while (!exact && cycles > 0.0 && tries < LATENCY_TRIES) begin
        // The link and core edges line up alike every 8 ns, so a probe sent
        // again starts at a random point of that pattern.
        wait_ns(tries == 0 ? 250.0 : 250.0 + random_real(0.0, 8.0));
        measure_latency(c, cycles, exact);
        if (tries == 0 && cycles > estimate_worst) begin
          estimate_worst = cycles;
        end
        tries++;
      end
      if (cycles > 0.0 && !exact) begin
        fail($sformatf("channel %0d: %0d probes in a row left two possible bank write edges", c, tries));
      end else if (exact) begin
        $display("channel %0d: bank write %0.2f core cycles after beat 0, probe %0d", c, cycles, tries);
        if (cycles > worst) begin
          worst = cycles;
        end
        if (cycles < lowest) begin
          lowest = cycles;
        end
      end
    end
    // The first probe of each channel, with the later edge taken where two
    // fit, is the figure that earlier runs reported.
    $display("cross-check: first probes read %0.2f core cycles at most, later edge taken where two fit", estimate_worst);
    $display("FIGURE first_beat_latency_cycles %0.2f", worst);
    if (worst > 18.0) begin
      fail($sformatf("first beat reaches the log after %0.2f core cycles, the goal is 18", worst));
    end
    // The estimate counts the packer gate enable in the nine log to FIFO
    // cycles. A packer or bank gate left open takes that cycle off, and the
    // probe then reads low.
    if (lowest < LATENCY_FLOOR_CYCLES) begin
      fail($sformatf("a probe reads %0.2f core cycles, below %0.1f, so the path from a gated-off design is shorter than the estimate assumes",
                     lowest, LATENCY_FLOOR_CYCLES));
    end
    case_end();

    // reference records through channel 7 with every line in range
    case_begin("reference_records");
    filter = default_filter;
    filter.base[3] = 34'd0;
    filter.limit[3] = '1;
    write_filter(filter);
    wait_ns(FILTER_SETTLE_NS);
    records_before = reference_records;
    vectors = 0;
    for (int i = 0; i < 64; i++) begin
      if (record_cases[i][1167:1166] != 2'b00) begin
        break;
      end
      forced_lines[7].push_back({record_cases[i][1207:1168], record_cases[i][1151:640]});
      vectors++;
    end
    wait_drivers_idle();
    deadline = $realtime + 2000.0;
    while (reference_records - records_before < vectors && $realtime < deadline) begin
      @(posedge lnk_clk);
    end
    if (reference_records - records_before != vectors) begin
      fail($sformatf("%0d of %0d reference records came back", reference_records - records_before, vectors));
    end
    write_filter(default_filter);
    wait_ns(FILTER_SETTLE_NS);
    case_end();
    finish_run();

    // With test_mode 1 every gate is held open, so the capture, encoder and
    // crossing FIFO registers load on every scan_clk edge (scan_en is 0). A
    // line followed by a steady idle bus must therefore come out carrying
    // that bus, on every channel.
    case_begin("gates_open_in_test_mode");
    enter_test_mode();
    wait_ns(200.0);
    test_records = 1'b1;
    for (int c = 0; c < 8; c++) begin
      idle_line[c] = 34'(random64());
      idle_data[c] = random256();
      idle_held[c] = 1'b1;
      test_records_seen[c] = 0;
      forced_lines[c].push_back({pick_line(c), 6'd0, random256(), random256()});
    end
    wait_drivers_idle();
    deadline = $realtime + 3000.0;
    records_seen = 0;
    while (records_seen < 8 && $realtime < deadline) begin
      @(posedge lnk_clk);
      records_seen = 0;
      for (int c = 0; c < 8; c++) begin
        records_seen += test_records_seen[c];
      end
    end
    wait_ns(300.0);
    for (int c = 0; c < 8; c++) begin
      if (test_records_seen[c] != 1) begin
        fail($sformatf("channel %0d: %0d records in test mode carry its idle bus, expected 1", c, test_records_seen[c]));
      end
    end
    case_end();
    finish_run();
  endtask

  task automatic test_checkpoint();
    real deadline;
    int markers_before;
    int rounds;

    // The barrier settles while the last record of its epoch is still on its
    // way to the packer. Writes to an unlisted register keep packets arriving
    // throughout, and the close notice must still follow that record.
    case_begin("close_behind_last_record");
    for (int step = 0; step < 16; step++) begin
      wait_drivers_idle();
      wait_link_idle(40.0);
      for (int i = 0; i < 40; i++) begin
        send_write(8'h30, 32'(step));
      end
      wait_link(4);
      send_requests[step % 8] = 1;
      while (send_requests[step % 8] > 0 || beat1_pending[step % 8]) begin
        @(posedge mc_clk[step % 8]);
      end
      wait_ns(0.75 * step);
      checkpoint();
      wait_closes_confirmed();
    end
    if (disorder) begin
      fail("a replay was under way, so the close notices were not held to their records");
    end
    case_end();

    set_traffic(100);
    wait_ns(300.0);

    // eight busy channels, then a NAK right after the close
    case_begin("dr6_checkpoint_busy");
    request_checkpoint();
    complete_checkpoint(4000.0);
    send_nak(current_gen);
    wait_ns(400.0);
    if (closes.size() == 0) begin
      fail("no close notice after a checkpoint with eight busy channels and a NAK");
    end
    case_end();

    // a second request raised while the first acknowledgment is still high waits for it to fall
    case_begin("checkpoint_overlap");
    request_checkpoint();
    deadline = $realtime + 4000.0;
    while (sb_ckpt_ack !== 1'b1 && $realtime < deadline) begin
      @(posedge core_clk);
    end
    request_level = 1'b0;
    repeat (2) @(posedge core_clk);
    if (sb_ckpt_ack !== 1'b1) begin
      fail("sb_ckpt_ack fell within two cycles of the request falling, the overlap case was not reached");
    end
    request_checkpoint();
    while (sb_ckpt_ack !== 1'b0 && $realtime < deadline) begin
      @(posedge core_clk);
    end
    complete_checkpoint(4000.0);
    case_end();

    // unconfirmed close resent after a NAK
    case_begin("close_resent_after_nak");
    wait_closes_confirmed();
    confirm_policy = 0;
    checkpoint();
    deadline = $realtime + 3000.0;
    while (closes_expected.size() > 0 && $realtime < deadline) begin
      wait_ns(10.0);
    end
    send_nak(current_gen);
    deadline = $realtime + 2000.0;
    while ((closes.size() == 0 || closes[closes.size() - 1].count < 2) && $realtime < deadline) begin
      wait_ns(10.0);
    end
    if (closes.size() == 0 || closes[closes.size() - 1].count < 2) begin
      fail("unconfirmed close notice was not resent after a NAK");
    end
    confirm_policy = 1;
    confirm_closes();
    wait_ns(200.0);
    case_end();

    // close notice queued behind records of its epoch when a NAK arrives
    case_begin("close_before_records");
    set_traffic(0);
    wait_drivers_idle();
    wait_link_idle(60.0);
    ready_percent = 0;
    for (int c = 0; c < 8; c++) begin
      send_requests[c] = 2;
    end
    wait_drivers_idle();
    wait_ns(100.0);
    checkpoint();
    wait_ns(100.0);
    markers_before = markers;
    send_nak(current_gen);
    wait_link(4);
    ready_percent = 100;
    deadline = $realtime + 1000.0;
    while ((closes_expected.size() > 0 || closes.size() == 0 || !closes[closes.size() - 1].confirmed) && $realtime < deadline) begin
      @(posedge lnk_clk);
    end
    if (close_early == 0) begin
      fail("the close notice did not pass the records of its epoch, so the case was not reached");
    end
    if (closes.size() == 0 || !closes[closes.size() - 1].confirmed) begin
      fail("the close notice was not confirmed after the replay");
    end
    if (markers == markers_before) begin
      fail("no replay marker after the NAK");
    end
    set_traffic(100);
    wait_ns(200.0);
    checkpoint();
    case_end();
    finish_run();

    close_after_replayed_frames();
    finish_run();

    // Every epoch up to 8192, so that records, close notices, STATUS and
    // sb_epoch carry bit 13. The controllers are parked meanwhile, and a
    // channel in reset counts as drained at once, which keeps each
    // checkpoint short.
    case_begin("epoch_bit_13");
    park_controllers();
    rounds = 0;
    while (open_epoch != 14'h2000 && errors == 0) begin
      checkpoint();
      rounds++;
    end
    $display("%0d checkpoints with the controllers parked", rounds);
    wake_controllers();
    set_traffic(60);
    wait_ns(300.0);
    checkpoint();
    case_end();
    finish_run();
  endtask

  task automatic test_replay();
    int markers_before;
    int answers_before;
    logic [31:0] holds;
    set_traffic(100);
    ready_percent = 75;
    wait_ns(300.0);

    case_begin("nak_series");
    for (int i = 0; i < 3; i++) begin
      send_nak(current_gen);
      wait_ns(random_real(150.0, 300.0));
    end
    case_end();

    // NAK after the eighth data flit, with the link held so the frame is cut
    case_begin("p1_nak_cuts_frame");
    while (frame_flits != 8) begin
      @(posedge lnk_clk);
    end
    markers_before = markers;
    ready_percent = 0;
    send_nak(current_gen);
    wait_link(40);
    ready_percent = 100;
    wait_ns(300.0);
    if (markers != markers_before + 1) begin
      fail($sformatf("%0d markers after one NAK that cut a frame", markers - markers_before));
    end
    if (frames_cut == 0) begin
      fail("the NAK after eight data flits did not cut the frame");
    end
    ready_percent = 75;
    case_end();

    // trailer with a flipped sequence bit
    case_begin("p2_trailer_crc");
    inject_sequence_error = 1'b1;
    wait_ns(400.0);
    if (sequence_errors_caught != 1) begin
      fail("no trailer with a flipped sequence bit was checked");
    end
    case_end();

    // read data queued when a NAK arrives goes out exactly once
    case_begin("dr3_read_at_nak");
    for (int i = 0; i < 3; i++) begin
      answers_before = read_answers;
      send_read(REG_ID);
      wait_link(2 + 3 * i);
      send_nak(current_gen);
      wait_ns(600.0);
      if (read_answers != answers_before + 1) begin
        fail($sformatf("a read answer queued at a NAK arrived %0d times", read_answers - answers_before));
      end
      if (read_value != ID_VALUE) begin
        fail($sformatf("ID reads %h", read_value));
      end
      read_waiting = 1'b0;
    end
    case_end();

    // read answer queued behind a frame that a NAK cuts
    case_begin("status_inside_frame");
    set_traffic(0);
    wait_drivers_idle();
    ready_percent = 100;
    wait_link_idle(60.0);
    ready_percent = 0;
    for (int c = 0; c < 8; c++) begin
      send_requests[c] = 2;
    end
    wait_drivers_idle();
    wait_ns(60.0);
    ready_percent = 100;
    while (frame_flits != 3) begin
      @(posedge lnk_clk);
    end
    ready_percent = 0;
    answers_before = read_answers;
    markers_before = markers;
    send_read(REG_CTRL);
    wait_ns(100.0);
    send_nak(current_gen);
    wait_link(4);
    ready_percent = 100;
    wait_ns(400.0);
    if (read_answers != answers_before + 1) begin
      fail($sformatf("a read answer queued behind a cut frame arrived %0d times", read_answers - answers_before));
    end else if (answer_frame_flits == 0 || answer_markers != markers_before) begin
      fail($sformatf("the read answer came after %0d markers with %0d flits of the open frame, so the case was not reached",
                     answer_markers - markers_before, answer_frame_flits));
    end
    read_waiting = 1'b0;
    set_traffic(100);
    case_end();

    // ACK past the replay point while the first replayed frame is being packed
    case_begin("ack_in_replay_frame");
    for (int gap = 0; gap <= 14; gap += 2) begin
      ack_policy = 0;
      wait_ns(150.0);
      holds = next_seq;
      send_nak(current_gen);
      wait_link(gap);
      send_ack(holds, current_gen);
      wait_ns(60.0);
      ack_policy = 1;
      send_ack(next_seq, current_gen);
      wait_ns(100.0);
    end
    case_end();

    // packer reads meeting row writes of the same bank under a slower link
    case_begin("bank_read_meets_rows");
    for (int step = 0; step < 4; step++) begin
      ready_percent = 100 - 5 * step;
      wait_ns(150.0);
    end
    send_nak(current_gen);
    wait_ns(200.0);
    case_end();
    finish_run();

    ack_past_replay_in_stall();
    finish_run();
  endtask

  task automatic test_logfull();
    localparam int ROUND_ROBIN_STEPS = 24;
    logic [31:0] status;
    logic [31:0] head;
    int previous_channel;
    real deadline;
    int credits_total;
    int lines_before;
    logic [31:0] start;

    // channel c sends c lines first, so the FIFO pointers differ when the log fills
    for (int c = 0; c < 8; c++) begin
      send_requests[c] = c;
    end
    wait_drivers_idle();
    wait_link_idle(100.0);

    case_begin("log_full_stop");
    start = next_seq;
    ack_policy = 0;
    set_traffic(100);
    deadline = $realtime + 4000.0;
    while (next_seq < start + 32'd512 && $realtime < deadline) begin
      @(posedge lnk_clk);
    end
    wait_ns(300.0);
    if (next_seq != start + 32'd512) begin
      fail($sformatf("%0d records arrived without an ACK, expected the log to stop at 512", next_seq - start));
    end
    credits_total = 0;
    for (int c = 0; c < 8; c++) begin
      credits_total += credits[c];
    end
    if (credits_total != 0) begin
      fail($sformatf("%0d credits held while the log is full", credits_total));
    end
    register_read(REG_STATUS, status);
    if (status[9:0] != 10'd512) begin
      fail($sformatf("STATUS shows %0d records held with the log full", status[9:0]));
    end
    case_end();

    // Behind a full log every crossing FIFO holds records, so every partition
    // is eligible at each grant. Each ACK of one record lets one grant through
    // after a stall, and round robin must take the partition after the last
    // one granted, whichever partition filled the log.
    case_begin("round_robin_behind_full_log");
    register_read(REG_HEAD, head);
    previous_channel = last_record_channel;
    round_robin_channels.delete();
    round_robin_watch = 1'b1;
    for (int step = 1; step <= ROUND_ROBIN_STEPS; step++) begin
      send_ack(head + 32'(step), current_gen);
      wait_ns(120.0);
    end
    wait_ns(300.0);
    round_robin_watch = 1'b0;
    if (round_robin_channels.size() != ROUND_ROBIN_STEPS) begin
      fail($sformatf("%0d records arrived for %0d ACKs of one record each behind a full log",
                     round_robin_channels.size(), ROUND_ROBIN_STEPS));
    end
    if (previous_channel < 0) begin
      fail("no record was matched before the log filled");
    end
    foreach (round_robin_channels[i]) begin
      if (previous_channel >= 0 && round_robin_channels[i] != (previous_channel + 1) % 8) begin
        fail($sformatf("record %0d after the log filled comes from channel %0d after channel %0d; round robin grants channel %0d",
                       i, round_robin_channels[i], previous_channel, (previous_channel + 1) % 8));
      end
      previous_channel = round_robin_channels[i];
    end
    register_read(REG_STATUS, status);
    if (status[9:0] != 10'd512) begin
      fail($sformatf("STATUS shows %0d records held after the single ACKs, expected a full log", status[9:0]));
    end
    case_end();

    // behind a full log every FIFO is full, so an mc reset discards exactly XFIFO_DEPTH records
    case_begin("mc_reset_full_fifo");
    for (int c = 0; c < 8; c++) begin
      if (c != 4) begin
        if (credits[c] != 0) begin
          fail($sformatf("channel %0d holds %0d credits behind a full log", c, credits[c]));
        end
        discard_exact[c] = credit_limit;
        mc_reset(c, 10.0);
      end
    end
    case_end();

    // every partition now holds records; a checkpoint starts and channel 4 is disabled
    case_begin("dr5_disabled_channel");
    request_checkpoint();
    wait_ns(100.0);
    send_write(REG_CTRL, {24'd0, default_filter.channel_enable & 8'hEF});
    wait_ns(200.0);
    if (sb_ckpt_ack !== 1'b0) begin
      fail("checkpoint completed while partitions still held records behind a full log");
    end
    ack_policy = 1;
    send_ack(next_seq, current_gen);
    complete_checkpoint(4000.0);
    wait_ns(300.0);
    send_write(REG_CTRL, {24'd0, default_filter.channel_enable});
    wait_ns(300.0);
    case_end();

    // 44 resets of channel 0 behind a full log each discard a full FIFO, and
    // the close notice reports 255 lines, not 264
    case_begin("discard_count_saturates");
    ack_policy = 0;
    deadline = $realtime + 4000.0;
    status = 32'd0;
    while (status[9:0] != 10'd512 && $realtime < deadline) begin
      wait_ns(200.0);
      register_read(REG_STATUS, status);
    end
    if (status[9:0] != 10'd512) begin
      fail($sformatf("STATUS shows %0d records held, the log did not fill again", status[9:0]));
    end
    for (int i = 0; i < 44; i++) begin
      lines_before = lines_logged[0];
      mc_reset(0, 10.0);
      deadline = $realtime + 200.0;
      while (lines_logged[0] < lines_before + credit_limit && $realtime < deadline) begin
        @(posedge mc_clk[0]);
      end
      if (lines_logged[0] < lines_before + credit_limit) begin
        fail($sformatf("channel 0 sent %0d lines after reset %0d, expected %0d", lines_logged[0] - lines_before, i, credit_limit));
      end
      wait_ns(20.0);
    end
    discard_exact[0] = 255;
    request_checkpoint();
    wait_ns(100.0);
    ack_policy = 1;
    send_ack(next_seq, current_gen);
    complete_checkpoint(4000.0);
    wait_closes_confirmed();
    case_end();
    finish_run();
  endtask

  task automatic test_credits();
    int delivered_before;
    logic [31:0] value;
    case_begin("credit_loop");
    traffic_percent[1] = 100;
    wait_ns(400.0);
    set_traffic(100);
    wait_ns(300.0);
    set_traffic(0);
    wait_drivers_idle();
    wait_ns(500.0);
    for (int c = 0; c < 8; c++) begin
      if (credits[c] != credit_limit) begin
        fail($sformatf("channel %0d idle with %0d credits", c, credits[c]));
      end
    end
    case_end();

    // idle design with non-zero pointers: mc reset, then one line at the first credit
    case_begin("dr1_mc_reset_idle");
    delivered_before = records_delivered;
    mc_reset(2, 12.0);
    forced_lines[2].push_back({default_filter.base[1] + 34'd7, 6'd0, random256(), random256()});
    wait_ns(400.0);
    if (required_waiting(2) != 0) begin
      fail("line sent at the first credit after mc_rst_n2 did not arrive");
    end
    if (records_delivered != delivered_before + 1) begin
      fail($sformatf("%0d records after one line on an idle design", records_delivered - delivered_before));
    end
    case_end();

    // idle link reset, then one line
    case_begin("dr1_link_reset_idle");
    wait_ns(400.0);
    delivered_before = records_delivered;
    link_reset(15.0);
    send_ack(next_seq, current_gen);
    wait_ns(200.0);
    send_requests[5] = 1;
    wait_ns(300.0);
    if (required_waiting(5) != 0) begin
      fail("line after the idle link reset did not arrive");
    end
    if (records_delivered != delivered_before + 1) begin
      fail($sformatf("%0d records after one line behind an idle link reset", records_delivered - delivered_before));
    end
    case_end();

    // eight packets between two link resets fill every receive FIFO entry once,
    // so after the second reset only the packet sent then may be taken
    case_begin("rx_fifo_after_link_reset");
    wait_ns(200.0);
    link_reset(15.0);
    wait_ns(100.0);
    for (int i = 0; i < 6; i++) begin
      send_write(REG_CTRL, {24'd0, filter_model.channel_enable});
    end
    register_read(REG_ID, value);
    send_write(REG_CTRL, {24'd0, filter_model.channel_enable});
    wait_ns(100.0);
    link_reset(15.0);
    wait_ns(100.0);
    send_write(REG_CTRL, {24'd0, filter_model.channel_enable});
    wait_ns(300.0);
    case_end();
    finish_run();
  endtask

  task automatic test_config();
    filter_t filter;
    int answers_before;
    int naks_before;
    int dropped_before;
    logic [31:0] value;
    case_begin("registers");
    expect_register(REG_ID, 32'hFFFFFFFF, ID_VALUE);
    send_write(REG_ID, 32'h12345678);
    expect_register(REG_ID, 32'hFFFFFFFF, ID_VALUE);
    expect_register(8'h30, 32'hFFFFFFFF, 32'd0);
    send_write(8'h30, 32'hFFFFFFFF);
    expect_register(8'h30, 32'hFFFFFFFF, 32'd0);
    expect_register(8'hFF, 32'hFFFFFFFF, 32'd0);
    expect_register(REG_CTRL, 32'h000000FF, {24'd0, default_filter.channel_enable});
    for (int r = 0; r < 4; r++) begin
      expect_register(REG_RANGE + 8'(4 * r), 32'hFFFFFFFF, default_filter.base[r][31:0]);
      expect_register(REG_RANGE + 8'(4 * r + 1), 32'h80000003, {default_filter.range_enable[r], 29'd0, default_filter.base[r][33:32]});
      expect_register(REG_RANGE + 8'(4 * r + 2), 32'hFFFFFFFF, default_filter.limit[r][31:0]);
      expect_register(REG_RANGE + 8'(4 * r + 3), 32'h00000003, {30'd0, default_filter.limit[r][33:32]});
    end
    case_end();

    // boundaries and strays, then writes against traffic
    case_begin("filter_writes_in_traffic");
    address_mode = 1;
    set_traffic(60);
    wait_ns(500.0);
    filter = default_filter;
    filter.channel_enable = 8'h5A;
    filter.range_enable = 4'b1011;
    filter.base[1] = 34'h1_2345_8000;
    write_filter(filter);
    wait_ns(400.0);
    filter.channel_enable = 8'hFF;
    filter.range_enable = 4'b1111;
    filter.limit[0] = 34'h0_0000_2000;
    write_filter(filter);
    wait_ns(400.0);

    // range 1 off while the ranges after it are written with their enables on
    filter.range_enable = 4'b1101;
    write_filter(filter);
    wait_ns(400.0);
    for (int r = 0; r < 4; r++) begin
      expect_register(REG_RANGE + 8'(4 * r + 1), 32'h80000003, {filter.range_enable[r], 29'd0, filter.base[r][33:32]});
    end
    expect_register(REG_CTRL, 32'h000000FF, {24'd0, filter.channel_enable});
    case_end();

    // reads beyond the one outstanding are dropped, and a NAK behind them still acts
    case_begin("p5_read_burst");
    expect_register(REG_READ_DROPPED, 32'hFFFFFFFF, 32'd0);
    register_read(REG_NAK_COUNT, value);
    naks_before = int'(value);
    answers_before = read_answers;
    read_burst = 1;
    send_read(REG_ID);
    for (int i = 1; i < 12; i++) begin
      send_packet(PACKET_READ, {16'd0, REG_ID, 39'd0, read_tag});
    end
    send_nak(current_gen);
    wait_ns(600.0);
    read_burst = 0;
    if (read_answers - answers_before != 1) begin
      fail($sformatf("%0d answers taken for twelve reads of one tag", read_answers - answers_before));
    end
    if (read_value != ID_VALUE) begin
      fail($sformatf("ID reads %h", read_value));
    end
    expect_register(REG_READ_DROPPED, 32'hFFFFFFFF, 32'(12 - 1 - answers_discarded));
    answers_discarded = 0;
    expect_register(REG_NAK_COUNT, 32'hFFFFFFFF, 32'(naks_before + 1));
    case_end();

    // read 0 sent again after its answer left, then read 1 while that copy may be held
    case_begin("read_retry_overlap");
    register_read(REG_READ_DROPPED, value);
    dropped_before = int'(value);
    register_read(REG_ID, value);
    answers_by_register[REG_ID] = 0;
    answers_by_register[REG_CTRL] = 0;
    answers_before = read_answers;
    resend_read();
    send_read(REG_CTRL);
    wait_ns(400.0);
    if (read_answers != answers_before + 1 || answers_by_register[REG_CTRL] != 1) begin
      fail($sformatf("read 1 behind a copy of read 0 was answered %0d times", answers_by_register[REG_CTRL]));
    end
    if (answers_by_register[REG_ID] > 1) begin
      fail($sformatf("the copy of read 0 was answered %0d times", answers_by_register[REG_ID]));
    end
    if (read_value[7:0] != filter.channel_enable) begin
      fail($sformatf("CTRL reads %h", read_value));
    end
    expect_register(REG_READ_DROPPED, 32'hFFFFFFFF, 32'(dropped_before));
    read_retries = 0;
    answers_discarded = 0;
    case_end();

    // Every read-write register holds ones in all its fields, then a core
    // reset returns each of them to zero before the standby configures again.
    case_begin("registers_reset_to_zero");
    set_traffic(0);
    wait_drivers_idle();
    filter.channel_enable = 8'hFF;
    filter.range_enable = 4'b1111;
    for (int r = 0; r < 4; r++) begin
      filter.base[r] = {2'b11, 32'hFFFFFFFF};
      filter.limit[r] = {2'b11, 32'hFFFFFFFF};
    end
    write_filter(filter);
    wait_ns(FILTER_SETTLE_NS);
    expect_register(REG_CTRL, 32'hFFFFFFFF, 32'h000000FF);
    for (int r = 0; r < 4; r++) begin
      expect_register(REG_RANGE + 8'(4 * r), 32'hFFFFFFFF, 32'hFFFFFFFF);
      expect_register(REG_RANGE + 8'(4 * r + 1), 32'hFFFFFFFF, 32'h80000003);
      expect_register(REG_RANGE + 8'(4 * r + 2), 32'hFFFFFFFF, 32'hFFFFFFFF);
      expect_register(REG_RANGE + 8'(4 * r + 3), 32'hFFFFFFFF, 32'h00000003);
    end
    core_reset(random_real(20.0, 60.0));
    wait_restart(1500.0);
    expect_register(REG_CTRL, 32'hFFFFFFFF, 32'd0);
    for (int r = 0; r < 4; r++) begin
      for (int k = 0; k < 4; k++) begin
        expect_register(REG_RANGE + 8'(4 * r + k), 32'hFFFFFFFF, 32'd0);
      end
    end
    configure();
    set_traffic(60);
    case_end();

    write_filter(default_filter);
    address_mode = 0;
    wait_ns(300.0);
    finish_run();
  endtask

  // Each channel reset alone in traffic; the driver sends beat 0 in the first cycle that a credit allows
  task automatic test_mcreset();
    real deadline;
    int delivered_before;
    int discarded;
    set_traffic(100);
    wait_ns(200.0);
    for (int c = 0; c < 8; c++) begin
      case_begin($sformatf("mc_reset_alone_%0d", c));
      wait_ns(random_real(40.0, 120.0));
      mc_reset(c, random_real(6.0, 20.0));
      deadline = $realtime + 200.0;
      while (first_line_time[c] < 0.0 && $realtime < deadline) begin
        @(posedge mc_clk[c]);
      end
      if (first_credit_time[c] < 0.0 || first_line_time[c] != first_credit_time[c]) begin
        fail($sformatf("channel %0d: first credit at %0.3f ns, first beat 0 driven at %0.3f ns", c, first_credit_time[c], first_line_time[c]));
      end
      case_end();
    end
    wait_ns(300.0);

    // reset edge swept across the grant of one record on channel 2, with a
    // close after each step: the line is either delivered or reported
    // discarded, exactly once
    case_begin("dr2_reset_at_grant");
    set_traffic(0);
    wait_drivers_idle();
    checkpoint();
    wait_closes_confirmed();
    for (int step = 0; step < 28; step++) begin
      wait_drivers_idle();
      deadline = $realtime + 200.0;
      while (credits[2] < credit_limit && $realtime < deadline) begin
        @(posedge mc_clk[2]);
      end
      delivered_before = delivered_by_channel[2];
      send_requests[2] = 1;
      while (!beat1_pending[2]) begin
        @(posedge mc_clk[2]);
      end
      @(posedge mc_clk[2]);
      wait_ns(3.0 + 0.5 * step);
      mc_reset(2, 4.0);
      wait_ns(30.0);
      checkpoint();
      wait_closes_confirmed();
      discarded = closes.size() > 0 ? int'(closes[closes.size() - 1].discards[23:16]) : 0;
      if (delivered_by_channel[2] - delivered_before + discarded != 1) begin
        fail($sformatf("step %0d: the line on channel 2 was delivered %0d times and reported discarded %0d times",
                       step, delivered_by_channel[2] - delivered_before, discarded));
      end
    end
    set_traffic(100);
    wait_ns(300.0);
    checkpoint();
    case_end();
    finish_run();

    mc_reset_lines_in_flight();
    finish_run();

    mc_reset_across_switch();
    finish_run();
  endtask

  // A packet driven so that the first lnk_clk edge after the release takes it
  // The interface gives no outcome for a packet in the cycles after a release,
  // so a read there may be taken or discarded. Its answer must be taken
  // exactly once, at the latest after the standby sends it again behind the
  // marker.
  task automatic read_at_release(logic [7:0] address);
    read_retry = 1'b1;
    read_retries = 0;
    previous_address = read_address;
    previous_copies = read_copies;
    read_tag = ~read_tag;
    read_address = address;
    read_waiting = 1'b1;
    read_copies = 0;
    note_packet({PACKET_READ, 16'd0, address, 39'd0, read_tag});
    lnk_rx_valid <= 1'b1;
    lnk_rx_kind <= PACKET_READ;
    lnk_rx_data <= {16'd0, address, 39'd0, read_tag};
  endtask

  task automatic expect_one_answer(int answers_before, string what);
    real deadline;
    deadline = $realtime + 1500.0;
    while (read_waiting && $realtime < deadline) begin
      @(posedge lnk_clk);
    end
    wait_ns(200.0);
    if (read_answers != answers_before + 1) begin
      fail($sformatf("%s was answered %0d times", what, read_answers - answers_before));
    end
    if (read_retries > 0) begin
      $display("%s was answered after %0d retries behind a marker", what, read_retries);
    end
    read_retries = 0;
    read_waiting = 1'b0;
  endtask

  task automatic test_linkreset();
    real deadline;
    int count_before;
    int answers_before;
    set_traffic(100);
    wait_ns(300.0);

    // mid-traffic, with a read in the first link cycle after the release
    case_begin("link_reset_alone");
    for (int i = 0; i < 2; i++) begin
      answers_before = read_answers;
      link_reset(random_real(8.0, 30.0));
      read_at_release(REG_ID);
      @(posedge lnk_clk);
      send_ack(next_seq, current_gen);
      expect_one_answer(answers_before, "a read in the first link cycle after lnk_rst_n");
    end
    read_retry = 1'b0;
    case_end();

    // a link reset takes the close notice out of the FIFO before it is sent
    case_begin("p4_close_after_link_reset");
    confirm_policy = 0;
    checkpoint();
    link_reset(10.0);
    deadline = $realtime + 2500.0;
    while (closes.size() == 0 && $realtime < deadline) begin
      wait_ns(10.0);
    end
    if (closes.size() == 0) begin
      fail("close notice emptied by a link reset was never sent again");
    end
    confirm_policy = 1;
    confirm_closes();
    wait_ns(200.0);
    case_end();

    // the same for the restart notice
    case_begin("p4_restart_after_link_reset");
    confirm_policy = 0;
    core_reset(10.0);
    wait_ns(random_real(0.0, 8.0));
    link_reset(10.0);
    wait_restart(1500.0);
    count_before = restart_count;
    link_reset(10.0);
    wait_ns(500.0);
    if (restart_count == count_before) begin
      fail("unconfirmed restart notice was not resent after a link reset");
    end
    confirm_policy = 1;
    confirm_restart();
    configure();
    case_end();

    // reads sent while each reset is asserted, sent again after the marker
    case_begin("read_during_reset");
    read_retry = 1'b1;
    read_retries = 0;
    answers_before = read_answers;
    fork
      link_reset(40.0);
      begin
        wait_ns(10.0);
        send_read(REG_ID);
      end
    join
    expect_one_answer(answers_before, "a read sent during lnk_rst_n");
    answers_before = read_answers;
    fork
      core_reset(40.0);
      begin
        wait_ns(10.0);
        send_read(REG_ID);
      end
    join
    wait_restart(1500.0);
    expect_one_answer(answers_before, "a read sent during core_rst_n");
    configure();
    case_end();

    // answer waiting in the transmit FIFO when the link reset comes
    case_begin("read_answer_in_reset");
    answers_before = read_answers;
    ready_percent = 0;
    send_read(REG_CTRL);
    wait_ns(60.0);
    link_reset(10.0);
    ready_percent = 100;
    expect_one_answer(answers_before, "a read whose answer a link reset emptied");
    read_retry = 1'b0;
    case_end();
    wait_ns(300.0);
    finish_run();
  endtask

  task automatic test_corereset();
    logic [31:0] value;
    int answers_before;
    set_traffic(100);
    wait_ns(300.0);

    // mid-traffic, with a checkpoint request in the first core cycle and a read in the first link cycle after release
    // an even number of filter writes leaves the configuration toggle at its reset value
    case_begin("core_reset_alone");
    if (filter_writes % 2 != 0) begin
      send_write(REG_CTRL, {24'd0, filter_model.channel_enable});
      wait_ns(FILTER_SETTLE_NS);
    end
    answers_before = read_answers;
    core_reset(random_real(140.0, 170.0));
    read_at_release(REG_ID);
    @(posedge core_clk);
    request_level = 1'b1;
    checkpoint_epoch = 14'd0;
    checkpoint_open = 1'b1;
    wait_restart(1500.0);
    expect_one_answer(answers_before, "a read in the first link cycle after core_rst_n");
    read_retry = 1'b0;
    wait_ns(250.0);
    configure();
    complete_checkpoint(2000.0);
    wait_ns(200.0);
    for (int c = 0; c < 8; c++) begin
      register_read(REG_DROP_CORE + 8'(c), value);
      if (value[7:0] != 8'(drop_exact[c])) begin
        fail($sformatf("DROP_CORE%0d reads %0d, expected %0d", c, value[7:0], drop_exact[c]));
      end
    end
    case_end();

    // a request held high through a core reset closes epoch 0 after release
    case_begin("checkpoint_through_core_reset");
    request_checkpoint();
    wait_ns(2.0);
    core_reset(15.0);
    checkpoint_open = 1'b1;
    checkpoint_epoch = 14'd0;
    wait_restart(1500.0);
    configure();
    complete_checkpoint(2000.0);
    case_end();

    // core reset 0 to 30 link cycles after a NAK
    case_begin("dr4_core_reset_after_nak");
    for (int step = 0; step <= 30; step += 6) begin
      wait_ns(200.0);
      send_nak(current_gen);
      wait_link(step);
      core_reset(10.0);
      wait_restart(1500.0);
      configure();
    end
    wait_ns(300.0);
    case_end();
    finish_run();

    drop_count_clear();
    finish_run();

    switch_after_short_reset();
    finish_run();
  endtask

  task automatic test_generation();
    logic [7:0] old_gen;
    logic [7:0] older_gen;
    logic [31:0] head;
    logic [31:0] ignored_before;
    logic [31:0] value;
    int markers_before;
    int delivered_before;
    int stale;

    // restart, read data and close flits of generation 1 against their reference vectors
    case_begin("reference_status");
    core_reset(20.0);
    wait_restart(1500.0);
    configure();
    register_read(REG_ID, value);
    checkpoint();
    wait_ns(100.0);
    if (!status_vector_seen(KIND_STATUS, STATUS_READ_DATA, 8'd1)) begin
      fail("read data of ID in generation 1 differs from its reference flit");
    end
    if (!status_vector_seen(KIND_STATUS, STATUS_CLOSE, 8'd1)) begin
      fail("close of epoch 0 with B = 0 in generation 1 differs from its reference flit");
    end
    case_end();
    set_traffic(100);
    wait_ns(300.0);

    // stale ACKs of the old generation for 1 us after a core reset, then a NAK
    case_begin("dr7_stale_acks");
    old_gen = current_gen;
    core_reset(20.0);
    wait_restart(1500.0);
    ack_policy = 0;
    configure();
    register_read(REG_ACK_IGNORED, ignored_before);
    stale = 0;
    for (int i = 0; i < 25; i++) begin
      send_ack(next_seq, old_gen);
      stale++;
      wait_ns(40.0);
    end
    register_read(REG_HEAD, head);
    if (head != 32'd0) begin
      fail($sformatf("HEAD moved to %0d on ACKs of the old generation", head));
    end
    expect_register(REG_ACK_IGNORED, 32'hFFFFFFFF, ignored_before + 32'(stale));
    markers_before = markers;
    send_nak(current_gen);
    wait_ns(300.0);
    if (markers == markers_before) begin
      fail("no replay marker after the NAK that follows stale ACKs");
    end
    ack_policy = 1;
    send_ack(next_seq, current_gen);
    wait_ns(300.0);
    case_end();

    // ACKs in consecutive packets: a repeat and a step back are ignored and counted
    case_begin("ack_back_to_back");
    ack_policy = 0;
    wait_ns(200.0);
    for (int i = 0; i < 4; i++) begin
      logic [31:0] held;
      held = next_seq;
      register_read(REG_ACK_IGNORED, ignored_before);
      send_ack(held, current_gen);
      send_ack(held, current_gen);
      send_ack(held - 32'd3, current_gen);
      wait_ns(60.0);
      expect_register(REG_HEAD, 32'hFFFFFFFF, held);
      expect_register(REG_ACK_IGNORED, 32'hFFFFFFFF, ignored_before + 32'd2);
      wait_ns(40.0);
    end
    ack_policy = 1;
    send_ack(next_seq, current_gen);
    wait_ns(100.0);
    case_end();

    // a NAK of the old generation still replays
    case_begin("p3_old_generation_nak");
    old_gen = current_gen;
    core_reset(15.0);
    wait_restart(1500.0);
    configure();
    wait_ns(200.0);
    markers_before = markers;
    send_nak(old_gen);
    wait_ns(300.0);
    if (markers == markers_before) begin
      fail("NAK of the old generation did not replay");
    end
    case_end();

    // two core resets, then an ACK of the generation two resets back
    case_begin("p6_two_core_resets");
    older_gen = current_gen;
    core_reset(12.0);
    wait_ns(random_real(20.0, 60.0));
    core_reset(12.0);
    wait_restart(1500.0);
    ack_policy = 0;
    configure();
    wait_ns(300.0);
    register_read(REG_ACK_IGNORED, ignored_before);
    send_ack(next_seq, older_gen);
    register_read(REG_HEAD, head);
    if (head != 32'd0) begin
      fail($sformatf("HEAD moved to %0d on an ACK from two generations back", head));
    end
    expect_register(REG_ACK_IGNORED, 32'hFFFFFFFF, ignored_before + 32'd1);
    ack_policy = 1;
    send_ack(next_seq, current_gen);
    case_end();

    // core reset against a checkpoint in progress
    case_begin("checkpoint_abandoned");
    wait_ns(200.0);
    request_checkpoint();
    @(posedge core_clk);
    core_reset(12.0);
    @(posedge core_clk);
    request_level = 1'b0;
    checkpoint_open = 1'b0;
    wait_restart(1500.0);
    configure();
    wait_ns(300.0);
    if (sb_ckpt_ack !== 1'b0) begin
      fail("sb_ckpt_ack rose for a checkpoint abandoned by a core reset");
    end
    checkpoint();
    case_end();

    // two core resets before a restart notice goes out, with the link up and then held
    case_begin("restart_twice");
    for (int held = 0; held < 2; held++) begin
      old_gen = current_gen;
      confirm_policy = 0;
      fork
        if (held == 1) begin
          link_reset(60.0);
        end
        begin
          wait_ns(5.0);
          core_reset(12.0);
          wait_ns(15.0);
          core_reset(12.0);
        end
      join
      wait_restart(1500.0);
      if (current_gen != gen_last_released) begin
        fail($sformatf("generation after two core resets is %0d, expected %0d", current_gen, gen_last_released));
      end
      if (held == 0 && current_gen != old_gen + 8'd2) begin
        fail($sformatf("two core resets with the link up moved the generation from %0d to %0d", old_gen, current_gen));
      end
      if (held == 1 && current_gen != gen_base) begin
        fail($sformatf("core resets under lnk_rst_n left generation %0d, expected %0d as after power-up", current_gen, gen_base));
      end

      // records are logged but held, and ACKs are ignored, until the confirmation
      configure();
      delivered_before = records_delivered;
      register_read(REG_ACK_IGNORED, ignored_before);
      send_ack(32'd1, current_gen);
      send_ack(32'd1, old_gen);
      wait_ns(300.0);
      if (records_delivered != delivered_before) begin
        fail("records sent while the restart notice is unconfirmed");
      end
      expect_register(REG_HEAD, 32'hFFFFFFFF, 32'd0);
      expect_register(REG_ACK_IGNORED, 32'hFFFFFFFF, ignored_before + 32'd2);
      confirm_policy = 1;
      confirm_restart();
      wait_ns(300.0);
      if (records_delivered == delivered_before) begin
        fail("no record delivered after the restart notice was confirmed");
      end
    end
    case_end();
    finish_run();
  endtask

  task automatic wait_credits(int c);
    real deadline;
    deadline = $realtime + 200.0;
    while (credits[c] < credit_limit && $realtime < deadline) begin
      @(posedge mc_clk[c]);
    end
    if (credits[c] < credit_limit) begin
      fail($sformatf("channel %0d holds %0d credits 200 ns after its mc reset", c, credits[c]));
    end
  endtask

  task automatic wait_log_full();
    logic [31:0] status;
    real deadline;
    deadline = $realtime + 4000.0;
    status = 32'd0;
    while (status[9:0] != 10'd512 && $realtime < deadline) begin
      wait_ns(200.0);
      register_read(REG_STATUS, status);
    end
    if (status[9:0] != 10'd512) begin
      fail($sformatf("STATUS shows %0d records held, the log did not fill behind withheld ACKs", status[9:0]));
    end
  endtask

  // Each channel in turn sends one to six lines back to back behind a full
  // log, and its mc_rst_n is asserted d mc_clk cycles and 0.3 ns after the
  // last beat 1 is taken, four times with d = c, c + 2, c + 4 and c + 6
  // (modulo 8). Every channel thus has one reset with lines still in its
  // capture and SEC-DED stages and one with a pointer step still crossing.
  // No record is granted meanwhile, so every line that the channel sent
  // since the log filled is lost, and the close must count each.
  task automatic mc_reset_lines_in_flight();
    int expected;
    int lines;
    int delivered_before;
    int delay;
    case_begin("mc_reset_lines_in_flight");
    for (int c = 0; c < 8; c++) begin
      ack_policy = 0;
      set_traffic(100);
      wait_log_full();
      traffic_percent[c] = 0;
      wait_drivers_idle();
      wait_link_idle(60.0);
      if (credits[c] != 0) begin
        fail($sformatf("channel %0d holds %0d credits behind a full log", c, credits[c]));
      end

      // the first reset empties the channel
      delivered_before = delivered_by_channel[c];
      expected = scoreboard[c].size();
      mc_reset(c, random_real(4.0, 7.0));
      for (int round = 0; round < 4; round++) begin
        wait_credits(c);
        lines = 1 + random_below(6);
        send_requests[c] = lines;
        do begin
          @(negedge mc_clk[c]);
        end while (send_requests[c] > 0 || beat1_pending[c]);
        delay = (c + 2 * round) % 8;
        wait_ns(0.5 * MC_PERIOD + real'(delay) * MC_PERIOD + 0.3);
        mc_reset_pulse(c, random_real(4.0, 7.0));
        expected += lines;
      end
      wait_credits(c);

      // acknowledge everything and close
      discard_exact[c] = expected - (delivered_by_channel[c] - delivered_before);
      $display("%0.3f channel %0d lost %0d lines behind the full log", $realtime, c, expected);
      ack_policy = 1;
      send_ack(next_seq, current_gen);
      checkpoint();
      wait_closes_confirmed();
      if (delivered_by_channel[c] != delivered_before) begin
        fail($sformatf("%0d lines that channel %0d sent behind the full log reached the link after its mc resets",
                       delivered_by_channel[c] - delivered_before, c));
      end
    end
    case_end();
  endtask

  // Channel 6 holds two records before its switch and two after it behind a
  // full log when a 4 ns mc reset discards all four. The head passes the
  // switch while the FIFO is emptied, and the reset has left the partition's
  // synchronizer before the last discard, so the channel must acknowledge
  // when the discarding ends and this close must count all four lines.
  task automatic mc_reset_across_switch();
    int c;
    c = 6;
    case_begin("mc_reset_across_switch");
    ack_policy = 0;
    set_traffic(100);
    traffic_percent[c] = 0;
    wait_log_full();
    wait_drivers_idle();
    wait_link_idle(60.0);
    if (credits[c] != credit_limit) begin
      fail($sformatf("channel %0d holds %0d credits with its FIFO empty, expected %0d", c, credits[c], credit_limit));
    end

    // two lines before the switch and two after it
    send_requests[c] = 2;
    wait_drivers_idle();
    wait_ns(30.0);
    request_checkpoint();
    wait_ns(60.0);
    send_requests[c] = 2;
    wait_drivers_idle();
    wait_ns(30.0);

    discard_exact[c] = 4;
    mc_reset(c, 4.0);
    wait_ns(100.0);
    if (sb_ckpt_ack !== 1'b0) begin
      fail("checkpoint completed while the log was full, so the case was not reached");
    end
    ack_policy = 1;
    send_ack(next_seq, current_gen);
    complete_checkpoint(4000.0);
    wait_closes_confirmed();
    case_end();
  endtask

  // In the first mc reset of channel 6 after a core reset, five records wait
  // behind a full log and the reset lasts 1.5 ns. The line sent on the first
  // credit after it is written about 11 ns after the reset edge, while the
  // five are discarded until about 13 ns. The request is timed so that the
  // partition sees the switch about 9.5 ns after the edge and its write side
  // takes it after that line. The line belongs to the closing epoch, so the
  // channel must not acknowledge until it has been granted.
  localparam real SHORT_RESET_NS = 1.5;
  localparam real SHORT_RESET_REQUEST_NS = 7.5;

  task automatic switch_after_short_reset();
    real deadline;
    int c;
    c = 6;
    case_begin("switch_after_short_reset");
    set_traffic(0);
    wait_drivers_idle();
    core_reset(20.0);
    wait_restart(1500.0);
    configure();

    ack_policy = 0;
    set_traffic(100);
    traffic_percent[c] = 0;
    wait_log_full();
    wait_drivers_idle();
    wait_link_idle(60.0);
    if (credits[c] != credit_limit) begin
      fail($sformatf("channel %0d holds %0d credits with its FIFO empty, expected %0d", c, credits[c], credit_limit));
    end
    send_requests[c] = 5;
    wait_drivers_idle();
    wait_ns(30.0);

    // reset 0.3 ns after an mc_clk edge, so that exactly one edge falls inside it
    discard_exact[c] = 5;
    @(posedge mc_clk[c]);
    wait_ns(0.3);
    fork
      mc_reset_pulse(c, SHORT_RESET_NS);
      begin
        wait_ns(0.1);
        send_requests[c] = 1;
        wait_ns(SHORT_RESET_REQUEST_NS - 0.1);
        request_checkpoint();
      end
    join
    wait_drivers_idle();
    if (first_line_time[c] < 0.0 || first_line_time[c] - mc_reset_time[c] > SHORT_RESET_NS + 4.0 * MC_PERIOD) begin
      fail($sformatf("channel %0d sent its first line %0.3f ns after the reset, so the case was not reached", c, first_line_time[c] - mc_reset_time[c]));
    end
    wait_ns(100.0);
    if (sb_ckpt_ack !== 1'b0) begin
      fail("checkpoint completed while the log was full, so the case was not reached");
    end
    ack_policy = 1;
    send_ack(next_seq, current_gen);
    complete_checkpoint(4000.0);
    wait_closes_confirmed();
    deadline = $realtime + 1000.0;
    while (required_waiting(c) > 0 && $realtime < deadline) begin
      wait_ns(10.0);
    end
    if (required_waiting(c) > 0) begin
      fail($sformatf("the line that channel %0d sent after its reset never arrived", c));
    end
    case_end();
  endtask

  // All channels busy. After an ACK and a NAK the standby holds 200 records
  // for replay, the link stalls one to four replayed frames later, and an ACK
  // of everything it holds arrives during the stall. The arbiter then refills
  // the released slots, and a record that the packer has started must still
  // go out as it was logged.
  task automatic ack_past_replay_in_stall();
    real deadline;
    logic [31:0] start;
    logic [31:0] expected;
    int target;
    int replayed;
    int frames_before;
    int markers_before;
    set_traffic(100);
    wait_ns(300.0);
    case_begin("ack_past_replay_in_stall");
    for (int round = 0; round < 16; round++) begin
      send_ack(next_seq, current_gen);
      ack_policy = 0;
      start = next_seq;
      target = 208 + random_below(80);
      deadline = $realtime + 3000.0;
      while (int'(next_seq - start) < target && $realtime < deadline) begin
        @(posedge lnk_clk);
      end
      expected = next_seq;
      markers_before = markers;
      send_ack(expected - 32'd200, current_gen);
      send_nak(current_gen);
      while (markers == markers_before && $realtime < deadline) begin
        @(posedge lnk_clk);
      end
      frames_before = frames;
      replayed = 1 + random_below(4);
      while (frames < frames_before + replayed && $realtime < deadline) begin
        @(posedge lnk_clk);
      end
      if ($realtime >= deadline) begin
        fail($sformatf("round %0d: %0d replayed frames did not arrive, so the case was not reached", round, replayed));
      end

      // The stall point steps through the 21 flits of a frame, so that the
      // packer stops in a different row of a record each round.
      wait_link((4 * round) % 21);
      ready_percent = 0;
      wait_ns(random_real(30.0, 90.0));
      send_ack(expected, current_gen);
      wait_ns(1500.0);
      ready_percent = 100;
      wait_ns(300.0);
    end
    ack_policy = 1;
    send_ack(next_seq, current_gen);
    case_end();
  endtask

  // The log is full and every FIFO behind it holds records. With the link
  // held, a NAK sets the replay point to the head, and a late ACK moves the
  // head past it before the packer can jump. A checkpoint then completes with
  // B more than 512 records ahead of the replay point, and its close must
  // still wait for the frame that ends at B.
  task automatic close_after_replayed_frames();
    logic [31:0] head;
    int acked_before;
    case_begin("close_after_replayed_frames");
    close_order_checked = 1'b1;
    for (int round = 0; round < 6; round++) begin
      head = next_seq;
      ack_policy = 0;
      set_traffic(100);
      wait_log_full();
      set_traffic(0);
      wait_drivers_idle();
      wait_link_idle(60.0);
      if (next_seq != head + 32'd512) begin
        fail($sformatf("round %0d: %0d records arrived from record %0d with ACKs withheld, expected 512", round, next_seq - head, head));
      end

      ready_percent = 0;
      wait_link(2);
      // the marker and replayed frames fill the transmit FIFO, and the packer stops
      send_nak(current_gen);
      wait_ns(random_real(150.0, 250.0));
      send_ack(head + 32'(56 + random_below(40)), current_gen);
      while (packet_queue.size() > 0) begin
        @(negedge lnk_clk);
      end
      wait_ns(random_real(2.0, 8.0));
      acked_before = checkpoints_acked;
      checkpoint();
      ready_percent = 100;
      wait_closes_confirmed();
      if (checkpoints_acked != acked_before + 1) begin
        fail($sformatf("round %0d: the checkpoint did not complete while the link was held", round));
      end
      ack_policy = 1;
      send_ack(next_seq, current_gen);
      wait_ns(100.0);
    end
    close_order_checked = 1'b0;
    case_end();
  endtask

  // Five lines of every channel are dropped in a core reset, and each
  // channel's mc reset then clears its count while a read of DROP_CORE is on
  // its way. The reset is swept across the cycle in which the read samples
  // the count. Every read must return a count from 5 down to 0, and because
  // the count steps down once per mc_clk cycle, some reads must fall between.
  task automatic drop_count_clear();
    real deadline;
    real offset;
    logic [7:0] value;
    int old_reads;
    int zero_reads;
    int other_reads;
    set_traffic(0);
    wait_drivers_idle();
    case_begin("drop_count_clear");

    // Earlier core resets leave counts of up to 255, which step back to zero
    // in at most 320 ns.
    for (int c = 0; c < 8; c++) begin
      mc_reset(c, 4.0);
    end
    wait_ns(400.0);
    for (int c = 0; c < 8; c++) begin
      expect_register(REG_DROP_CORE + 8'(c), 32'h000000FF, 32'd0);
    end

    old_reads = 0;
    zero_reads = 0;
    other_reads = 0;
    for (int round = 0; round < DROP_ROUNDS; round++) begin
      fork
        core_reset(40.0);
        begin
          wait_ns(8.0);
          for (int c = 0; c < 8; c++) begin
            send_requests[c] = 5;
          end
        end
      join
      wait_drivers_idle();
      wait_restart(1500.0);
      configure();
      for (int c = 0; c < 8; c++) begin
        if (drop_certain[c] != 5) begin
          fail($sformatf("channel %0d: %0d of five lines fell certainly inside the core reset, so the case was not reached", c, drop_certain[c]));
        end
        expect_register(REG_DROP_CORE + 8'(c), 32'h000000FF, 32'(drop_exact[c]));
      end

      // each channel alone, the reset a little later each time
      for (int c = 0; c < 8; c++) begin
        offset = DROP_OFFSET_FIRST + DROP_OFFSET_STEP * real'(8 * round + c);
        @(negedge lnk_clk);
        fork
          begin
            wait_ns(DROP_LEAD_NS);
            send_read(REG_DROP_CORE + 8'(c));
          end
          begin
            wait_ns(DROP_LEAD_NS + offset);
            mc_reset_pulse(c, 4.0);
          end
        join
        deadline = $realtime + 1000.0;
        while (read_waiting && $realtime < deadline) begin
          @(posedge lnk_clk);
        end
        if (read_waiting) begin
          fail($sformatf("no read data for DROP_CORE%0d", c));
          read_waiting = 1'b0;
        end
        value = read_value[7:0];
        if (value > 8'd5) begin
          fail($sformatf("DROP_CORE%0d read %0d while its mc reset cleared a count of 5", c, value));
        end
        if (value == 8'd5) begin
          old_reads++;
        end else if (value == 8'd0) begin
          zero_reads++;
        end else begin
          other_reads++;
        end
        if (verbose > 0) begin
          $display("%0.3f DROP_CORE%0d read %0d with the reset %0.2f ns after the read", $realtime, c, value, offset);
        end
        wait_credits(c);
        wait_ns(40.0);
        expect_register(REG_DROP_CORE + 8'(c), 32'h000000FF, 32'd0);
      end
    end
    $display("reads across the clearing: %0d of the old count, %0d between, %0d of zero", old_reads, other_reads, zero_reads);
    if (old_reads == 0 || zero_reads == 0) begin
      fail("the reads did not span the clearing of the count, so the case was not reached");
    end else if (other_reads == 0) begin
      fail("no read returned a count between 5 and 0, so the count was cleared in one step");
    end
    case_end();
  endtask

  // MAIN

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("verbose=%d", verbose));
    void'($value$plusargs("period_ns=%f", core_period));
    random_state = 64'h9E3779B97F4A7C15 ^ (64'(seed) * 64'h2545F4914F6CDD1D);
    for (int i = 0; i < 8; i++) begin
      void'(random64());
    end
    core_phase = random_real(0.0, core_period);
    link_phase = random_real(0.0, LINK_PERIOD);
    scan_phase = random_real(0.0, SCAN_PERIOD);
    for (int c = 0; c < 8; c++) begin
      first_credit_time[c] = -1.0;
      first_line_time[c] = -1.0;
      edges_since_core_release[c] = 1000;
      drop_exact[c] = 0;
      discard_bound[c] = 0;
      discard_exact[c] = -1;
      mc_reset_time[c] = -1000.0;
      floor_unsure[c] = 1'b0;
      reset_beats[c] = 1'b0;
      mc_phase[c] = random_real(0.0, MC_PERIOD);
      traffic_percent[c] = 0;
      send_requests[c] = 0;
      beat1_pending[c] = 1'b0;
      credits[c] = 0;
    end
    $display("test %s, seed %0d, core_clk period %0.3f ns", test_name, seed, core_period);

    default_filter = '0;
    default_filter.channel_enable = 8'hFF;
    default_filter.range_enable = 4'b1111;
    default_filter.base[0] = 34'h0_0000_1000;
    default_filter.limit[0] = 34'h0_0FFF_FFFF;
    default_filter.base[1] = 34'h1_2345_0000;
    default_filter.limit[1] = 34'h1_2345_FFFF;
    default_filter.base[2] = 34'h3_FFFF_F000;
    default_filter.limit[2] = 34'h3_FFFF_FFFF;
    default_filter.base[3] = 34'h2_0000_0000;
    default_filter.limit[3] = 34'h2_0000_0000;
    filter_model = '0;
    filter_sets.push_back(filter_model);
    filter_times.push_back(0.0);

    check_codes();
    if (test_name == "checkpoint") begin
      watchdog_ns = CHECKPOINT_WATCHDOG_NS;
    end else if (test_name == "replay") begin
      watchdog_ns = REPLAY_WATCHDOG_NS;
    end
    clocks_ready = 1'b1;
    start_up();

    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "checkpoint": test_checkpoint();
      "replay": test_replay();
      "logfull": test_logfull();
      "credits": test_credits();
      "config": test_config();
      "mcreset": test_mcreset();
      "linkreset": test_linkreset();
      "corereset": test_corereset();
      "generation": test_generation();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
