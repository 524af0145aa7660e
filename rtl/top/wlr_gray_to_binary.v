// Gray code to binary conversion.
module wlr_gray_to_binary #(
  parameter WIDTH = 7
) (
  input  wire [WIDTH-1:0] gray,
  output wire [WIDTH-1:0] binary
);

  genvar index;

  generate
    for (index = 0; index < WIDTH; index = index + 1) begin : g_bit
      assign binary[index] = ^gray[WIDTH-1:index];
    end
  endgenerate

endmodule
