// Receive FIFO of eight link packets from the link clock to the core clock.
module wlr_rx_fifo (
  input  wire        clk_lnk,
  input  wire        rst_lnk_n,
  input  wire        wr_valid,
  input  wire [1:0]  wr_kind,
  input  wire [63:0] wr_data,
  input  wire        clk_core,
  input  wire        rst_core_n,
  output reg         rx_valid,
  output reg  [1:0]  rx_kind,
  output reg  [63:0] rx_data,
  output wire        lnk_down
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

  wire write_reset_n = rst_lnk_n & core_running;
  wire read_reset_n = rst_core_n & link_running;

  assign lnk_down = !link_running;

  // GRAY BUSES

  reg  [3:0] write_gray;  // link to core
  reg  [3:0] read_gray;   // core to link

  // WRITE SIDE

  reg  [3:0]  write_pointer;
  wire [3:0]  read_gray_synced;
  reg  [65:0] entry [0:7];

  wire       write_full = write_gray == {~read_gray_synced[3:2], read_gray_synced[1:0]};
  wire       write_take = wr_valid & !write_full;
  wire [3:0] write_pointer_next = write_pointer + 4'd1;

  wlr_sync #(
    .WIDTH (4)
  ) u_read_gray_sync (
    .clk (clk_lnk),
    .d   (read_gray),
    .q   (read_gray_synced)
  );

  always @(posedge clk_lnk) begin
    if (!write_reset_n) begin
      write_pointer <= 4'd0;
      write_gray <= 4'd0;
    end else if (write_take) begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ {1'b0, write_pointer_next[3:1]};
    end
  end

  always @(posedge clk_lnk) begin
    if (write_take) begin
      entry[write_pointer[2:0]] <= {wr_kind, wr_data};
    end
  end

  // READ SIDE

  reg  [3:0] read_pointer;
  wire [3:0] write_gray_synced;

  wire       read_take = read_gray != write_gray_synced;
  wire [3:0] read_pointer_next = read_pointer + 4'd1;

  wlr_sync #(
    .WIDTH (4)
  ) u_write_gray_sync (
    .clk (clk_core),
    .d   (write_gray),
    .q   (write_gray_synced)
  );

  always @(posedge clk_core) begin
    if (!read_reset_n) begin
      read_pointer <= 4'd0;
      read_gray <= 4'd0;
      rx_valid <= 1'b0;
    end else begin
      rx_valid <= read_take;
      if (read_take) begin
        read_pointer <= read_pointer_next;
        read_gray <= read_pointer_next ^ {1'b0, read_pointer_next[3:1]};
      end
    end
  end

  always @(posedge clk_core) begin
    if (read_take) begin
      {rx_kind, rx_data} <= entry[read_pointer[2:0]];
    end
  end

endmodule
