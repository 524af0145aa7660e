// Read side of the crossing FIFO, offering records to the log one row per cycle.
module wlr_part_read #(
  parameter XFIFO_DEPTH = 6
) (
  input  wire                       core_clk,
  input  wire                       core_reset_n,
  input  wire                       mc_reset_n,          // mc reset seen on core_clk

  input  wire [640*XFIFO_DEPTH-1:0] entries,
  input  wire [3:0]                 write_gray,          // from mc_clk
  output reg  [3:0]                 read_gray,

  output reg                        log_avail,
  input  wire                       log_grant,
  output reg                        log_valid,
  output reg  [319:0]               log_row,

  input  wire                       ep_toggle,
  output reg                        ep_ack,
  output reg  [7:0]                 ep_discard,
  input  wire                       epoch_toggle_seen,   // from mc_clk
  input  wire [3:0]                 switch_pointer       // from mc_clk, stable after epoch_toggle_seen
);

  // POINTER CODE
  localparam [3:0] POINTER_FIRST = 8 - XFIFO_DEPTH;
  localparam [3:0] POINTER_LAST  = 7 + XFIFO_DEPTH;
  localparam [4:0] POINTER_SPAN  = 2 * XFIFO_DEPTH;

  function [3:0] next_pointer;
    input [3:0] pointer;
    begin
      next_pointer = (pointer == POINTER_LAST) ? POINTER_FIRST : pointer + 4'd1;
    end
  endfunction

  function [3:0] to_gray;
    input [3:0] value;
    begin
      to_gray = value ^ (value >> 1);
    end
  endfunction

  function [3:0] to_binary;
    input [3:0] gray;
    begin
      to_binary[3] = gray[3];
      to_binary[2] = gray[3] ^ gray[2];
      to_binary[1] = gray[3] ^ gray[2] ^ gray[1];
      to_binary[0] = gray[3] ^ gray[2] ^ gray[1] ^ gray[0];
    end
  endfunction

  // GRANT
  reg  second_row;
  wire take;
  wire busy;
  wire flush;

  assign take = log_grant & log_avail;
  assign busy = take | second_row;

  // An mc reset empties the core side only between records, so a granted
  // record still sends both rows from the held storage.
  assign flush = !mc_reset_n & !busy;

  // HEAD POINTER
  reg [3:0]             head_pointer;
  reg [3:0]             head_next_pointer;
  reg [3:0]             head_next_gray;
  reg [XFIFO_DEPTH-1:0] head_slot;         // one-hot entry

  always @(posedge core_clk) begin
    if (!core_reset_n || flush) begin
      head_pointer <= POINTER_FIRST;
      head_next_pointer <= next_pointer(POINTER_FIRST);
      read_gray <= to_gray(POINTER_FIRST);
      head_next_gray <= to_gray(next_pointer(POINTER_FIRST));
      head_slot <= {{(XFIFO_DEPTH-1){1'b0}}, 1'b1};
    end else if (second_row) begin
      head_pointer <= head_next_pointer;
      head_next_pointer <= next_pointer(head_next_pointer);
      read_gray <= head_next_gray;
      head_next_gray <= to_gray(next_pointer(head_next_pointer));
      head_slot <= {head_slot[XFIFO_DEPTH-2:0], head_slot[XFIFO_DEPTH-1]};
    end
  end

  // ROWS
  reg [319:0] row_selected;
  integer e;

  always @* begin
    row_selected = 320'b0;
    for (e = 0; e < XFIFO_DEPTH; e = e + 1) begin
      row_selected = row_selected
                   | ({320{head_slot[e]}} & (second_row ? entries[640*e + 320 +: 320] : entries[640*e +: 320]));
    end
  end

  always @(posedge core_clk) begin
    log_row <= row_selected;
  end

  always @(posedge core_clk) begin
    if (!core_reset_n) begin
      second_row <= 1'b0;
      log_valid <= 1'b0;
    end else begin
      second_row <= take;
      log_valid <= busy;
    end
  end

  // WRITE POINTER
  wire [3:0] write_gray_synced;

  wlr_sync #(.WIDTH(4)) u_write_sync (
    .clk (core_clk),
    .d   (write_gray),
    .q   (write_gray_synced)
  );

  // EPOCH SWITCH POSITION
  wire       epoch_done_synced;
  reg        epoch_done_seen;
  reg  [3:0] switch_position;

  wlr_sync #(.WIDTH(1)) u_epoch_sync (
    .clk (core_clk),
    .d   (epoch_toggle_seen),
    .q   (epoch_done_synced)
  );

  always @(posedge core_clk) begin
    if (!core_reset_n) begin
      epoch_done_seen <= epoch_done_synced;
      switch_position <= POINTER_FIRST;
    end else if (epoch_done_synced != epoch_done_seen) begin
      epoch_done_seen <= epoch_done_synced;
      switch_position <= switch_pointer;
    end
  end

  // AVAILABLE
  // No record is offered while a switch is asked for and its position is not
  // yet known, since the write pointer can arrive ahead of the position.
  wire [3:0] candidate_pointer;
  wire [3:0] candidate_gray;
  wire       epoch_pending;
  wire       switch_known;
  wire       epoch_block;

  assign candidate_pointer = second_row ? head_next_pointer : head_pointer;
  assign candidate_gray = second_row ? head_next_gray : read_gray;

  assign epoch_pending = ep_toggle != ep_ack;
  assign switch_known = epoch_done_seen == ep_toggle;
  assign epoch_block = epoch_pending & (!switch_known | (candidate_pointer == switch_position));

  always @(posedge core_clk) begin
    if (!core_reset_n) begin
      log_avail <= 1'b0;
    end else begin
      log_avail <= mc_reset_n & !take & (write_gray_synced != candidate_gray) & !epoch_block;
    end
  end

  // ACKNOWLEDGE
  wire drained;
  wire ep_ack_next;

  assign drained = epoch_pending & switch_known & !busy & (head_pointer == switch_position);
  assign ep_ack_next = (flush | drained) ? ep_toggle : ep_ack;

  always @(posedge core_clk) begin
    if (!core_reset_n) begin
      ep_ack <= 1'b0;
    end else begin
      ep_ack <= ep_ack_next;
    end
  end

  // DISCARDED RECORDS
  // The count shown in the cycle that ep_ack changes covers every discard
  // since the previous change, and the count restarts in the next cycle.
  reg  [3:0] write_gray_last;
  reg        discard_restart;
  wire [4:0] pointer_difference;
  wire [4:0] records_discarded;
  wire [8:0] discard_sum;

  always @(posedge core_clk) begin
    if (!core_reset_n || flush) begin
      write_gray_last <= to_gray(POINTER_FIRST);
    end else if (mc_reset_n) begin
      write_gray_last <= write_gray_synced;
    end
  end

  assign pointer_difference = {1'b0, to_binary(write_gray_last)} - {1'b0, head_pointer};
  assign records_discarded = pointer_difference[4] ? pointer_difference + POINTER_SPAN : pointer_difference;
  assign discard_sum = {1'b0, discard_restart ? 8'd0 : ep_discard} + (flush ? {4'd0, records_discarded} : 9'd0);

  always @(posedge core_clk) begin
    if (!core_reset_n) begin
      ep_discard <= 8'd0;
      discard_restart <= 1'b0;
    end else begin
      ep_discard <= discard_sum[8] ? 8'hFF : discard_sum[7:0];
      discard_restart <= ep_ack_next != ep_ack;
    end
  end

endmodule
