// Hsiao (72,64) check bits of one 64-bit data word.
module wlr_secded_encode (
  input  wire [63:0] data,
  output wire [7:0]  check
);

  // COLUMN TABLE
  // Bits 0 to 55 take the weight-3 columns in increasing order, bits 56 to
  // 63 the first eight weight-5 columns.
  function [511:0] column_table;
    input integer unused;
    integer value;
    integer weight;
    integer b;
    integer next_low;
    integer next_high;
    begin
      column_table = 512'b0;
      next_low = 0;
      next_high = 56;
      for (value = 0; value < 256; value = value + 1) begin
        weight = 0;
        for (b = 0; b < 8; b = b + 1) begin
          weight = weight + ((value >> b) & 1);
        end

        if (weight == 3 && next_low < 56) begin
          column_table[8*next_low +: 8] = value[7:0];
          next_low = next_low + 1;
        end

        if (weight == 5 && next_high < 64) begin
          column_table[8*next_high +: 8] = value[7:0];
          next_high = next_high + 1;
        end
      end
    end
  endfunction

  localparam [511:0] COLUMNS = column_table(0);

  // ROW MASKS
  function [63:0] row_mask;
    input integer row;
    integer i;
    begin
      row_mask = 64'b0;
      for (i = 0; i < 64; i = i + 1) begin
        row_mask[i] = COLUMNS[8*i + row];
      end
    end
  endfunction

  genvar j;
  generate
    for (j = 0; j < 8; j = j + 1) begin : g_check
      localparam [63:0] MASK = row_mask(j);
      assign check[j] = ^(data & MASK);
    end
  endgenerate

endmodule
