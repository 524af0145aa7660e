// Partition: one snoop port, its record pipeline and crossing FIFO to core_clk.
module wlr_part #(
  parameter XFIFO_DEPTH = 6
) (
  input  wire         mc_clk,
  input  wire         mc_rst_n,
  input  wire         core_clk,
  input  wire         core_rst_n,

  // SNOOP PORT
  input  wire         snp_valid,
  input  wire         snp_first,
  input  wire [39:0]  snp_addr,
  input  wire [255:0] snp_data,
  output wire         snp_credit,

  // LOG PORT
  output wire         log_avail,
  input  wire         log_grant,
  output wire         log_valid,
  output wire [319:0] log_row,

  // CONFIGURATION
  input  wire         cfg_enable,
  input  wire [275:0] cfg_range,
  input  wire         cfg_toggle,
  output wire [7:0]   cfg_drop,

  // EPOCH
  input  wire         ep_toggle,
  input  wire [13:0]  ep_epoch,
  output wire         ep_ack,
  output wire [7:0]   ep_discard,

  output wire         wake,

  // TEST
  input  wire         test_mode,
  input  wire         scan_en,
  input  wire [3:0]   scan_in,
  output wire [3:0]   scan_out
);

  // Chains are inserted and stitched by the flow.
  assign scan_out = 4'b0000;

  // RESETS
  // Each raw reset is synchronized in both domains. A reset of either domain
  // empties the crossing FIFO on both sides.
  wire mc_reset_n;
  wire core_reset_on_mc_n;
  wire core_reset_n;
  wire mc_reset_on_core_n;

  wlr_rst_sync u_mc_reset (
    .clk       (mc_clk),
    .rst_in_n  (mc_rst_n),
    .rst_out_n (mc_reset_n)
  );

  wlr_rst_sync u_core_reset_on_mc (
    .clk       (mc_clk),
    .rst_in_n  (core_rst_n),
    .rst_out_n (core_reset_on_mc_n)
  );

  wlr_rst_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .rst_out_n (core_reset_n)
  );

  wlr_rst_sync u_mc_reset_on_core (
    .clk       (core_clk),
    .rst_in_n  (mc_rst_n),
    .rst_out_n (mc_reset_on_core_n)
  );

  // CONFIGURATION COPY
  wire         channel_enable;
  wire [275:0] ranges;

  wlr_part_config u_config (
    .mc_clk         (mc_clk),
    .mc_reset_n     (mc_reset_n),
    .core_reset_n   (core_reset_on_mc_n),
    .test_mode      (test_mode),
    .cfg_enable     (cfg_enable),
    .cfg_range      (cfg_range),
    .cfg_toggle     (cfg_toggle),
    .channel_enable (channel_enable),
    .ranges         (ranges)
  );

  // CAPTURE AND FILTER
  wire         beat_valid;
  wire         beat_first;
  wire         beat_core_reset;
  wire [33:0]  beat_address;
  wire [255:0] beat_data;
  wire         beat_in_range;

  wlr_part_capture u_capture (
    .mc_clk          (mc_clk),
    .mc_reset_n      (mc_reset_n),
    .core_reset_n    (core_reset_on_mc_n),
    .test_mode       (test_mode),
    .snp_valid       (snp_valid),
    .snp_first       (snp_first),
    .snp_addr        (snp_addr),
    .snp_data        (snp_data),
    .channel_enable  (channel_enable),
    .ranges          (ranges),
    .beat_valid      (beat_valid),
    .beat_first      (beat_first),
    .beat_core_reset (beat_core_reset),
    .beat_address    (beat_address),
    .beat_data       (beat_data),
    .beat_in_range   (beat_in_range)
  );

  // SEC-DED AND CRC
  wire         line_dropped;
  wire         line_taken;
  wire         line_open;
  wire         line_full;
  wire [33:0]  line_address;
  wire [15:0]  line_crc;
  wire [255:0] data_low;
  wire [31:0]  check_low;
  wire [255:0] data_high;
  wire [31:0]  check_high;

  wlr_part_encode u_encode (
    .mc_clk          (mc_clk),
    .mc_reset_n      (mc_reset_n),
    .core_reset_n    (core_reset_on_mc_n),
    .test_mode       (test_mode),
    .beat_valid      (beat_valid),
    .beat_first      (beat_first),
    .beat_core_reset (beat_core_reset),
    .beat_address    (beat_address),
    .beat_data       (beat_data),
    .beat_in_range   (beat_in_range),
    .line_dropped    (line_dropped),
    .line_taken      (line_taken),
    .line_open       (line_open),
    .line_full       (line_full),
    .line_address    (line_address),
    .line_crc        (line_crc),
    .data_low        (data_low),
    .check_low       (check_low),
    .data_high       (data_high),
    .check_high      (check_high)
  );

  // FIFO WRITE SIDE
  wire [XFIFO_DEPTH-1:0]     write_select;
  wire [639:0]               write_record;
  wire [3:0]                 write_gray;
  wire [3:0]                 read_gray;
  wire                       epoch_toggle_seen;
  wire [3:0]                 switch_pointer;

  wlr_part_write #(.XFIFO_DEPTH(XFIFO_DEPTH)) u_write (
    .mc_clk            (mc_clk),
    .mc_reset_n        (mc_reset_n),
    .core_reset_n      (core_reset_on_mc_n),
    .snp_valid         (snp_valid),
    .snp_first         (snp_first),
    .snp_credit        (snp_credit),
    .wake              (wake),
    .cfg_drop          (cfg_drop),
    .beat_valid        (beat_valid),
    .beat_first        (beat_first),
    .line_dropped      (line_dropped),
    .line_taken        (line_taken),
    .line_open         (line_open),
    .line_full         (line_full),
    .line_address      (line_address),
    .line_crc          (line_crc),
    .data_low          (data_low),
    .check_low         (check_low),
    .data_high         (data_high),
    .check_high        (check_high),
    .write_select      (write_select),
    .write_record      (write_record),
    .write_gray        (write_gray),
    .read_gray         (read_gray),
    .ep_toggle         (ep_toggle),
    .ep_epoch          (ep_epoch),
    .epoch_toggle_seen (epoch_toggle_seen),
    .switch_pointer    (switch_pointer)
  );

  // FIFO STORAGE
  wire [640*XFIFO_DEPTH-1:0] entries;

  wlr_part_storage #(.XFIFO_DEPTH(XFIFO_DEPTH)) u_storage (
    .mc_clk       (mc_clk),
    .test_mode    (test_mode),
    .write_select (write_select),
    .write_record (write_record),
    .entries      (entries)
  );

  // FIFO READ SIDE
  wlr_part_read #(.XFIFO_DEPTH(XFIFO_DEPTH)) u_read (
    .core_clk          (core_clk),
    .core_reset_n      (core_reset_n),
    .mc_reset_n        (mc_reset_on_core_n),
    .entries           (entries),
    .write_gray        (write_gray),
    .read_gray         (read_gray),
    .log_avail         (log_avail),
    .log_grant         (log_grant),
    .log_valid         (log_valid),
    .log_row           (log_row),
    .ep_toggle         (ep_toggle),
    .ep_ack            (ep_ack),
    .ep_discard        (ep_discard),
    .epoch_toggle_seen (epoch_toggle_seen),
    .switch_pointer    (switch_pointer)
  );

endmodule
