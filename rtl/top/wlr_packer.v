// Packer from committed log rows to link flits with the frame CRC-32.
module wlr_packer (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         clock_on,
  input  wire         ready,
  input  wire [7:0]   generation,
  input  wire [31:0]  replay,
  input  wire [3:0]   replay_bank,
  input  wire         pending,
  input  wire         passed,
  input  wire         replay_request,
  input  wire         lnk_down,
  output wire         replay_advance,
  output wire         replay_jump,
  output wire         replay_taken,
  input  wire [3:0]   bank_write,
  output wire [3:0]   read_enable,
  output wire [7:0]   read_address,
  input  wire [319:0] bank0_row,
  input  wire [319:0] bank1_row,
  input  wire [319:0] bank2_row,
  input  wire [319:0] bank3_row,
  input  wire         restart_pending,
  input  wire         close_pending,
  input  wire         close_ready,
  input  wire         at_barrier,
  input  wire [13:0]  closed_epoch,
  input  wire [31:0]  barrier,
  input  wire [63:0]  discards,
  input  wire         read_valid,
  input  wire [7:0]   read_register,
  input  wire         read_tag,
  input  wire [31:0]  read_value,
  output wire         read_taken,
  output reg          wr_valid,
  output reg  [1:0]   wr_kind,
  output reg  [255:0] wr_flit,
  input  wire         wr_ready,
  output wire         busy
);

  localparam KIND_DATA = 2'd0;
  localparam KIND_TRAILER = 2'd1;
  localparam KIND_STATUS = 2'd2;
  localparam KIND_MARKER = 2'd3;

  localparam [7:0] TYPE_RESTART = 8'h01;
  localparam [7:0] TYPE_CLOSE = 8'h02;
  localparam [7:0] TYPE_READ = 8'h03;
  localparam [7:0] TYPE_MARKER = 8'h04;

  // ISSUE STATE

  reg        need_marker;
  reg        restart_sent;
  reg        close_sent;
  reg        close_sent_parity;
  reg        in_frame;
  reg        second_row;
  reg [1:0]  row_phase;
  reg [8:0]  record_sequence;
  reg [3:0]  record_bank;
  reg [31:0] frame_sequence;
  reg [3:0]  frame_count;

  reg         issue_valid;
  reg [1:0]   issue_kind;
  reg [1:0]   issue_phase;
  reg         issue_start;
  reg [1:0]   issue_bank;
  reg [127:0] issue_fields;

  // The landing queue has five entries. Reads then run far enough ahead of
  // the gearbox to hide the three-cycle wait behind a bank write, which
  // comes about once a frame while the log refills. With three entries the
  // link lost one cycle in 64.
  localparam [2:0] QUEUE_LAST = 3'd4;

  reg [2:0]  queue_count;
  wire       flush = lnk_down;

  // ISSUE DECISION

  // Every issued operation lands in the queue two cycles later, so issue
  // stops while the queue and the read in flight could fill every slot.
  wire room = ({1'b0, queue_count} + {3'd0, issue_valid}) < {1'b0, QUEUE_LAST};
  wire go = clock_on & ready & room & ~lnk_down & ~replay_request;

  // Row 0 of a record issues only when the queue has room for both rows, so
  // a stalled link cannot hold row 1 back while an ACK releases the record.
  // Row 1 then follows within three cycles (a bank write can hold it for
  // two), and the arbiter cannot write the released slot again until five
  // cycles after the last row 0 that can still start for it.
  wire pair_room = ({1'b0, queue_count} + {3'd0, issue_valid}) < {1'b0, QUEUE_LAST - 3'd1};

  wire start_free = ~(|(bank_write & replay_bank));
  wire second_free = ~(|(bank_write & record_bank));
  // No record and no close leaves before the standby confirms the restart,
  // so every copy of the restart notice is ahead of them on the link.
  wire records_open = pending & ~restart_pending;
  wire close_now = frame_count[3] | ~pending | at_barrier | passed;
  wire want_restart = restart_pending & ~restart_sent;
  // Consecutive closes name consecutive epochs, so the low bit of the closed
  // epoch tells a new close from the one already sent.
  wire close_done = close_sent & (close_sent_parity == closed_epoch[0]);
  wire want_close = close_pending & ~close_done & close_ready & ~restart_pending;

  wire do_marker = go & need_marker;
  wire in_record = go & ~need_marker & in_frame & second_row;
  wire at_boundary = go & ~need_marker & in_frame & ~second_row;
  wire between = go & ~need_marker & ~in_frame;

  wire do_second = in_record & second_free;
  wire do_trailer = at_boundary & close_now;
  wire do_next = at_boundary & ~close_now & start_free & pair_room;
  wire do_restart = between & want_restart;
  wire do_close = between & ~want_restart & want_close;
  wire do_read = between & ~want_restart & ~want_close & read_valid;
  wire do_jump = between & ~want_restart & ~want_close & ~read_valid & passed;
  wire do_first = between & ~want_restart & ~want_close & ~read_valid & ~passed & records_open & start_free & pair_room;

  wire do_row = do_first | do_next | do_second;
  wire do_status = do_restart | do_close | do_read;
  wire issue_now = do_row | do_trailer | do_status | do_marker;

  // The bank read is requested whether or not the bank is written in this
  // cycle. A write takes the macro first, and the row then counts as issued
  // only in a later cycle, so the late bank_write stays off the macro pins.
  // second_row holds only inside a frame, so it tells the second row of a
  // record from a first row without waiting for the issue decision.
  wire want_row = in_record | (at_boundary & ~close_now & pair_room) |
                  (between & ~want_restart & ~want_close & ~read_valid & ~passed & records_open & pair_room);

  wire [1:0] row_bank = second_row ? record_sequence[1:0] : replay[1:0];

  assign read_enable = {4{want_row}} & (second_row ? record_bank : replay_bank);
  assign read_address = second_row ? {record_sequence[8:2], 1'b1} : {replay[8:2], 1'b0};

  assign replay_advance = do_first | do_next;
  assign replay_jump = do_jump;
  assign replay_taken = clock_on & replay_request;
  assign read_taken = do_read;

  // OPERATION FIELDS

  wire [127:0] marker_fields = {64'd0, replay, 16'd0, generation, TYPE_MARKER};
  wire [127:0] restart_fields = {112'd0, generation, TYPE_RESTART};
  wire [127:0] close_fields = {discards, barrier, 2'd0, closed_epoch, generation, TYPE_CLOSE};
  wire [127:0] read_fields = {64'd0, read_value, 7'd0, read_tag, read_register, generation, TYPE_READ};
  wire [127:0] trailer_fields = {70'd0, generation, 14'd0, frame_count, frame_sequence};

  reg [1:0]   kind_now;
  reg [127:0] fields_now;

  always @(*) begin
    kind_now = KIND_DATA;
    fields_now = trailer_fields;
    if (do_marker) begin
      kind_now = KIND_MARKER;
      fields_now = marker_fields;
    end else if (do_trailer) begin
      kind_now = KIND_TRAILER;
    end else if (do_restart) begin
      kind_now = KIND_STATUS;
      fields_now = restart_fields;
    end else if (do_close) begin
      kind_now = KIND_STATUS;
      fields_now = close_fields;
    end else if (do_read) begin
      kind_now = KIND_STATUS;
      fields_now = read_fields;
    end
  end

  // ISSUE REGISTERS

  always @(posedge clk) begin
    if (!rst_n) begin
      need_marker <= 1'b1;
      restart_sent <= 1'b0;
      close_sent <= 1'b0;
      close_sent_parity <= 1'b0;
      in_frame <= 1'b0;
      second_row <= 1'b0;
      row_phase <= 2'd0;
      frame_count <= 4'd0;
    end else if (lnk_down || replay_request) begin
      need_marker <= 1'b1;
      restart_sent <= 1'b0;
      close_sent <= 1'b0;
      in_frame <= 1'b0;
      second_row <= 1'b0;
      row_phase <= 2'd0;
    end else begin
      if (do_marker) begin
        need_marker <= 1'b0;
      end
      if (do_restart) begin
        restart_sent <= 1'b1;
      end
      if (do_close) begin
        close_sent <= 1'b1;
        close_sent_parity <= closed_epoch[0];
      end
      if (do_first) begin
        in_frame <= 1'b1;
        frame_count <= 4'd1;
      end
      if (do_next) begin
        frame_count <= frame_count + 4'd1;
      end
      if (do_first || do_next) begin
        second_row <= 1'b1;
        row_phase <= row_phase + 2'd1;
      end
      if (do_second) begin
        second_row <= 1'b0;
        row_phase <= row_phase + 2'd1;
      end
      if (do_trailer) begin
        in_frame <= 1'b0;
        row_phase <= 2'd0;
      end
    end
  end

  always @(posedge clk) begin
    if (do_first) begin
      frame_sequence <= replay;
    end
    if (do_first || do_next) begin
      record_sequence <= replay[8:0];
      record_bank <= replay_bank;
    end
  end

  always @(posedge clk) begin
    if (!rst_n || flush) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= issue_now;
    end
  end

  always @(posedge clk) begin
    issue_kind <= kind_now;
    issue_phase <= row_phase;
    issue_start <= do_first;
    issue_bank <= row_bank;
    issue_fields <= fields_now;
  end

  // LANDING QUEUE

  // The macro output passes only the bank mux before it is stored.
  reg [319:0] bank_row;

  always @(*) begin
    case (issue_bank)
      2'd0: bank_row = bank0_row;
      2'd1: bank_row = bank1_row;
      2'd2: bank_row = bank2_row;
      default: bank_row = bank3_row;
    endcase
  end

  reg [319:0] entry_data [0:4];
  reg [1:0]   entry_kind [0:4];
  reg [1:0]   entry_phase [0:4];
  reg         entry_start [0:4];
  reg [2:0]   write_slot;
  reg [2:0]   read_slot;

  wire land = issue_valid & ~flush;

  always @(posedge clk) begin
    if (land) begin
      entry_data[write_slot] <= (issue_kind == KIND_DATA) ? bank_row : {192'd0, issue_fields};
      entry_kind[write_slot] <= issue_kind;
      entry_phase[write_slot] <= issue_phase;
      entry_start[write_slot] <= issue_start;
    end
  end

  wire [319:0] front_data = entry_data[read_slot];
  wire [1:0]   front_kind = entry_kind[read_slot];
  wire [1:0]   front_phase = entry_phase[read_slot];
  wire         front_start = entry_start[read_slot];
  wire         front_valid = queue_count != 3'd0;

  // GEARBOX

  // A row whose phase is 3 leaves a full flit behind, and a trailer finds
  // half a flit left when the frame holds an odd number of records. Each
  // takes a second cycle on the same entry.
  reg [255:0] residue;
  reg         residue_valid;
  reg         second_flit;
  reg [13:0]  frame_epoch;

  reg [255:0] flit_next;
  reg [1:0]   kind_next;
  reg         tail_next;
  reg         init_next;
  reg         done;
  reg         load_residue;
  reg [255:0] residue_next;

  always @(*) begin
    flit_next = front_data[255:0];
    kind_next = front_kind;
    tail_next = 1'b1;
    init_next = 1'b1;
    done = 1'b1;
    load_residue = 1'b0;
    residue_next = {192'd0, front_data[319:256]};
    case (front_kind)
      KIND_DATA: begin
        tail_next = 1'b0;
        init_next = front_start;
        load_residue = 1'b1;
        case (front_phase)
          2'd0: begin
            flit_next = front_data[255:0];
          end
          2'd1: begin
            flit_next = {front_data[191:0], residue[63:0]};
            residue_next = {128'd0, front_data[319:192]};
          end
          2'd2: begin
            flit_next = {front_data[127:0], residue[127:0]};
            residue_next = {64'd0, front_data[319:128]};
          end
          default: begin
            if (second_flit) begin
              flit_next = residue;
              load_residue = 1'b0;
            end else begin
              flit_next = {front_data[63:0], residue[191:0]};
              residue_next = front_data[319:64];
              done = 1'b0;
            end
          end
        endcase
      end
      KIND_TRAILER: begin
        if (residue_valid) begin
          flit_next = residue;
          kind_next = KIND_DATA;
          tail_next = 1'b0;
          init_next = 1'b0;
          done = 1'b0;
        end else begin
          flit_next = {front_data[255:50], frame_epoch, front_data[35:0]};
          init_next = 1'b0;
        end
      end
      default: begin
        flit_next = front_data[255:0];
      end
    endcase
  end

  // PIPELINE CONTROL

  wire advance = ~(wr_valid & ~wr_ready);
  wire take = advance & front_valid;
  wire pop = take & done;

  always @(posedge clk) begin
    if (!rst_n || flush) begin
      queue_count <= 3'd0;
      write_slot <= 3'd0;
      read_slot <= 3'd0;
    end else begin
      queue_count <= queue_count + {2'd0, land} - {2'd0, pop};
      if (land) begin
        write_slot <= (write_slot == QUEUE_LAST) ? 3'd0 : write_slot + 3'd1;
      end
      if (pop) begin
        read_slot <= (read_slot == QUEUE_LAST) ? 3'd0 : read_slot + 3'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n || flush) begin
      residue_valid <= 1'b0;
      second_flit <= 1'b0;
    end else if (take) begin
      case (front_kind)
        KIND_DATA: begin
          residue_valid <= ~second_flit | (front_phase != 2'd3);
          second_flit <= (front_phase == 2'd3) & ~second_flit;
        end
        KIND_TRAILER, KIND_MARKER: begin
          residue_valid <= 1'b0;
          second_flit <= 1'b0;
        end
        default: begin
        end
      endcase
    end
  end

  always @(posedge clk) begin
    if (take && load_residue) begin
      residue <= residue_next;
    end
    if (take && front_kind == KIND_DATA && front_start && front_phase == 2'd0) begin
      frame_epoch <= front_data[285:272];
    end
  end

  // FLIT STAGE

  reg         flit_valid;
  reg [255:0] flit;
  reg [1:0]   flit_kind;
  reg         flit_tail;
  reg         flit_init;

  always @(posedge clk) begin
    if (!rst_n || flush) begin
      flit_valid <= 1'b0;
    end else if (advance) begin
      flit_valid <= front_valid;
    end
  end

  always @(posedge clk) begin
    if (advance) begin
      flit <= flit_next;
      flit_kind <= kind_next;
      flit_tail <= tail_next;
      flit_init <= init_next;
    end
  end

  // CRC MESSAGE TERM

  // Trailer, status and marker flits are zero above bit 127, and leading
  // zeros leave a zero CRC state unchanged. The 256-bit term is therefore
  // also the term of their 224 message bits.
  wire [31:0] data_term;

  wlr_crc32 #(
    .WIDTH      (256),
    .STATE_USED (0)
  ) u_data_term (
    .state (32'd0),
    .data  (flit),
    .next  (data_term)
  );

  reg         term_valid;
  reg [255:0] term_flit;
  reg [1:0]   term_kind;
  reg         term_tail;
  reg         term_init;
  reg [31:0]  term;

  always @(posedge clk) begin
    if (!rst_n || flush) begin
      term_valid <= 1'b0;
    end else if (advance) begin
      term_valid <= flit_valid;
    end
  end

  always @(posedge clk) begin
    if (advance) begin
      term_flit <= flit;
      term_kind <= flit_kind;
      term_tail <= flit_tail;
      term_init <= flit_init;
      term <= data_term;
    end
  end

  // CRC STATE AND OUTPUT

  reg  [31:0] crc_state;
  wire [31:0] state_in = term_init ? 32'hFFFFFFFF : crc_state;
  wire [31:0] data_state;
  wire [31:0] tail_state;

  wlr_crc32 #(
    .WIDTH     (256),
    .DATA_USED (0)
  ) u_data_state (
    .state (state_in),
    .data  (256'd0),
    .next  (data_state)
  );

  wlr_crc32 #(
    .WIDTH     (224),
    .DATA_USED (0)
  ) u_tail_state (
    .state (state_in),
    .data  (224'd0),
    .next  (tail_state)
  );

  wire [31:0] frame_crc = ~(tail_state ^ term);

  always @(posedge clk) begin
    if (!rst_n || flush) begin
      wr_valid <= 1'b0;
    end else if (advance) begin
      wr_valid <= term_valid;
    end
  end

  always @(posedge clk) begin
    if (advance) begin
      wr_kind <= term_kind;
      wr_flit <= term_tail ? {frame_crc, term_flit[223:0]} : term_flit;
      if (term_valid && !term_tail) begin
        crc_state <= data_state ^ term;
      end
    end
  end

  // ACTIVITY

  wire work = need_marker | in_frame | want_restart | want_close | read_valid | pending | passed;
  wire moving = issue_valid | front_valid | flit_valid | term_valid | wr_valid;

  assign busy = (work & ~lnk_down) | replay_request | moving;

endmodule
