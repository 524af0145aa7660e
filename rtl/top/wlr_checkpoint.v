// Epoch barrier, sideband handshake and the notices held for the standby.
module wlr_checkpoint (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        sb_ckpt_req,
  output reg         sb_ckpt_ack,
  output reg  [13:0] sb_epoch,
  output reg         ep_toggle,
  output reg  [13:0] ep_epoch,
  input  wire [7:0]  ep_ack,
  input  wire [63:0] ep_discard,
  input  wire [31:0] tail,
  input  wire [31:0] head,
  input  wire [31:0] replay,
  input  wire [7:0]  generation,
  input  wire        packet_valid,
  input  wire [1:0]  packet_kind,
  input  wire [63:0] packet_data,
  output wire        barrier_active,
  output reg         restart_pending,
  output reg         close_pending,
  output reg         close_ready,
  output reg         at_barrier,
  output reg  [13:0] closed_epoch,
  output reg  [31:0] barrier,
  output reg  [63:0] discards,
  output reg  [13:0] open_epoch
);

  localparam IDLE = 2'd0;
  localparam DRAIN = 2'd1;
  localparam CLOSED = 2'd2;

  localparam KIND_WRITE = 2'd2;
  localparam ADDRESS_NOTICE = 8'h03;

  reg [1:0] phase;
  reg       request;
  reg       barrier_valid;
  reg       head_clear;

  // SIDEBAND PORT

  always @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else begin
      request <= sb_ckpt_req;
    end
  end

  // BARRIER

  // A new barrier starts only once the previous close is confirmed and
  // acknowledged, so the log never holds more than one epoch boundary.
  wire all_drained = &(~(ep_ack ^ {8{ep_toggle}}));
  wire start = (phase == IDLE) & request & ~close_pending & head_clear;
  wire finish = (phase == DRAIN) & all_drained;

  // sb_epoch drives the port alone, so it can be placed at the pins. The
  // logic reads open_epoch, which counts the same closes.
  always @(posedge clk) begin
    if (!rst_n) begin
      phase <= IDLE;
      sb_ckpt_ack <= 1'b0;
      sb_epoch <= 14'd0;
      open_epoch <= 14'd0;
      ep_toggle <= 1'b0;
      ep_epoch <= 14'd0;
      barrier_valid <= 1'b0;
    end else begin
      case (phase)
        IDLE: begin
          if (start) begin
            phase <= DRAIN;
            ep_toggle <= ~ep_toggle;
            ep_epoch <= open_epoch + 14'd1;
          end
        end
        DRAIN: begin
          if (finish) begin
            phase <= CLOSED;
            sb_ckpt_ack <= 1'b1;
            sb_epoch <= ep_epoch;
            open_epoch <= open_epoch + 14'd1;
            barrier_valid <= 1'b1;
          end
        end
        default: begin
          if (!request) begin
            phase <= IDLE;
            sb_ckpt_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  always @(posedge clk) begin
    if (finish) begin
      closed_epoch <= open_epoch;
      barrier <= tail;
      discards <= ep_discard;
    end
  end

  assign barrier_active = phase == DRAIN;

  // NOTICES

  wire notice_write = packet_valid & (packet_kind == KIND_WRITE) & (packet_data[47:40] == ADDRESS_NOTICE);
  wire restart_confirmed = notice_write & packet_data[0] & (packet_data[15:8] == generation);
  wire close_confirmed = notice_write & packet_data[1] & (packet_data[29:16] == closed_epoch);

  always @(posedge clk) begin
    if (!rst_n) begin
      restart_pending <= 1'b1;
      close_pending <= 1'b0;
    end else begin
      if (restart_confirmed) begin
        restart_pending <= 1'b0;
      end
      if (finish) begin
        close_pending <= 1'b1;
      end else if (close_confirmed) begin
        close_pending <= 1'b0;
      end
    end
  end

  // POSITION AGAINST THE BARRIER

  // Behind the barrier head is at most 512 records away. replay can be 1024
  // away, because it stays at the old head after an ACK until the packer
  // jumps, and head can then be 512 past it. A larger distance means the
  // pointer is at or past the barrier. The distances are registered before
  // they are judged, and a judgement is held off for the two cycles in which
  // a new barrier has not yet reached them. at_barrier is an equality, so it
  // follows replay in the next cycle, in time for the frame boundary.
  reg  [31:0] head_to_barrier;
  reg  [31:0] replay_to_barrier;
  reg         finish_seen;

  always @(posedge clk) begin
    head_to_barrier <= barrier - head;
    replay_to_barrier <= barrier - replay;
  end

  wire head_beyond = (|head_to_barrier[31:10]) | (head_to_barrier[9] & (|head_to_barrier[8:0]));
  wire replay_beyond = (|replay_to_barrier[31:11]) | (replay_to_barrier[10] & (|replay_to_barrier[9:0]));
  wire barrier_settled = barrier_valid & ~finish & ~finish_seen;

  always @(posedge clk) begin
    if (!rst_n) begin
      finish_seen <= 1'b0;
      head_clear <= 1'b1;
      close_ready <= 1'b0;
      at_barrier <= 1'b0;
    end else begin
      finish_seen <= finish;
      head_clear <= ~barrier_valid | (barrier_settled & (~(|head_to_barrier) | head_beyond));
      close_ready <= barrier_settled & (~(|replay_to_barrier) | replay_beyond);
      at_barrier <= barrier_valid & (replay == barrier) & ~finish;
    end
  end

endmodule
