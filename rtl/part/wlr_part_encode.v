// SEC-DED and CRC-16 stage, taking beat 0 and then beat 1 of each line.
module wlr_part_encode (
  input  wire         mc_clk,
  input  wire         mc_reset_n,
  input  wire         core_reset_n,     // core reset seen on mc_clk
  input  wire         test_mode,

  input  wire         beat_valid,
  input  wire         beat_first,
  input  wire         beat_core_reset,
  input  wire [33:0]  beat_address,
  input  wire [255:0] beat_data,
  input  wire         beat_in_range,

  output wire         line_dropped,
  output wire         line_taken,
  output reg          line_open,
  output reg          line_full,
  output reg  [33:0]  line_address,
  output reg  [15:0]  line_crc,
  output reg  [255:0] data_low,
  output reg  [31:0]  check_low,
  output reg  [255:0] data_high,
  output reg  [31:0]  check_high
);

  wire beat_0;
  wire beat_1;

  assign beat_0 = beat_valid & beat_first;
  assign beat_1 = beat_valid & !beat_first;

  assign line_dropped = beat_0 & beat_core_reset;
  assign line_taken = beat_0 & !beat_core_reset & beat_in_range & core_reset_n;

  // CHECK BITS
  wire [31:0] beat_check;

  genvar w;
  generate
    for (w = 0; w < 4; w = w + 1) begin : g_word
      wlr_secded_encode u_secded (
        .data  (beat_data[64*w +: 64]),
        .check (beat_check[8*w +: 8])
      );
    end
  endgenerate

  // CRC
  wire [15:0] beat_crc;

  wlr_crc16_beat u_crc (
    .first        (beat_first),
    .line_address (beat_address),
    .crc_in       (line_crc),
    .data         (beat_data),
    .crc_out      (beat_crc)
  );

  // The CRC register loads every cycle. Beat 1 follows beat 0 directly and the
  // record is written in the cycle after beat 1, so nothing needs holding.
  always @(posedge mc_clk) begin
    line_crc <= beat_crc;
  end

  // LINE STATE
  always @(posedge mc_clk) begin
    if (!mc_reset_n) begin
      line_open <= 1'b0;
      line_full <= 1'b0;
    end else begin
      line_open <= line_taken;
      line_full <= beat_1 & line_open & core_reset_n;
    end
  end

  // BEAT 0 HALF
  wire low_clk;

  wlr_clk_gate u_low_gate (
    .clk_in      (mc_clk),
    .enable      (beat_0),
    .test_enable (test_mode),
    .clk_out     (low_clk)
  );

  always @(posedge low_clk) begin
    line_address <= beat_address;
    data_low <= beat_data;
    check_low <= beat_check;
  end

  // BEAT 1 HALF
  wire high_clk;

  wlr_clk_gate u_high_gate (
    .clk_in      (mc_clk),
    .enable      (beat_1),
    .test_enable (test_mode),
    .clk_out     (high_clk)
  );

  always @(posedge high_clk) begin
    data_high <= beat_data;
    check_high <= beat_check;
  end

endmodule
