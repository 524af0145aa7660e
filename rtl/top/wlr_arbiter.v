// Round-robin arbiter over the partitions and the row bus sequencing.
module wlr_arbiter (
  input  wire       clk,
  input  wire       rst_n,
  input  wire [7:0] log_avail,
  input  wire [7:0] ep_ack,
  input  wire       ep_toggle,
  input  wire       barrier_active,
  input  wire       log_full,
  input  wire [8:0] tail,
  output reg  [7:0] log_grant,
  output wire       grant,
  output wire [7:0] select,
  output wire       bus_valid,
  output wire       bus_east,
  output wire       bus_second,
  output reg  [8:0] bus_sequence,
  output wire [7:0] partition_busy,
  output wire       busy
);

  reg [2:0] last;
  reg [8:0] grant_sequence;
  reg [7:0] row_first;
  reg [7:0] row_second;

  // CHOICE

  // A partition that has drained to its switch waits for the others, and the
  // one whose row 0 is on the bus is skipped so that its log_avail can settle.
  wire [7:0] drained = ~(ep_ack ^ {8{ep_toggle}});
  wire [7:0] eligible = log_avail & ~({8{barrier_active}} & drained) & ~row_first;
  wire [7:0] after_last = eligible & (8'hFE << last);
  wire [7:0] candidates = (|after_last) ? after_last : eligible;
  wire [7:0] choice = candidates & (~candidates + 8'd1);

  wire       allowed = rst_n & ~log_full & ~(|log_grant);
  wire [7:0] grant_now = allowed ? choice : 8'd0;
  wire [2:0] choice_index;

  assign choice_index[0] = choice[1] | choice[3] | choice[5] | choice[7];
  assign choice_index[1] = choice[2] | choice[3] | choice[6] | choice[7];
  assign choice_index[2] = choice[4] | choice[5] | choice[6] | choice[7];

  // A choice exists whenever any partition is eligible, so the grant skips
  // the round-robin search and stays short for the tail registers.
  assign grant = allowed & (|eligible);

  // GRANT AND ROW STAGES

  always @(posedge clk) begin
    if (!rst_n) begin
      last <= 3'd7;
      log_grant <= 8'd0;
      row_first <= 8'd0;
      row_second <= 8'd0;
    end else begin
      log_grant <= grant_now;
      row_first <= log_grant;
      row_second <= row_first;
      if (grant) begin
        last <= choice_index;
      end
    end
  end

  always @(posedge clk) begin
    if (grant) begin
      grant_sequence <= tail;
    end
    if (|log_grant) begin
      bus_sequence <= grant_sequence;
    end
  end

  // BUS CONTROL

  assign select = row_first | row_second;
  assign bus_valid = |select;
  assign bus_east = |select[3:0];
  assign bus_second = |row_second;

  assign partition_busy = log_grant | row_first | row_second;
  assign busy = |partition_busy;

endmodule
