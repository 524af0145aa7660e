// One step of CRC-32 (0x04C11DB7, most significant bit first) over WIDTH message bits.
module wlr_crc32 #(
  parameter WIDTH = 256,
  parameter STATE_USED = 1,
  parameter DATA_USED = 1
) (
  input  wire [31:0]      state,
  input  wire [WIDTH-1:0] data,
  output wire [31:0]      next
);

  localparam [31:0] POLYNOMIAL = 32'h04C11DB7;

  // Message bit k enters the result as x^(k+32) mod P and state bit j as
  // x^(j+WIDTH) mod P, so each output bit is a fixed parity over the inputs.
  function [WIDTH+31:0] row_mask;
    input [4:0] out_bit;
    integer k;
    reg [31:0] power;
    begin
      row_mask = {(WIDTH+32){1'b0}};
      power = POLYNOMIAL;
      for (k = 0; k < WIDTH; k = k + 1) begin
        row_mask[k] = power[out_bit];
        if (k >= WIDTH - 32) begin
          row_mask[WIDTH + k - (WIDTH - 32)] = power[out_bit];
        end
        power = {power[30:0], 1'b0} ^ (power[31] ? POLYNOMIAL : 32'd0);
      end
    end
  endfunction

  // An input that an instance ties to zero is left out of the masks, since
  // synthesis keeps this module whole and cannot see the constant.
  localparam [WIDTH+31:0] USED = {{32{STATE_USED != 0}}, {WIDTH{DATA_USED != 0}}};

  genvar i;

  generate
    for (i = 0; i < 32; i = i + 1) begin : g_bit
      localparam [WIDTH+31:0] MASK = row_mask(i) & USED;
      assign next[i] = ^({state, data} & MASK);
    end
  endgenerate

endmodule
