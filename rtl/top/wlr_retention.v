// Log pointers, acknowledgment handling and the generation count.
module wlr_retention (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        link_running,
  input  wire        restart_pending,
  input  wire        grant,
  input  wire        commit,
  input  wire        replay_advance,
  input  wire        replay_jump,
  input  wire        replay_taken,
  input  wire        lnk_down,
  input  wire        rx_valid,
  input  wire [1:0]  rx_kind,
  input  wire [63:0] rx_data,
  output reg         packet_valid,
  output reg  [1:0]  packet_kind,
  output reg  [63:0] packet_data,
  output reg  [31:0] tail,
  output reg  [31:0] head,
  output reg  [31:0] replay,
  output reg  [3:0]  replay_bank,
  output reg  [9:0]  held,
  output wire        log_full,
  output reg         pending,
  output reg         passed,
  output reg         replay_request,
  output reg  [7:0]  generation,
  output reg         ready,
  output reg  [31:0] ack_ignored,
  output reg  [31:0] nak_count,
  output wire        busy
);

  localparam KIND_ACK = 2'd0;
  localparam KIND_NAK = 2'd1;

  // GENERATION

  // The count lives through a core reset. It clears when the link reset was
  // seen at any point of the core reset, and steps when the core reset ends.
  reg together;

  always @(posedge clk) begin
    ready <= rst_n;
    if (!rst_n) begin
      together <= (ready ? 1'b0 : together) | ~link_running;
    end
    if (rst_n && !ready) begin
      generation <= together ? 8'd0 : generation + 8'd1;
    end
  end

  // RECEIVED PACKET

  always @(posedge clk) begin
    if (!rst_n) begin
      packet_valid <= 1'b0;
    end else begin
      packet_valid <= rx_valid;
    end
  end

  always @(posedge clk) begin
    packet_kind <= rx_kind;
    packet_data <= rx_data;
  end

  // ACK DISTANCES

  reg        ack_valid;
  reg        nak_valid;
  reg        ack_generation_ok;
  reg [31:0] ack_value;
  reg [31:0] distance_from_head;
  reg [31:0] distance_from_previous;
  reg        beyond_commit;
  reg        previous_taken;
  reg [31:0] commit_point;

  wire [31:0] commit_distance = commit_point - packet_data[31:0];

  always @(posedge clk) begin
    if (!rst_n) begin
      ack_valid <= 1'b0;
      nak_valid <= 1'b0;
    end else begin
      ack_valid <= packet_valid & (packet_kind == KIND_ACK);
      nak_valid <= packet_valid & (packet_kind == KIND_NAK);
    end
  end

  always @(posedge clk) begin
    ack_generation_ok <= packet_data[39:32] == generation;
    ack_value <= packet_data[31:0];
    distance_from_head <= packet_data[31:0] - head;
    distance_from_previous <= packet_data[31:0] - ack_value;
    beyond_commit <= commit_distance[31];
  end

  // ACK DECISION

  // A head moved by the previous packet is not yet in distance_from_head, so
  // the distance from that packet's value is used instead.
  wire [31:0] distance = previous_taken ? distance_from_previous : distance_from_head;
  wire        in_window = (|distance) & ~distance[31] & ~beyond_commit;
  // ACKs are ignored until the standby confirms the restart, because any
  // earlier one may belong to an old incarnation of the same generation.
  wire        ack_taken = ack_valid & ack_generation_ok & in_window & ~restart_pending;
  wire        ack_refused = ack_valid & ~ack_taken;

  always @(posedge clk) begin
    if (!rst_n) begin
      previous_taken <= 1'b0;
    end else begin
      previous_taken <= ack_taken;
    end
  end

  // POINTERS

  // tail and replay select a registered successor, so the late grant and
  // advance never reach an incrementer. A successor is a cycle behind its
  // pointer, which is safe because the arbiter never grants in two
  // consecutive cycles, and the packer never advances replay in the cycle
  // after a record start or a reload.
  wire replay_reset = lnk_down | replay_request | nak_valid | replay_jump;

  reg [31:0] next_tail;
  reg [31:0] next_replay;

  always @(posedge clk) begin
    next_tail <= tail + 32'd1;
    next_replay <= replay + 32'd1;
  end

  // SUCCESSOR CHECKS
  // Simulation only: a pointer that moves must not have moved in the cycle
  // before, or its successor register is stale.
  reg tail_moved;
  reg replay_moved;

  always @(posedge clk) begin
    tail_moved <= rst_n & grant;
    replay_moved <= rst_n & (replay_reset | replay_advance);
    if (rst_n) begin
      assert (!(grant && tail_moved));
      assert (!(replay_advance && !replay_reset && replay_moved));
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      tail <= 32'd0;
      commit_point <= 32'd0;
      head <= 32'd0;
      replay <= 32'd0;
      replay_bank <= 4'b0001;
      replay_request <= 1'b0;
    end else begin
      if (grant) begin
        tail <= next_tail;
      end
      if (commit) begin
        commit_point <= commit_point + 32'd1;
      end
      if (ack_taken) begin
        head <= ack_value;
      end
      if (replay_reset) begin
        replay <= head;
        replay_bank <= 4'b0001 << head[1:0];
      end else if (replay_advance) begin
        replay <= next_replay;
        replay_bank <= {replay_bank[2:0], replay_bank[3]};
      end
      if (nak_valid) begin
        replay_request <= 1'b1;
      end else if (replay_taken) begin
        replay_request <= 1'b0;
      end
    end
  end

  // DERIVED FLAGS

  // tail stays within 512 of head and replay within 512 of head, so their
  // low bits decide. commit_point can run 1024 ahead of replay, where pending
  // reads clear, but only with head 512 past replay, and passed then moves
  // the packer to head.
  // A flag is cleared for one cycle after replay is reloaded, since it was
  // computed from the old value. pending stays clear for a second cycle, so
  // that the close judgement on the new replay point is ready before the
  // first record after a reload can be packed.
  wire [9:0]  held_next = tail[9:0] - head[9:0];
  wire [10:0] ahead = head[10:0] - replay[10:0];

  reg replay_reloaded;

  always @(posedge clk) begin
    if (!rst_n) begin
      replay_reloaded <= 1'b0;
      held <= 10'd0;
      pending <= 1'b0;
      passed <= 1'b0;
    end else begin
      replay_reloaded <= replay_reset;
      held <= held_next;
      pending <= ~replay_reset & ~replay_reloaded & (commit_point[9:0] != replay[9:0]);
      passed <= ~replay_reset & (|ahead) & ~ahead[10];
    end
  end

  assign log_full = held[9];

  // COUNTERS

  // A refused ACK is counted one cycle later, so the window decision does not
  // reach into the counter's carry chain.
  reg ack_refused_seen;

  always @(posedge clk) begin
    if (!rst_n) begin
      ack_refused_seen <= 1'b0;
      ack_ignored <= 32'd0;
      nak_count <= 32'd0;
    end else begin
      ack_refused_seen <= ack_refused;
      if (ack_refused_seen && !(&ack_ignored)) begin
        ack_ignored <= ack_ignored + 32'd1;
      end
      if (nak_valid && !(&nak_count)) begin
        nak_count <= nak_count + 32'd1;
      end
    end
  end

  assign busy = packet_valid | ack_valid | nak_valid | replay_request;

endmodule
