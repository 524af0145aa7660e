// Landing register for the row buses of one partition column.
module wlr_column_mux (
  input  wire         clk,
  input  wire [3:0]   select,
  input  wire [319:0] row0,
  input  wire [319:0] row1,
  input  wire [319:0] row2,
  input  wire [319:0] row3,
  output reg  [319:0] landed_row
);

  always @(posedge clk) begin
    landed_row <= ({320{select[0]}} & row0)
                | ({320{select[1]}} & row1)
                | ({320{select[2]}} & row2)
                | ({320{select[3]}} & row3);
  end

endmodule
