// CRC-16 (0x1021) of one beat, continued from the address or the previous beat.
module wlr_crc16_beat (
  input  wire         first,
  input  wire [33:0]  line_address,
  input  wire [15:0]  crc_in,
  input  wire [255:0] data,
  output wire [15:0]  crc_out
);

  localparam [15:0] POLYNOMIAL = 16'h1021;

  // The CRC is linear, so each output bit is a flat XOR of masked inputs. The
  // masks are built here from the response of a single 1 bit followed by
  // d zero bits, d = 0 .. 289.
  function [15:0] zero_step;
    input [15:0] state;
    begin
      zero_step = {state[14:0], 1'b0} ^ (state[15] ? POLYNOMIAL : 16'h0000);
    end
  endfunction

  // DATA MASKS
  // Data bit k is followed by k bits of its beat.
  function [4095:0] data_masks;
    input integer unused;
    integer k;
    integer b;
    reg [15:0] response;
    begin
      data_masks = 4096'b0;
      response = POLYNOMIAL;
      for (k = 0; k < 256; k = k + 1) begin
        for (b = 0; b < 16; b = b + 1) begin
          data_masks[256*b + k] = response[b];
        end
        response = zero_step(response);
      end
    end
  endfunction

  // ADDRESS MASKS
  // Address bit k is followed by k address bits and the 256 bits of beat 0.
  function [543:0] address_masks;
    input integer unused;
    integer k;
    integer b;
    reg [15:0] response;
    begin
      address_masks = 544'b0;
      response = POLYNOMIAL;
      for (k = 0; k < 256; k = k + 1) begin
        response = zero_step(response);
      end

      for (k = 0; k < 34; k = k + 1) begin
        for (b = 0; b < 16; b = b + 1) begin
          address_masks[34*b + k] = response[b];
        end
        response = zero_step(response);
      end
    end
  endfunction

  // STATE ADVANCE
  // Previous CRC state carried over the 256 bits of beat 1.
  function [255:0] advance_masks;
    input integer unused;
    integer j;
    integer k;
    integer b;
    reg [15:0] response;
    begin
      advance_masks = 256'b0;
      for (j = 0; j < 16; j = j + 1) begin
        response = 16'h0001 << j;
        for (k = 0; k < 256; k = k + 1) begin
          response = zero_step(response);
        end

        for (b = 0; b < 16; b = b + 1) begin
          advance_masks[16*b + j] = response[b];
        end
      end
    end
  endfunction

  // INITIAL VALUE
  // 0xFFFF carried over the 290 bits of address and beat 0.
  function [15:0] initial_term;
    input integer unused;
    integer k;
    begin
      initial_term = 16'hFFFF;
      for (k = 0; k < 290; k = k + 1) begin
        initial_term = zero_step(initial_term);
      end
    end
  endfunction

  localparam [4095:0] DATA_MASKS    = data_masks(0);
  localparam [543:0]  ADDRESS_MASKS = address_masks(0);
  localparam [255:0]  ADVANCE_MASKS = advance_masks(0);
  localparam [15:0]   INITIAL_TERM  = initial_term(0);

  genvar b;
  generate
    for (b = 0; b < 16; b = b + 1) begin : g_bit
      wire start_first;
      wire start_next;
      wire data_term;

      assign start_first = INITIAL_TERM[b] ^ (^(line_address & ADDRESS_MASKS[34*b +: 34]));
      assign start_next  = ^(crc_in & ADVANCE_MASKS[16*b +: 16]);
      assign data_term   = ^(data & DATA_MASKS[256*b +: 256]);

      assign crc_out[b] = (first ? start_first : start_next) ^ data_term;
    end
  endgenerate

endmodule
