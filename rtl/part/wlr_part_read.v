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
  localparam integer FIRST_VALUE = 8 - XFIFO_DEPTH;
  localparam integer LAST_VALUE  = 7 + XFIFO_DEPTH;

  localparam [3:0] POINTER_FIRST = FIRST_VALUE[3:0];
  localparam [3:0] POINTER_LAST  = LAST_VALUE[3:0];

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

  // GRANT
  // The arbiter decides on the previous cycle's log_avail, which can fall at
  // an epoch switch or an mc reset while the grant is on its way. A grant
  // is therefore honoured against that copy, so a granted record always
  // sends both of its own rows.
  reg  second_row;
  reg  offered;
  wire take;
  wire busy;
  wire discard_step;
  wire advance;

  assign take = log_grant & offered;
  assign busy = take | second_row;
  assign advance = second_row | discard_step;

  // MC RESET
  // The write side's pointer covers the lines that an mc reset discarded
  // three mc_clk edges after the reset at the latest, and crosses in two more
  // core_clk cycles. It is taken RESET_WAIT cycles after the reset is seen,
  // before a line sent after the release can have been written, and the head
  // then steps up to it one record a cycle, each step a discarded line. The
  // wait also lets a grant that was on its way send both of its rows first.
  localparam [3:0] RESET_WAIT = 4'd8;

  reg        mc_reset_n_last;
  reg  [3:0] reset_wait;
  reg        discarding;
  reg  [3:0] discard_gray;             // write pointer after the reset
  wire       reset_start;
  wire       reset_pending;
  wire       discard_done;
  wire [3:0] write_gray_synced;

  assign reset_start = !mc_reset_n & mc_reset_n_last;
  assign reset_pending = (reset_wait != 4'd0) | discarding;
  assign discard_step = discarding & (read_gray != discard_gray);
  assign discard_done = discarding & (read_gray == discard_gray);

  always @(posedge core_clk) begin
    if (!core_reset_n) begin
      mc_reset_n_last <= 1'b0;
      reset_wait <= 4'd0;
      discarding <= 1'b0;
    end else begin
      mc_reset_n_last <= mc_reset_n;
      if (reset_start) begin
        reset_wait <= RESET_WAIT;
        discarding <= 1'b0;
      end else if (reset_wait != 4'd0) begin
        reset_wait <= reset_wait - 4'd1;
        discarding <= reset_wait == 4'd1;
      end else if (discard_done) begin
        discarding <= 1'b0;
      end
    end
  end

  always @(posedge core_clk) begin
    if (reset_wait == 4'd1) begin
      discard_gray <= write_gray_synced;
    end
  end

  // HEAD POINTER
  reg  [3:0]             head_pointer;
  reg  [3:0]             head_next_pointer;
  reg  [3:0]             head_next_gray;
  reg  [XFIFO_DEPTH-1:0] head_slot;        // one-hot entry
  wire [XFIFO_DEPTH-1:0] head_slot_next;

  assign head_slot_next = !core_reset_n ? {{(XFIFO_DEPTH-1){1'b0}}, 1'b1}
                        : advance ? {head_slot[XFIFO_DEPTH-2:0], head_slot[XFIFO_DEPTH-1]}
                        : head_slot;

  always @(posedge core_clk) begin
    head_slot <= head_slot_next;
  end

  always @(posedge core_clk) begin
    if (!core_reset_n) begin
      head_pointer <= POINTER_FIRST;
      head_next_pointer <= next_pointer(POINTER_FIRST);
      read_gray <= to_gray(POINTER_FIRST);
      head_next_gray <= to_gray(next_pointer(POINTER_FIRST));
    end else if (advance) begin
      head_pointer <= head_next_pointer;
      head_next_pointer <= next_pointer(head_next_pointer);
      read_gray <= head_next_gray;
      head_next_gray <= to_gray(next_pointer(head_next_pointer));
    end
  end

  // ROWS
  // The row selects are registered one-hot per entry and row, so the read
  // mux is a plain AND-OR from flops to log_row.
  reg  [XFIFO_DEPTH-1:0] select_low;
  reg  [XFIFO_DEPTH-1:0] select_high;
  reg  [319:0]           row_selected;
  integer e;

  always @(posedge core_clk) begin
    select_low <= head_slot_next & {XFIFO_DEPTH{!(take & core_reset_n)}};
    select_high <= head_slot_next & {XFIFO_DEPTH{take & core_reset_n}};
  end

  always @* begin
    row_selected = 320'b0;
    for (e = 0; e < XFIFO_DEPTH; e = e + 1) begin
      row_selected = row_selected
                   | ({320{select_low[e]}} & entries[640*e +: 320])
                   | ({320{select_high[e]}} & entries[640*e + 320 +: 320]);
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
      offered <= 1'b0;
    end else begin
      offered <= log_avail;
    end
  end

  always @(posedge core_clk) begin
    if (!core_reset_n) begin
      log_avail <= 1'b0;
    end else begin
      log_avail <= mc_reset_n & !reset_pending & !take & (write_gray_synced != candidate_gray) & !epoch_block;
    end
  end

  // ACKNOWLEDGE
  // A channel in reset acknowledges at once, once its discards are counted.
  // A switch that the head reaches while records are being discarded is
  // acknowledged when the discarding ends, with all of its discards.
  reg  ack_held;
  reg  discard_ended;
  wire at_switch;
  wire drained;
  wire reset_idle;
  wire ep_ack_next;

  assign at_switch = epoch_pending & switch_known & !second_row & !offered & (head_pointer == switch_position);
  assign drained = at_switch & !reset_pending;
  assign reset_idle = !mc_reset_n & !reset_start & !reset_pending & !second_row & !offered;
  assign ep_ack_next = ((discard_ended & ack_held) | reset_idle | drained) ? ep_toggle : ep_ack;

  always @(posedge core_clk) begin
    if (!core_reset_n) begin
      ack_held <= 1'b0;
      discard_ended <= 1'b0;
    end else begin
      ack_held <= !discard_ended & (ack_held | (at_switch & reset_pending));
      discard_ended <= discard_done;
    end
  end

  always @(posedge core_clk) begin
    if (!core_reset_n) begin
      ep_ack <= 1'b0;
    end else begin
      ep_ack <= ep_ack_next;
    end
  end

  // DISCARDED LINES
  // ep_discard holds the discards counted between the last two changes of
  // ep_ack and stays still until the next change, so the top may read it at
  // any time after every partition has acknowledged.
  reg  [7:0] discard_count;
  wire [8:0] discard_sum;
  wire [7:0] discard_total;

  assign discard_sum = {1'b0, discard_count} + {8'd0, discard_step};
  assign discard_total = discard_sum[8] ? 8'hFF : discard_sum[7:0];

  always @(posedge core_clk) begin
    if (!core_reset_n) begin
      discard_count <= 8'd0;
      ep_discard <= 8'd0;
    end else if (ep_ack_next != ep_ack) begin
      discard_count <= 8'd0;
      ep_discard <= discard_total;
    end else begin
      discard_count <= discard_total;
    end
  end

endmodule
