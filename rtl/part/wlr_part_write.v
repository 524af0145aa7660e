// Write side of the crossing FIFO: pointer, credits, epoch switch and wake.
module wlr_part_write #(
  parameter XFIFO_DEPTH = 6
) (
  input  wire                   mc_clk,
  input  wire                   mc_reset_n,
  input  wire                   core_reset_n,   // core reset seen on mc_clk

  input  wire                   snp_valid,
  input  wire                   snp_first,
  output reg                    snp_credit,
  output reg                    wake,
  output reg  [7:0]             cfg_drop,

  input  wire                   beat_valid,
  input  wire                   beat_first,
  input  wire                   line_dropped,
  input  wire                   line_taken,
  input  wire                   line_open,
  input  wire                   line_full,
  input  wire [33:0]            line_address,
  input  wire [15:0]            line_crc,
  input  wire [255:0]           data_low,
  input  wire [31:0]            check_low,
  input  wire [255:0]           data_high,
  input  wire [31:0]            check_high,

  output wire [XFIFO_DEPTH-1:0] write_select,
  output wire [639:0]           write_record,
  output reg  [3:0]             write_gray,
  input  wire [3:0]             read_gray,      // from core_clk

  input  wire                   ep_toggle,      // from core_clk
  input  wire [13:0]            ep_epoch,       // from core_clk, stable while ep_toggle crosses
  output reg                    epoch_toggle_seen,
  output reg  [3:0]             switch_pointer
);

  // POINTER CODE
  // Pointers count from 8 - depth to 7 + depth. Over that range the Gray code
  // also changes one bit at the wrap, which a plain 0 to 2 x depth - 1
  // count would not do for a depth that is not a power of two.
  localparam integer FIRST_VALUE = 8 - XFIFO_DEPTH;
  localparam integer LAST_VALUE  = 7 + XFIFO_DEPTH;
  localparam integer SPAN_VALUE  = 2 * XFIFO_DEPTH;

  localparam [3:0] POINTER_FIRST = FIRST_VALUE[3:0];
  localparam [3:0] POINTER_LAST  = LAST_VALUE[3:0];
  localparam [4:0] POINTER_SPAN  = SPAN_VALUE[4:0];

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

  // LINES LOST TO AN MC RESET
  // The first edge of an mc reset clears the capture and SEC-DED stages. The
  // write pointer then steps once for each line they held, one Gray step a
  // cycle and without a write, so that the core side discards and counts
  // those lines together with the records left in the FIFO.
  reg        lost_line;            // a second lost line still to step over
  wire       lost_line_next;
  wire [1:0] lines_in_stages;
  wire       lost_step;

  assign lines_in_stages = {1'b0, line_taken} + {1'b0, line_open} + {1'b0, line_full};
  assign lost_step = lost_line | (!mc_reset_n & (lines_in_stages != 2'd0));
  assign lost_line_next = !lost_line & !mc_reset_n & lines_in_stages[1];

  always @(posedge mc_clk) begin
    if (!core_reset_n) begin
      lost_line <= 1'b0;
    end else begin
      lost_line <= lost_line_next;
    end
  end

  // WRITE POINTER
  // An mc reset leaves the pointer where it is, so that the pointer crossing
  // moves only in single Gray steps. A core reset empties both sides and
  // returns it to the start.
  reg  [3:0]             write_pointer;
  reg  [XFIFO_DEPTH-1:0] write_slot;      // one-hot entry
  wire                   write_enable;
  wire                   write_step;
  wire [3:0]             write_pointer_next;
  wire [3:0]             write_pointer_after;
  wire [3:0]             write_pointer_final;  // after the steps still due

  assign write_enable = line_full & mc_reset_n & core_reset_n;
  assign write_step = write_enable | lost_step;
  assign write_pointer_next = next_pointer(write_pointer);
  assign write_pointer_after = write_step ? write_pointer_next : write_pointer;
  assign write_pointer_final = lost_line_next ? next_pointer(write_pointer_after) : write_pointer_after;
  assign write_select = write_slot & {XFIFO_DEPTH{write_enable}};

  always @(posedge mc_clk) begin
    if (!core_reset_n) begin
      write_pointer <= POINTER_FIRST;
      write_gray <= to_gray(POINTER_FIRST);
      write_slot <= {{(XFIFO_DEPTH-1){1'b0}}, 1'b1};
    end else if (write_step) begin
      write_pointer <= write_pointer_next;
      write_gray <= to_gray(write_pointer_next);
      write_slot <= {write_slot[XFIFO_DEPTH-2:0], write_slot[XFIFO_DEPTH-1]};
    end
  end

  // RECORD
  reg [13:0] epoch;

  assign write_record = {check_high, check_low, data_high, line_address, epoch, line_crc, data_low};

  // READ POINTER
  wire [3:0] read_gray_synced;
  wire [3:0] read_pointer;
  wire [4:0] pointer_difference;
  wire [4:0] records_held;

  wlr_sync #(.WIDTH(4)) u_read_sync (
    .clk (mc_clk),
    .d   (read_gray),
    .q   (read_gray_synced)
  );

  assign read_pointer = to_binary(read_gray_synced);
  assign pointer_difference = {1'b0, write_pointer} - {1'b0, read_pointer};
  assign records_held = pointer_difference[4] ? pointer_difference + POINTER_SPAN : pointer_difference;

  // CREDITS
  // A credit goes out whenever the credits held by the controller, the lines
  // in the pipeline and the records in the FIFO leave an entry free. Filtered
  // and dropped lines leave the pipeline, so their credits come back the same
  // way. The read pointer lags after a reset, which only delays credits.
  reg  [2:0] controller_credits;
  wire [5:0] entries_committed;
  wire       give_credit;
  wire       port_line;

  localparam integer LIMIT_VALUE = XFIFO_DEPTH;
  localparam [5:0]   CREDIT_LIMIT = LIMIT_VALUE[5:0];

  assign entries_committed = {3'd0, controller_credits}
                           + {5'd0, beat_valid & beat_first}
                           + {5'd0, line_open}
                           + {5'd0, line_full}
                           + {1'b0, records_held};

  assign give_credit = entries_committed < CREDIT_LIMIT;
  assign port_line = snp_valid & snp_first;

  always @(posedge mc_clk) begin
    if (!mc_reset_n) begin
      controller_credits <= 3'd0;
      snp_credit <= 1'b0;
    end else begin
      controller_credits <= controller_credits + {2'd0, give_credit} - {2'd0, port_line};
      snp_credit <= give_credit;
    end
  end

  // EPOCH SWITCH
  // Records written at the switch edge still carry the old epoch, and the
  // switch pointer counts them.
  wire epoch_toggle_synced;

  wlr_sync #(.WIDTH(1)) u_epoch_sync (
    .clk (mc_clk),
    .d   (ep_toggle),
    .q   (epoch_toggle_synced)
  );

  // Either reset takes ep_epoch directly. If it changes at the release, the
  // toggle follows within two cycles and switches again before the first
  // record can be written.
  always @(posedge mc_clk) begin
    if (!core_reset_n) begin
      epoch <= ep_epoch;
      epoch_toggle_seen <= epoch_toggle_synced;
      switch_pointer <= POINTER_FIRST;
    end else if (!mc_reset_n || epoch_toggle_synced != epoch_toggle_seen) begin
      epoch <= ep_epoch;
      epoch_toggle_seen <= epoch_toggle_synced;
      if (epoch_toggle_synced != epoch_toggle_seen) begin
        switch_pointer <= write_pointer_final;
      end
    end
  end

  // CORE RESET DROPS
  // cfg_drop crosses as Gray code, so it moves one step at a time. An mc
  // reset alone marks the whole count as old, and the count then steps back
  // to zero one a cycle. A drop in that time takes the place of a step down.
  reg  [7:0] drop_count;
  reg  [7:0] drops_old;
  reg  [7:0] drop_count_next;
  wire [7:0] drops_to_remove;
  wire       remove_step;

  assign drops_to_remove = mc_reset_n ? drops_old : drop_count;
  assign remove_step = drops_to_remove != 8'd0;

  always @* begin
    drop_count_next = drop_count;
    if (line_dropped && !remove_step) begin
      drop_count_next = drop_count + 8'd1;
    end else if (!line_dropped && remove_step) begin
      drop_count_next = drop_count - 8'd1;
    end
  end

  // With both resets asserted nothing on the core side can read the count,
  // so it is cleared at once.
  always @(posedge mc_clk) begin
    if (!mc_reset_n && !core_reset_n) begin
      drops_old <= 8'd0;
      drop_count <= 8'd0;
      cfg_drop <= 8'd0;
    end else begin
      drops_old <= remove_step ? drops_to_remove - 8'd1 : 8'd0;
      drop_count <= drop_count_next;
      cfg_drop <= drop_count_next ^ (drop_count_next >> 1);
    end
  end

  // WAKE
  always @(posedge mc_clk) begin
    if (!mc_reset_n) begin
      wake <= 1'b0;
    end else begin
      wake <= snp_valid | beat_valid | line_open | line_full | (write_gray != read_gray_synced);
    end
  end

endmodule
