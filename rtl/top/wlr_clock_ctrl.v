// Root clock muxes, regional clock gates and the reset and wake synchronizers.
module wlr_clock_ctrl (
  input  wire       core_clk,
  input  wire       lnk_clk,
  input  wire [7:0] mc_clk,
  input  wire       scan_clk,
  input  wire       test_mode,
  input  wire       core_rst_n,
  input  wire       lnk_rst_n,
  input  wire [7:0] mc_rst_n,
  input  wire [7:0] wake,
  input  wire [7:0] part_request,
  input  wire       bank_request,
  input  wire       packer_request,
  output wire       core_root,
  output wire       lnk_root,
  output wire [7:0] mc_root,
  output wire [7:0] part_clk,
  output wire       bank_clk,
  output wire       packer_clk,
  output wire       core_rst_sync_n,
  output wire       lnk_rst_core_n,
  output reg        packer_clock_on
);

  // ROOT MUXES

  wlr_clk_mux u_core_mux (
    .clk_func  (core_clk),
    .clk_test  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (core_root)
  );

  wlr_clk_mux u_lnk_mux (
    .clk_func  (lnk_clk),
    .clk_test  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (lnk_root)
  );

  genvar n;

  generate
    for (n = 0; n < 8; n = n + 1) begin : g_mc_mux
      wlr_clk_mux u_mux (
        .clk_func  (mc_clk[n]),
        .clk_test  (scan_clk),
        .test_mode (test_mode),
        .clk_out   (mc_root[n])
      );
    end
  endgenerate

  // RESET SYNCHRONIZERS

  wire [7:0] mc_rst_core_n;

  wlr_rst_sync u_core_reset_sync (
    .clk       (core_root),
    .rst_in_n  (core_rst_n),
    .rst_out_n (core_rst_sync_n)
  );

  wlr_rst_sync u_lnk_reset_core_sync (
    .clk       (core_root),
    .rst_in_n  (lnk_rst_n),
    .rst_out_n (lnk_rst_core_n)
  );

  generate
    for (n = 0; n < 8; n = n + 1) begin : g_mc_reset
      wlr_rst_sync u_sync (
        .clk       (core_root),
        .rst_in_n  (mc_rst_n[n]),
        .rst_out_n (mc_rst_core_n[n])
      );
    end
  endgenerate

  // WAKE SYNCHRONIZERS

  wire [7:0] wake_core;

  wlr_sync #(
    .WIDTH (8)
  ) u_wake_sync (
    .clk (core_root),
    .d   (wake),
    .q   (wake_core)
  );

  // RESET HOLD

  // A gate stays open while a reset that reaches its region is asserted and
  // for three cycles after release, so that the synchronizers inside the
  // region release on a running clock and every flop sees the reset.
  localparam [1:0] HOLD_CYCLES = 2'd3;

  // A partition's gate stays open longer, since its core side discards what
  // an mc reset left in the crossing FIFO up to 17 cycles after the reset.
  localparam [3:0] PART_HOLD_CYCLES = 4'd15;

  wire [7:0] part_reset = ~mc_rst_core_n | {8{~core_rst_sync_n}};
  wire       bank_reset = ~core_rst_sync_n;
  wire       packer_reset = ~core_rst_sync_n | ~lnk_rst_core_n;

  reg [7:0] part_clock_on;
  reg       bank_clock_on;
  reg [1:0] bank_hold;
  reg [1:0] packer_hold;

  generate
    for (n = 0; n < 8; n = n + 1) begin : g_part_enable
      reg [3:0] hold;

      always @(posedge core_root) begin
        if (part_reset[n]) begin
          hold <= PART_HOLD_CYCLES;
        end else if (hold != 4'd0) begin
          hold <= hold - 4'd1;
        end
      end

      always @(posedge core_root) begin
        part_clock_on[n] <= part_request[n] | wake_core[n] | part_reset[n] | (hold != 4'd0);
      end
    end
  endgenerate

  always @(posedge core_root) begin
    if (bank_reset) begin
      bank_hold <= HOLD_CYCLES;
    end else if (bank_hold != 2'd0) begin
      bank_hold <= bank_hold - 2'd1;
    end
    if (packer_reset) begin
      packer_hold <= HOLD_CYCLES;
    end else if (packer_hold != 2'd0) begin
      packer_hold <= packer_hold - 2'd1;
    end
  end

  // ENABLE REGISTERS

  always @(posedge core_root) begin
    bank_clock_on <= bank_request | packer_request | bank_reset | (bank_hold != 2'd0) | packer_reset | (packer_hold != 2'd0);
    packer_clock_on <= packer_request | packer_reset | (packer_hold != 2'd0);
  end

  // REGIONAL GATES

  generate
    for (n = 0; n < 8; n = n + 1) begin : g_part_gate
      wlr_clk_gate u_gate (
        .clk_in      (core_root),
        .enable      (part_clock_on[n]),
        .test_enable (test_mode),
        .clk_out     (part_clk[n])
      );
    end
  endgenerate

  wlr_clk_gate u_bank_gate (
    .clk_in      (core_root),
    .enable      (bank_clock_on),
    .test_enable (test_mode),
    .clk_out     (bank_clk)
  );

  wlr_clk_gate u_packer_gate (
    .clk_in      (core_root),
    .enable      (packer_clock_on),
    .test_enable (test_mode),
    .clk_out     (packer_clk)
  );

endmodule
