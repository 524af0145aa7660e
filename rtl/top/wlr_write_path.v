// Second mux level and the bank write register.
module wlr_write_path (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         bus_valid,
  input  wire         bus_east,
  input  wire         bus_second,
  input  wire [8:0]   bus_sequence,
  input  wire [319:0] east_row,
  input  wire [319:0] west_row,
  output reg  [3:0]   bank_write,
  output reg  [7:0]   write_address,
  output reg  [319:0] write_row,
  output wire         commit,
  output wire         busy
);

  // COLUMN STAGE

  reg       landed_valid;
  reg       landed_east;
  reg       landed_second;
  reg [8:0] landed_sequence;

  always @(posedge clk) begin
    if (!rst_n) begin
      landed_valid <= 1'b0;
    end else begin
      landed_valid <= bus_valid;
    end
  end

  always @(posedge clk) begin
    landed_east <= bus_east;
    landed_second <= bus_second;
    landed_sequence <= bus_sequence;
  end

  // WRITE STAGE

  reg write_second;

  always @(posedge clk) begin
    if (!rst_n) begin
      bank_write <= 4'd0;
    end else begin
      bank_write[0] <= landed_valid & (landed_sequence[1:0] == 2'd0);
      bank_write[1] <= landed_valid & (landed_sequence[1:0] == 2'd1);
      bank_write[2] <= landed_valid & (landed_sequence[1:0] == 2'd2);
      bank_write[3] <= landed_valid & (landed_sequence[1:0] == 2'd3);
    end
  end

  always @(posedge clk) begin
    write_second <= landed_second;
    write_address <= {landed_sequence[8:2], landed_second};
    write_row <= landed_east ? east_row : west_row;
  end

  assign commit = (|bank_write) & write_second;
  assign busy = landed_valid | (|bank_write);

endmodule
