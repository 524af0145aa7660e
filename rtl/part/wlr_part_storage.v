// Crossing FIFO records in flops, one clock gate per entry.
module wlr_part_storage #(
  parameter XFIFO_DEPTH = 6
) (
  input  wire                       mc_clk,
  input  wire                       test_mode,

  input  wire [XFIFO_DEPTH-1:0]     write_select,
  input  wire [639:0]               write_record,

  output wire [640*XFIFO_DEPTH-1:0] entries
);

  genvar e;
  generate
    for (e = 0; e < XFIFO_DEPTH; e = e + 1) begin : g_entry
      wire         entry_clk;
      reg  [639:0] record;

      wlr_clk_gate u_entry_gate (
        .clk_in      (mc_clk),
        .enable      (write_select[e]),
        .test_enable (test_mode),
        .clk_out     (entry_clk)
      );

      always @(posedge entry_clk) begin
        record <= write_record;
      end

      assign entries[640*e +: 640] = record;
    end
  endgenerate

endmodule
