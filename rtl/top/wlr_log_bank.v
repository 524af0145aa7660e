// Log bank of 256 rows by 320 bits in three single-port macros.
module wlr_log_bank (
  input  wire         clk,
  input  wire         write_enable,
  input  wire [7:0]   write_address,
  input  wire [319:0] write_row,
  input  wire         read_enable,
  input  wire [7:0]   read_address,
  output wire [319:0] read_row
);

  wire       enable = write_enable | read_enable;
  wire [7:0] address = write_enable ? write_address : read_address;

  fakeram_256x128 u_low (
    .rd_out  (read_row[127:0]),
    .addr_in (address),
    .we_in   (write_enable),
    .wd_in   (write_row[127:0]),
    .clk     (clk),
    .ce_in   (enable)
  );

  fakeram_256x128 u_middle (
    .rd_out  (read_row[255:128]),
    .addr_in (address),
    .we_in   (write_enable),
    .wd_in   (write_row[255:128]),
    .clk     (clk),
    .ce_in   (enable)
  );

  fakeram_256x64 u_high (
    .rd_out  (read_row[319:256]),
    .addr_in (address),
    .we_in   (write_enable),
    .wd_in   (write_row[319:256]),
    .clk     (clk),
    .ce_in   (enable)
  );

endmodule
