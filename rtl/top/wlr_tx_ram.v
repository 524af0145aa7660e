// Transmit FIFO storage of 64 flits in four two-clock register files.
module wlr_tx_ram (
  input  wire         clk_write,
  input  wire         write_enable,
  input  wire [5:0]   write_address,
  input  wire [255:0] write_data,
  input  wire         clk_read,
  input  wire         read_enable,
  input  wire [5:0]   read_address,
  output wire [255:0] read_data
);

  // full-width writes
  wire [63:0] write_mask = {64{1'b1}};

  fakeregfile_64x64 u_regfile0 (
    .rclk      (clk_read),
    .wclk      (clk_write),
    .rdata_out (read_data[63:0]),
    .wen_in    (write_enable),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .waddr_in  (write_address),
    .wdata_in  (write_data[63:0]),
    .wmask_in  (write_mask)
  );

  fakeregfile_64x64 u_regfile1 (
    .rclk      (clk_read),
    .wclk      (clk_write),
    .rdata_out (read_data[127:64]),
    .wen_in    (write_enable),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .waddr_in  (write_address),
    .wdata_in  (write_data[127:64]),
    .wmask_in  (write_mask)
  );

  fakeregfile_64x64 u_regfile2 (
    .rclk      (clk_read),
    .wclk      (clk_write),
    .rdata_out (read_data[191:128]),
    .wen_in    (write_enable),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .waddr_in  (write_address),
    .wdata_in  (write_data[191:128]),
    .wmask_in  (write_mask)
  );

  fakeregfile_64x64 u_regfile3 (
    .rclk      (clk_read),
    .wclk      (clk_write),
    .rdata_out (read_data[255:192]),
    .wen_in    (write_enable),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .waddr_in  (write_address),
    .wdata_in  (write_data[255:192]),
    .wmask_in  (write_mask)
  );

endmodule
