// Snoop beat capture and mirrored range filter.
module wlr_part_capture (
  input  wire         mc_clk,
  input  wire         mc_reset_n,
  input  wire         core_reset_n,     // core reset seen on mc_clk
  input  wire         test_mode,

  input  wire         snp_valid,
  input  wire         snp_first,
  input  wire [39:0]  snp_addr,
  input  wire [255:0] snp_data,

  input  wire         channel_enable,
  input  wire [275:0] ranges,

  output reg          beat_valid,
  output reg          beat_first,
  output reg          beat_core_reset,  // core was in reset when beat 0 arrived
  output reg  [33:0]  beat_address,
  output reg  [255:0] beat_data,
  output wire         beat_in_range
);

  // PORT REGISTERS
  always @(posedge mc_clk) begin
    if (!mc_reset_n) begin
      beat_valid <= 1'b0;
      beat_first <= 1'b0;
      beat_core_reset <= 1'b0;
    end else begin
      beat_valid <= snp_valid;
      beat_first <= snp_first;
      beat_core_reset <= !core_reset_n;
    end
  end

  wire beat_clk;

  wlr_clk_gate u_beat_gate (
    .clk_in      (mc_clk),
    .enable      (snp_valid),
    .test_enable (test_mode),
    .clk_out     (beat_clk)
  );

  always @(posedge beat_clk) begin
    beat_address <= snp_addr[39:6];
    beat_data <= snp_data;
  end

  // RANGE FILTER
  reg [3:0] range_hit;
  integer r;

  always @* begin
    for (r = 0; r < 4; r = r + 1) begin
      range_hit[r] = ranges[69*r + 68]
                   & (beat_address >= ranges[69*r +: 34])
                   & (beat_address <= ranges[69*r + 34 +: 34]);
    end
  end

  assign beat_in_range = channel_enable & (|range_hit);

endmodule
