// Link adapter between the link PHY and the transmit and receive FIFOs.
module wlr_link_adapter (
  input  wire         clk_lnk,
  input  wire         lnk_rst_n,
  input  wire         core_rst_n,
  output wire         rst_lnk_sync_n,
  output reg          lnk_tx_valid,
  output reg  [1:0]   lnk_tx_kind,
  output reg  [255:0] lnk_tx_flit,
  input  wire         lnk_tx_ready,
  input  wire         lnk_rx_valid,
  input  wire [1:0]   lnk_rx_kind,
  input  wire [63:0]  lnk_rx_data,
  input  wire         head_valid,
  input  wire [1:0]   head_kind,
  input  wire [255:0] head_flit,
  output wire         head_pop,
  output reg          packet_valid,
  output reg  [1:0]   packet_kind,
  output reg  [63:0]  packet_data
);

  localparam KIND_MARKER = 2'd3;
  localparam PACKET_NAK = 2'd1;

  // RESETS

  wire core_running;  // core reset seen on the link clock

  wlr_rst_sync u_link_reset_sync (
    .clk       (clk_lnk),
    .rst_in_n  (lnk_rst_n),
    .rst_out_n (rst_lnk_sync_n)
  );

  wlr_rst_sync u_core_reset_sync (
    .clk       (clk_lnk),
    .rst_in_n  (core_rst_n),
    .rst_out_n (core_running)
  );

  wire flush_n = rst_lnk_sync_n & core_running;

  // RECEIVE PORT REGISTERS

  always @(posedge clk_lnk) begin
    if (!rst_lnk_sync_n) begin
      packet_valid <= 1'b0;
    end else begin
      packet_valid <= lnk_rx_valid;
    end
  end

  always @(posedge clk_lnk) begin
    packet_kind <= lnk_rx_kind;
    packet_data <= lnk_rx_data;
  end

  wire nak = packet_valid & (packet_kind == PACKET_NAK) & core_running;

  // REPLAY WAIT

  reg waiting;  // dropping records until a marker

  wire head_is_record = !head_kind[1];
  wire head_is_marker = head_kind == KIND_MARKER;
  reg  skid_valid;

  assign head_pop = flush_n & head_valid & !skid_valid;

  wire head_send = head_pop & !(waiting & head_is_record);

  // A NAK in the same cycle as a marker wins, because the packer answers it
  // with a later marker of its own.
  always @(posedge clk_lnk) begin
    if (!flush_n) begin
      waiting <= 1'b0;
    end else if (nak) begin
      waiting <= 1'b1;
    end else if (head_pop & head_is_marker) begin
      waiting <= 1'b0;
    end
  end

  // SKID REGISTER

  reg [1:0]   skid_kind;
  reg [255:0] skid_flit;

  wire output_free = !lnk_tx_valid | lnk_tx_ready;

  always @(posedge clk_lnk) begin
    if (!flush_n) begin
      skid_valid <= 1'b0;
    end else if (output_free) begin
      skid_valid <= 1'b0;
    end else if (head_send) begin
      skid_valid <= 1'b1;
    end
  end

  always @(posedge clk_lnk) begin
    if (head_send & !output_free) begin
      skid_kind <= head_kind;
      skid_flit <= head_flit;
    end
  end

  // TRANSMIT PORT REGISTERS

  // lnk_tx_ready reaches these enables without a port register, because the
  // PHY takes the flit in the cycle that it is raised.
  always @(posedge clk_lnk) begin
    if (!rst_lnk_sync_n) begin
      lnk_tx_valid <= 1'b0;
      lnk_tx_kind <= 2'd0;
    end else if (output_free) begin
      lnk_tx_valid <= skid_valid | head_send;
      if (skid_valid) begin
        lnk_tx_kind <= skid_kind;
      end else if (head_send) begin
        lnk_tx_kind <= head_kind;
      end
    end
  end

  always @(posedge clk_lnk) begin
    if (output_free & skid_valid) begin
      lnk_tx_flit <= skid_flit;
    end else if (output_free & head_send) begin
      lnk_tx_flit <= head_flit;
    end
  end

endmodule
