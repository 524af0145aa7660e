// Four-state check that no top output is unknown once the resets are released.
`timescale 1ns/1ps

module wlr_xprop_tb;

  localparam real CORE_PERIOD = 0.889;
  localparam real MC_PERIOD = 1.25;
  localparam real LINK_PERIOD = 1.0;
  localparam real SCAN_PERIOD = 10.0;
  localparam real RESET_NS = 20.0;
  localparam real RUN_NS = 1000.0;

  // CLOCKS

  reg       core_clk = 1'b0;
  reg [7:0] mc_clk = 8'd0;
  reg       lnk_clk = 1'b0;
  reg       scan_clk = 1'b0;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(LINK_PERIOD / 2) lnk_clk = ~lnk_clk;
  always #(SCAN_PERIOD / 2) scan_clk = ~scan_clk;

  // Each controller clock starts at its own phase.
  genvar port;

  generate
    for (port = 0; port < 8; port = port + 1) begin : g_mc_clock
      initial begin
        #(0.13 * port);
        forever #(MC_PERIOD / 2) mc_clk[port] = ~mc_clk[port];
      end
    end
  endgenerate

  // DUT

  reg          core_rst_n = 1'b0;
  reg  [7:0]   mc_rst_n = 8'd0;
  reg          lnk_rst_n = 1'b0;
  reg  [7:0]   snp_valid = 8'd0;
  reg  [7:0]   snp_first = 8'd0;
  reg  [39:0]  snp_addr [0:7];
  reg  [255:0] snp_data [0:7];
  wire [7:0]   snp_credit;
  wire         lnk_tx_valid;
  wire [1:0]   lnk_tx_kind;
  wire [255:0] lnk_tx_flit;
  reg          sb_ckpt_req = 1'b0;
  wire         sb_ckpt_ack;
  wire [13:0]  sb_epoch;
  wire [34:0]  scan_out;

  wlr_top dut (
    .core_clk     (core_clk),
    .mc_clk0      (mc_clk[0]),
    .mc_clk1      (mc_clk[1]),
    .mc_clk2      (mc_clk[2]),
    .mc_clk3      (mc_clk[3]),
    .mc_clk4      (mc_clk[4]),
    .mc_clk5      (mc_clk[5]),
    .mc_clk6      (mc_clk[6]),
    .mc_clk7      (mc_clk[7]),
    .lnk_clk      (lnk_clk),
    .scan_clk     (scan_clk),
    .core_rst_n   (core_rst_n),
    .mc_rst_n0    (mc_rst_n[0]),
    .mc_rst_n1    (mc_rst_n[1]),
    .mc_rst_n2    (mc_rst_n[2]),
    .mc_rst_n3    (mc_rst_n[3]),
    .mc_rst_n4    (mc_rst_n[4]),
    .mc_rst_n5    (mc_rst_n[5]),
    .mc_rst_n6    (mc_rst_n[6]),
    .mc_rst_n7    (mc_rst_n[7]),
    .lnk_rst_n    (lnk_rst_n),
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
    .lnk_tx_valid (lnk_tx_valid),
    .lnk_tx_kind  (lnk_tx_kind),
    .lnk_tx_flit  (lnk_tx_flit),
    .lnk_tx_ready (1'b1),
    .lnk_rx_valid (1'b0),
    .lnk_rx_kind  (2'd0),
    .lnk_rx_data  (64'd0),
    .sb_ckpt_req  (sb_ckpt_req),
    .sb_ckpt_ack  (sb_ckpt_ack),
    .sb_epoch     (sb_epoch),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (35'd0),
    .scan_out     (scan_out)
  );

  // OUTPUT CHECKS
  // Every output is sampled at each falling edge of its own clock from the
  // release on. The reduction XOR of a bus is X when any bit is X or Z. The
  // flit register has no reset, so lnk_tx_flit is judged only while
  // lnk_tx_valid is 1.

  reg     released = 1'b0;
  reg     single_resets = 1'b0;
  integer unknown = 0;
  integer samples = 0;

  // CONDITION CHECKS
  // The make file runs the bench on a copy of the RTL in which every if
  // condition and case select reports an unknown value while checking is set
  // (scripts/xprop_conditions.tcl).

  reg     checking = 1'b0;
  integer conditions_checked = 0;
  integer unknown_conditions = 0;

  task check;
    input [8*16-1:0] name;
    input            value;
    begin
      samples = samples + 1;
      if (value !== 1'b0 && value !== 1'b1) begin
        if (unknown < 10) begin
          $display("XPROP FAIL: %0s is unknown at %0.3f ns", name, $realtime);
        end
        unknown = unknown + 1;
      end
    end
  endtask

  generate
    for (port = 0; port < 8; port = port + 1) begin : g_credit_check
      localparam [7:0] DIGIT = 8'h30 + port;

      always @(negedge mc_clk[port]) begin
        if (released) begin
          check({"snp", DIGIT, "_credit"}, snp_credit[port]);
        end
      end
    end
  endgenerate

  always @(negedge lnk_clk) begin
    if (released) begin
      check("lnk_tx_valid", lnk_tx_valid);
      check("lnk_tx_kind", ^lnk_tx_kind);
      if (lnk_tx_valid === 1'b1) begin
        check("lnk_tx_flit", ^lnk_tx_flit);
      end
    end
  end

  always @(negedge core_clk) begin
    if (released) begin
      check("sb_ckpt_ack", sb_ckpt_ack);
      check("sb_epoch", ^sb_epoch);
      check("scan_out", ^scan_out);
    end
  end

  // ACTIVITY

  integer credits = 0;
  integer flits = 0;
  reg     acknowledged = 1'b0;

  generate
    for (port = 0; port < 8; port = port + 1) begin : g_credit_count
      always @(negedge mc_clk[port]) begin
        if (snp_credit[port] === 1'b1) begin
          credits = credits + 1;
        end
      end
    end
  endgenerate

  always @(posedge lnk_clk) begin
    if (released && lnk_tx_valid === 1'b1) begin
      flits = flits + 1;
    end
    if (sb_ckpt_ack === 1'b1) begin
      acknowledged = 1'b1;
    end
  end

  // TRAFFIC
  // Each port sends one line once it holds a credit. The channels are still
  // disabled from reset, so every line is filtered and its credit returns.

  generate
    for (port = 0; port < 8; port = port + 1) begin : g_snoop
      localparam [7:0] INDEX = port;

      initial begin
        snp_addr[port] = 40'd0;
        snp_data[port] = 256'd0;
        wait (released);
        @(posedge snp_credit[port]);
        @(negedge mc_clk[port]);
        snp_valid[port] = 1'b1;
        snp_first[port] = 1'b1;
        snp_addr[port] = {INDEX, 32'h0000_1000};
        snp_data[port] = {8{INDEX + 8'h51, 24'h00a5c3}};
        @(negedge mc_clk[port]);
        snp_first[port] = 1'b0;
        snp_data[port] = ~snp_data[port];
        @(negedge mc_clk[port]);
        snp_valid[port] = 1'b0;
      end
    end
  endgenerate

  initial begin
    #(RESET_NS);
    core_rst_n = 1'b1;
    mc_rst_n = 8'hff;
    lnk_rst_n = 1'b1;
    released = 1'b1;
    checking = 1'b1;

    // One checkpoint handshake on core_clk
    #(100.0);
    @(negedge core_clk);
    sb_ckpt_req = 1'b1;
    while (sb_ckpt_ack !== 1'b1 && $realtime < RUN_NS) begin
      @(negedge core_clk);
    end
    sb_ckpt_req = 1'b0;

    // Each domain's reset alone, outputs still checked throughout
    #(100.0);
    mc_rst_n[3] = 1'b0;
    #(6.0);
    mc_rst_n[3] = 1'b1;
    #(150.0);
    lnk_rst_n = 1'b0;
    #(6.0);
    lnk_rst_n = 1'b1;
    #(150.0);
    core_rst_n = 1'b0;
    #(6.0);
    core_rst_n = 1'b1;
    single_resets = 1'b1;
  end

  initial begin
    #(RESET_NS + RUN_NS);
    $display("XPROP NOTE: %0d credits returned, %0d flits sent, checkpoint %0s, single resets %0s", credits, flits,
             acknowledged ? "acknowledged" : "not acknowledged", single_resets ? "applied" : "not applied");
    if (!single_resets) begin
      $display("XPROP FAIL: the run ended before every single reset was applied");
      unknown = unknown + 1;
    end
    if (unknown != 0 || samples == 0) begin
      $display("XPROP FAIL: %0d of %0d samples unknown", unknown, samples);
    end
    if (unknown_conditions != 0 || conditions_checked == 0) begin
      $display("XPROP FAIL: %0d of %0d evaluations of an if condition or case select unknown", unknown_conditions,
               conditions_checked);
    end
    if (unknown != 0 || samples == 0 || unknown_conditions != 0 || conditions_checked == 0) begin
      $fatal(1);
    end
    $display("XPROP PASS: %0d samples of every top output and %0d evaluations of if conditions and case selects, none unknown, over %0.0f ns after reset",
             samples, conditions_checked, RUN_NS);
    $finish;
  end

endmodule
