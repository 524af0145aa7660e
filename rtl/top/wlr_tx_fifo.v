// Transmit FIFO of 64 flits from the packer clock to the link clock.
module wlr_tx_fifo (
  input  wire         clk_core,
  input  wire         rst_core_n,
  input  wire         wr_valid,
  input  wire [1:0]   wr_kind,
  input  wire [255:0] wr_flit,
  output reg          wr_ready,
  input  wire         clk_lnk,
  input  wire         rst_lnk_n,
  output reg          rd_valid,
  output reg  [1:0]   rd_kind,
  output wire [255:0] rd_flit,
  input  wire         rd_pop
);

  // RESETS

  wire link_running;  // link reset seen on the core clock
  wire core_running;  // core reset seen on the link clock

  wlr_rst_sync u_link_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_lnk_n),
    .rst_out_n (link_running)
  );

  wlr_rst_sync u_core_reset_sync (
    .clk       (clk_lnk),
    .rst_in_n  (rst_core_n),
    .rst_out_n (core_running)
  );

  wire write_reset_n = rst_core_n & link_running;
  wire read_reset_n = rst_lnk_n & core_running;

  // GRAY BUSES

  reg  [6:0] write_gray;  // core to link
  reg  [6:0] read_gray;   // link to core

  // WRITE SIDE

  reg  [6:0] write_pointer;
  reg  [6:0] write_pointer_plus_one;
  reg  [6:0] read_pointer_seen;
  wire [6:0] read_gray_synced;
  wire [6:0] read_gray_binary;
  reg  [1:0] kind_array [0:63];

  wire       write_take = wr_valid & wr_ready;
  wire [6:0] write_pointer_next = write_take ? write_pointer_plus_one : write_pointer;
  wire       full_after_take = (write_pointer_plus_one[5:0] == read_pointer_seen[5:0]) & (write_pointer_plus_one[6] != read_pointer_seen[6]);
  wire       full_after_idle = (write_pointer[5:0] == read_pointer_seen[5:0]) & (write_pointer[6] != read_pointer_seen[6]);
  wire       write_full_next = write_take ? full_after_take : full_after_idle;

  wlr_sync #(
    .WIDTH (7)
  ) u_read_gray_sync (
    .clk (clk_core),
    .d   (read_gray),
    .q   (read_gray_synced)
  );

  wlr_gray_to_binary #(
    .WIDTH (7)
  ) u_read_gray_binary (
    .gray   (read_gray_synced),
    .binary (read_gray_binary)
  );

  always @(posedge clk_core) begin
    if (!write_reset_n) begin
      write_pointer <= 7'd0;
      write_pointer_plus_one <= 7'd1;
      write_gray <= 7'd0;
      read_pointer_seen <= 7'd0;
      wr_ready <= 1'b0;
    end else begin
      write_pointer <= write_pointer_next;
      write_pointer_plus_one <= write_pointer_next + 7'd1;
      write_gray <= write_pointer_next ^ {1'b0, write_pointer_next[6:1]};
      read_pointer_seen <= read_gray_binary;
      wr_ready <= !write_full_next;
    end
  end

  always @(posedge clk_core) begin
    if (write_take) begin
      kind_array[write_pointer[5:0]] <= wr_kind;
    end
  end

  // READ SIDE

  reg  [6:0] read_pointer;
  reg  [6:0] read_pointer_plus_one;
  reg  [6:0] write_pointer_seen;
  wire [6:0] write_gray_synced;
  wire [6:0] write_gray_binary;

  // Both candidate heads are looked up ahead of rd_pop, which arrives late
  // from the adapter and only selects between them.
  wire       read_take = rd_pop & rd_valid;
  wire [6:0] read_pointer_next = read_take ? read_pointer_plus_one : read_pointer;
  wire       fetch_after_take = read_pointer_plus_one != write_pointer_seen;
  wire       fetch_after_idle = read_pointer != write_pointer_seen;
  wire       read_fetch = read_take ? fetch_after_take : fetch_after_idle;
  wire [1:0] kind_after_take = kind_array[read_pointer_plus_one[5:0]];
  wire [1:0] kind_after_idle = kind_array[read_pointer[5:0]];

  wlr_sync #(
    .WIDTH (7)
  ) u_write_gray_sync (
    .clk (clk_lnk),
    .d   (write_gray),
    .q   (write_gray_synced)
  );

  wlr_gray_to_binary #(
    .WIDTH (7)
  ) u_write_gray_binary (
    .gray   (write_gray_synced),
    .binary (write_gray_binary)
  );

  always @(posedge clk_lnk) begin
    if (!read_reset_n) begin
      read_pointer <= 7'd0;
      read_pointer_plus_one <= 7'd1;
      read_gray <= 7'd0;
      write_pointer_seen <= 7'd0;
      rd_valid <= 1'b0;
    end else begin
      read_pointer <= read_pointer_next;
      read_pointer_plus_one <= read_pointer_next + 7'd1;
      read_gray <= read_pointer_next ^ {1'b0, read_pointer_next[6:1]};
      write_pointer_seen <= write_gray_binary;
      rd_valid <= read_fetch;
    end
  end

  // The head entry is read again in every cycle that it is not popped, so the
  // flit never depends on the macro holding its output between reads.
  always @(posedge clk_lnk) begin
    if (read_fetch) begin
      rd_kind <= read_take ? kind_after_take : kind_after_idle;
    end
  end

  // STORAGE

  wlr_tx_ram u_ram (
    .clk_write     (clk_core),
    .write_enable  (write_take),
    .write_address (write_pointer[5:0]),
    .write_data    (wr_flit),
    .clk_read      (clk_lnk),
    .read_enable   (read_fetch),
    .read_address  (read_pointer_next[5:0]),
    .read_data     (rd_flit)
  );

endmodule
