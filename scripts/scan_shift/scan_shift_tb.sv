// Shift test of every scan chain of the top netlist with its partitions.
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 35;
  localparam int PART_CHAINS = 4;
  localparam int WINDOW = 256;  // bits compared once a chain is flushed
  localparam real SCAN_PERIOD = 10.0;

  // DUT PORTS

  logic        scan_clk = 1'b0;
  logic [34:0] scan_in = '0;
  wire  [34:0] scan_out;

  // Every functional input takes a new random value at each falling scan
  // clock edge of the shift, and every chain must still deliver its pattern
  // with its exact length: no D pin captures a functional input while
  // scan_en is high. The mode files of both levels drop the hold checks from
  // these ports in shift for that reason.
  logic [7:0]   snp_valid = '0;
  logic [7:0]   snp_first = '0;
  logic [39:0]  snp_addr [8];
  logic [255:0] snp_data [8];
  logic         lnk_tx_ready = 1'b0;
  logic         lnk_rx_valid = 1'b0;
  logic [1:0]   lnk_rx_kind = '0;
  logic [63:0]  lnk_rx_data = '0;
  logic         sb_ckpt_req = 1'b0;

  task automatic scramble_inputs();
    snp_valid = 8'($urandom);
    snp_first = 8'($urandom);
    for (int part = 0; part < 8; part++) begin
      snp_addr[part] = {8'($urandom), $urandom};
      for (int word = 0; word < 8; word++) begin
        snp_data[part][word * 32 +: 32] = $urandom;
      end
    end
    lnk_tx_ready = 1'($urandom);
    lnk_rx_valid = 1'($urandom);
    lnk_rx_kind = 2'($urandom);
    lnk_rx_data = {$urandom, $urandom};
    sb_ckpt_req = 1'($urandom);
  endtask

  wlr_top dut (
    .core_clk    (1'b0),
    .mc_clk0     (1'b0),
    .mc_clk1     (1'b0),
    .mc_clk2     (1'b0),
    .mc_clk3     (1'b0),
    .mc_clk4     (1'b0),
    .mc_clk5     (1'b0),
    .mc_clk6     (1'b0),
    .mc_clk7     (1'b0),
    .lnk_clk     (1'b0),
    .scan_clk    (scan_clk),
    .core_rst_n  (1'b1),
    .mc_rst_n0   (1'b1),
    .mc_rst_n1   (1'b1),
    .mc_rst_n2   (1'b1),
    .mc_rst_n3   (1'b1),
    .mc_rst_n4   (1'b1),
    .mc_rst_n5   (1'b1),
    .mc_rst_n6   (1'b1),
    .mc_rst_n7   (1'b1),
    .lnk_rst_n   (1'b1),
    .snp0_valid  (snp_valid[0]),
    .snp0_first  (snp_first[0]),
    .snp0_addr   (snp_addr[0]),
    .snp0_data   (snp_data[0]),
    .snp0_credit (),
    .snp1_valid  (snp_valid[1]),
    .snp1_first  (snp_first[1]),
    .snp1_addr   (snp_addr[1]),
    .snp1_data   (snp_data[1]),
    .snp1_credit (),
    .snp2_valid  (snp_valid[2]),
    .snp2_first  (snp_first[2]),
    .snp2_addr   (snp_addr[2]),
    .snp2_data   (snp_data[2]),
    .snp2_credit (),
    .snp3_valid  (snp_valid[3]),
    .snp3_first  (snp_first[3]),
    .snp3_addr   (snp_addr[3]),
    .snp3_data   (snp_data[3]),
    .snp3_credit (),
    .snp4_valid  (snp_valid[4]),
    .snp4_first  (snp_first[4]),
    .snp4_addr   (snp_addr[4]),
    .snp4_data   (snp_data[4]),
    .snp4_credit (),
    .snp5_valid  (snp_valid[5]),
    .snp5_first  (snp_first[5]),
    .snp5_addr   (snp_addr[5]),
    .snp5_data   (snp_data[5]),
    .snp5_credit (),
    .snp6_valid  (snp_valid[6]),
    .snp6_first  (snp_first[6]),
    .snp6_addr   (snp_addr[6]),
    .snp6_data   (snp_data[6]),
    .snp6_credit (),
    .snp7_valid  (snp_valid[7]),
    .snp7_first  (snp_first[7]),
    .snp7_addr   (snp_addr[7]),
    .snp7_data   (snp_data[7]),
    .snp7_credit (),
    .lnk_tx_valid (),
    .lnk_tx_kind (),
    .lnk_tx_flit (),
    .lnk_tx_ready (lnk_tx_ready),
    .lnk_rx_valid (lnk_rx_valid),
    .lnk_rx_kind (lnk_rx_kind),
    .lnk_rx_data (lnk_rx_data),
    .sb_ckpt_req (sb_ckpt_req),
    .sb_ckpt_ack (),
    .sb_epoch    (),
    .test_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  always #(SCAN_PERIOD / 2) scan_clk = ~scan_clk;

  // SHIFT

  int part_flops;
  int top_flops;
  int cycles;
  bit [CHAINS-1:0] pattern [];
  bit [CHAINS-1:0] seen [];

  // Chain c of N flops shows at cycle t + N the bit that entered at cycle t,
  // inverted when N is odd. The search takes the first delay and polarity
  // under which every bit after the flush matches.
  function automatic int delay_of(int chain, output bit inverted);
    for (int delay = 0; delay <= cycles - WINDOW; delay++) begin
      bit polarity = seen[delay][chain] ^ pattern[0][chain];
      bit match = 1'b1;
      for (int t = delay; t < cycles; t++) begin
        if (seen[t][chain] != (pattern[t - delay][chain] ^ polarity)) begin
          match = 1'b0;
          break;
        end
      end
      if (match) begin
        inverted = polarity;
        return delay;
      end
    end
    inverted = 1'b0;
    return -1;
  endfunction

  function automatic string chain_name(int chain);
    if (chain < 8 * PART_CHAINS) begin
      return $sformatf("u_part%0d chain %0d", chain / PART_CHAINS, chain % PART_CHAINS);
    end
    return $sformatf("top chain %0d", chain);
  endfunction

  // CHECKS

  int length [CHAINS];
  bit inverted [CHAINS];
  int failures = 0;

  task automatic fail(string message);
    $display("SCAN FAIL: %s", message);
    failures++;
  endtask

  initial begin
    int seed = 1;
    int total;
    bit complete;

    if (!$value$plusargs("part_flops=%d", part_flops) || !$value$plusargs("top_flops=%d", top_flops)) begin
      $fatal(1, "SCAN FAIL: +part_flops and +top_flops must give the scan flop count of each netlist");
    end
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    cycles = (part_flops > top_flops ? part_flops : top_flops) + WINDOW;
    pattern = new[cycles];
    seen = new[cycles];

    for (int t = 0; t < cycles; t++) begin
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[t][chain] = 1'($urandom);
      end
      scan_in = pattern[t];
      scramble_inputs();
      #1;
      seen[t] = scan_out;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = delay_of(chain, inverted[chain]);
      if (length[chain] < 0) begin
        fail($sformatf("%s: the pattern at scan_in[%0d] never arrives at scan_out[%0d]", chain_name(chain), chain, chain));
      end else begin
        string polarity;
        polarity = inverted[chain] ? "inverted" : "not inverted";
        $display("%-18s scan_in[%0d] to scan_out[%0d]: %0d flops, %0s", chain_name(chain), chain, chain,
                 length[chain], polarity);
        if (length[chain] == 0) begin
          fail($sformatf("%s passes no flop", chain_name(chain)));
        end
        if (inverted[chain] != length[chain][0]) begin
          fail($sformatf("%s: %0d scan flops should %0s", chain_name(chain), length[chain],
                         length[chain][0] ? "invert the pattern" : "keep the pattern's polarity"));
        end
      end
    end

    // Every copy of the partition has the same chains, and the chains of a
    // netlist hold each of its scan flops once. A level with a chain that
    // passes nothing through has no total.
    for (int part = 0; part < 8; part++) begin
      total = 0;
      complete = 1'b1;
      for (int index = 0; index < PART_CHAINS; index++) begin
        int chain;
        chain = part * PART_CHAINS + index;
        total += length[chain];
        complete &= length[chain] >= 0;
        if (length[chain] != length[index]) begin
          fail($sformatf("%s has %0d flops, u_part0 chain %0d has %0d", chain_name(chain), length[chain], index, length[index]));
        end
      end
      if (complete && total != part_flops) begin
        fail($sformatf("u_part%0d chains hold %0d flops, the partition netlist has %0d scan flops", part, total, part_flops));
      end
    end
    total = 0;
    complete = 1'b1;
    for (int chain = 8 * PART_CHAINS; chain < CHAINS; chain++) begin
      total += length[chain];
      complete &= length[chain] >= 0;
    end
    if (complete && total != top_flops) begin
      fail($sformatf("top chains hold %0d flops, the top netlist has %0d scan flops", total, top_flops));
    end

    if (failures != 0) begin
      $fatal(1, "SCAN FAIL: %0d faults in %0d shift cycles", failures, cycles);
    end
    $display("SCAN PASS: %0d chains, %0d scan flops, %0d shift cycles", CHAINS, 8 * part_flops + top_flops, cycles);
    $finish;
  end

endmodule
