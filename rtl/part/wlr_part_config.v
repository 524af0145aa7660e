// Copy of the channel enable and mirrored ranges held on mc_clk.
module wlr_part_config (
  input  wire         mc_clk,
  input  wire         mc_reset_n,
  input  wire         core_reset_n,     // core reset seen on mc_clk
  input  wire         test_mode,

  input  wire         cfg_enable,
  input  wire [275:0] cfg_range,
  input  wire         cfg_toggle,

  output reg          channel_enable,
  output reg  [275:0] ranges
);

  // TOGGLE SYNCHRONIZER
  wire toggle_synced;
  reg  toggle_seen;

  wlr_sync #(.WIDTH(1)) u_toggle_sync (
    .clk (mc_clk),
    .d   (cfg_toggle),
    .q   (toggle_synced)
  );

  always @(posedge mc_clk) begin
    toggle_seen <= toggle_synced;
  end

  // COPY
  // The set is sampled every cycle while either reset is asserted, so the copy
  // matches the core registers when the port opens again.
  wire load;
  wire copy_clk;

  assign load = (toggle_synced != toggle_seen) | !mc_reset_n | !core_reset_n;

  wlr_clk_gate u_copy_gate (
    .clk_in      (mc_clk),
    .enable      (load),
    .test_enable (test_mode),
    .clk_out     (copy_clk)
  );

  always @(posedge copy_clk) begin
    channel_enable <= cfg_enable;
    ranges <= cfg_range;
  end

endmodule
