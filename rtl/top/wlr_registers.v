// Configuration and status registers reached by link packets.
module wlr_registers (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         packet_valid,
  input  wire [1:0]   packet_kind,
  input  wire [63:0]  packet_data,
  input  wire [9:0]   held,
  input  wire [7:0]   generation,
  input  wire [13:0]  open_epoch,
  input  wire [31:0]  head,
  input  wire [31:0]  ack_ignored,
  input  wire [31:0]  nak_count,
  input  wire [63:0]  drop_gray,
  output reg  [7:0]   cfg_enable,
  output reg  [275:0] cfg_range,
  output reg          cfg_toggle,
  output wire         cfg_hold,
  output reg          read_valid,
  output reg  [7:0]   read_register,
  output reg          read_tag,
  output reg  [31:0]  read_value,
  input  wire         read_taken,
  output wire         busy
);

  localparam KIND_WRITE = 2'd2;
  localparam KIND_READ = 2'd3;
  localparam [31:0] IDENTITY = 32'h574C5201;

  // Published values stay stable for this many cycles after each toggle,
  // longer than the toggle takes to cross into the slowest mc_clk.
  localparam [3:0] HOLD_CYCLES = 4'd15;

  wire [7:0]  address = packet_data[47:40];
  wire [31:0] value = packet_data[31:0];
  wire        write = packet_valid & (packet_kind == KIND_WRITE);
  wire        read = packet_valid & (packet_kind == KIND_READ);
  wire        tag = packet_data[0];

  // WRITABLE REGISTERS

  reg [7:0]  control;
  reg [33:0] range_base [0:3];
  reg [33:0] range_limit [0:3];
  reg [3:0]  range_enable;

  wire write_control = write & (address == 8'h01);
  wire write_range = write & (address[7:4] == 4'h1);
  wire [1:0] range_index = address[3:2];

  always @(posedge clk) begin
    if (!rst_n) begin
      control <= 8'd0;
      range_enable <= 4'd0;
      range_base[0] <= 34'd0;
      range_base[1] <= 34'd0;
      range_base[2] <= 34'd0;
      range_base[3] <= 34'd0;
      range_limit[0] <= 34'd0;
      range_limit[1] <= 34'd0;
      range_limit[2] <= 34'd0;
      range_limit[3] <= 34'd0;
    end else begin
      if (write_control) begin
        control <= value[7:0];
      end
      if (write_range) begin
        case (address[1:0])
          2'd0: range_base[range_index][31:0] <= value;
          2'd1: begin
            range_base[range_index][33:32] <= value[1:0];
            range_enable[range_index] <= value[31];
          end
          2'd2: range_limit[range_index][31:0] <= value;
          default: range_limit[range_index][33:32] <= value[1:0];
        endcase
      end
    end
  end

  // PUBLISHED CONFIGURATION

  reg       changed;
  reg [3:0] hold_count;

  wire publish = changed & (hold_count == 4'd0);

  always @(posedge clk) begin
    if (!rst_n) begin
      changed <= 1'b0;
      hold_count <= 4'd0;
      cfg_toggle <= 1'b0;
      cfg_enable <= 8'd0;
      cfg_range <= 276'd0;
    end else begin
      changed <= (changed & ~publish) | write_control | write_range;
      if (publish) begin
        hold_count <= HOLD_CYCLES;
        cfg_toggle <= ~cfg_toggle;
        cfg_enable <= control;
        cfg_range <= {range_enable[3], range_limit[3], range_base[3],
                      range_enable[2], range_limit[2], range_base[2],
                      range_enable[1], range_limit[1], range_base[1],
                      range_enable[0], range_limit[0], range_base[0]};
      end else if (hold_count != 4'd0) begin
        hold_count <= hold_count - 4'd1;
      end
    end
  end

  assign cfg_hold = changed | (hold_count != 4'd0);

  // DROP COUNTS

  wire [63:0] drop_count;

  genvar channel;

  generate
    for (channel = 0; channel < 8; channel = channel + 1) begin : g_drop
      wlr_gray_to_binary #(
        .WIDTH (8)
      ) u_drop_binary (
        .gray   (drop_gray[8*channel+7:8*channel]),
        .binary (drop_count[8*channel+7:8*channel])
      );
    end
  endgenerate

  // READ

  // The address is taken first and the value in the next cycle. The answer
  // then waits here for the packer. A read with the tag of the waiting one is
  // a retry and is dropped. A read with the other tag replaces it, because the
  // standby sends a new read only once it holds the answer to the old one, so
  // the waiting read is a late retry.
  reg lookup;
  reg [31:0] read_dropped;

  reg [31:0] selected;

  always @(*) begin
    selected = 32'd0;
    case (read_register)
      8'h00: selected = IDENTITY;
      8'h01: selected = {24'd0, control};
      8'h02: selected = {open_epoch, generation, held};
      8'h04: selected = ack_ignored;
      8'h05: selected = nak_count;
      8'h06: selected = read_dropped;
      8'h07: selected = head;
      8'h08: selected = {24'd0, drop_count[7:0]};
      8'h09: selected = {24'd0, drop_count[15:8]};
      8'h0A: selected = {24'd0, drop_count[23:16]};
      8'h0B: selected = {24'd0, drop_count[31:24]};
      8'h0C: selected = {24'd0, drop_count[39:32]};
      8'h0D: selected = {24'd0, drop_count[47:40]};
      8'h0E: selected = {24'd0, drop_count[55:48]};
      8'h0F: selected = {24'd0, drop_count[63:56]};
      8'h10, 8'h14, 8'h18, 8'h1C: selected = range_base[read_register[3:2]][31:0];
      8'h11, 8'h15, 8'h19, 8'h1D: selected = {range_enable[read_register[3:2]], 29'd0, range_base[read_register[3:2]][33:32]};
      8'h12, 8'h16, 8'h1A, 8'h1E: selected = range_limit[read_register[3:2]][31:0];
      8'h13, 8'h17, 8'h1B, 8'h1F: selected = {30'd0, range_limit[read_register[3:2]][33:32]};
      default: selected = 32'd0;
    endcase
  end

  wire read_busy = lookup | read_valid;
  wire read_drop = read & read_busy & (tag == read_tag);
  wire read_accept = read & ~read_drop;

  always @(posedge clk) begin
    if (!rst_n) begin
      lookup <= 1'b0;
      read_valid <= 1'b0;
      read_dropped <= 32'd0;
    end else begin
      lookup <= read_accept;
      if (read_accept || read_taken) begin
        read_valid <= 1'b0;
      end else if (lookup) begin
        read_valid <= 1'b1;
      end
      if (read_drop && !(&read_dropped)) begin
        read_dropped <= read_dropped + 32'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (read_accept) begin
      read_register <= address;
      read_tag <= tag;
    end
    if (lookup) begin
      read_value <= selected;
    end
  end

  assign busy = packet_valid | cfg_hold | lookup;

endmodule
