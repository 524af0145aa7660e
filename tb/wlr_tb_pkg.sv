package wlr_tb_pkg;

  // LINK CODES

  localparam logic [1:0] KIND_DATA = 2'd0;
  localparam logic [1:0] KIND_TRAILER = 2'd1;
  localparam logic [1:0] KIND_STATUS = 2'd2;
  localparam logic [1:0] KIND_MARKER = 2'd3;

  localparam logic [1:0] PACKET_ACK = 2'd0;
  localparam logic [1:0] PACKET_NAK = 2'd1;
  localparam logic [1:0] PACKET_WRITE = 2'd2;
  localparam logic [1:0] PACKET_READ = 2'd3;

  localparam logic [7:0] STATUS_RESTART = 8'h01;
  localparam logic [7:0] STATUS_CLOSE = 8'h02;
  localparam logic [7:0] STATUS_READ_DATA = 8'h03;
  localparam logic [7:0] STATUS_MARKER = 8'h04;

  // REGISTER MAP

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CTRL = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_NOTICE = 8'h03;
  localparam logic [7:0] REG_ACK_IGNORED = 8'h04;
  localparam logic [7:0] REG_NAK_COUNT = 8'h05;
  localparam logic [7:0] REG_READ_DROPPED = 8'h06;
  localparam logic [7:0] REG_HEAD = 8'h07;
  localparam logic [7:0] REG_DROP_CORE = 8'h08;
  localparam logic [7:0] REG_RANGE = 8'h10;

  localparam logic [31:0] ID_VALUE = 32'h574C5201;

  // Filter set as the bench keeps it: {range enables, limits, bases, channel enables}
  typedef struct packed {
    logic [3:0]       range_enable;
    logic [3:0][33:0] limit;
    logic [3:0][33:0] base;
    logic [7:0]       channel_enable;
  } filter_t;

  // CRC-16

  function automatic logic [15:0] crc16_bits(logic [15:0] crc, logic [639:0] message, int length);
    logic feedback;
    for (int i = length - 1; i >= 0; i--) begin
      feedback = crc[15] ^ message[i];
      crc = {crc[14:0], 1'b0};
      if (feedback) begin
        crc = crc ^ 16'h1021;
      end
    end
    return crc;
  endfunction

  function automatic logic [15:0] record_crc16(logic [33:0] line, logic [511:0] data);
    logic [639:0] message;
    message = '0;
    message[545:0] = {line, data[255:0], data[511:256]};
    return crc16_bits(16'hFFFF, message, 546);
  endfunction

  // CRC-32

  function automatic logic [31:0] crc32_bits(logic [31:0] crc, logic [255:0] message, int length);
    logic feedback;
    for (int i = length - 1; i >= 0; i--) begin
      feedback = crc[31] ^ message[i];
      crc = {crc[30:0], 1'b0};
      if (feedback) begin
        crc = crc ^ 32'h04C11DB7;
      end
    end
    return crc;
  endfunction

  function automatic logic [31:0] status_crc32(logic [255:0] flit);
    return crc32_bits(32'hFFFFFFFF, {32'd0, flit[223:0]}, 224) ^ 32'hFFFFFFFF;
  endfunction

  function automatic logic [255:0] seal_status(logic [255:0] flit);
    flit[255:224] = status_crc32(flit);
    return flit;
  endfunction

  // HSIAO (72,64)

  function automatic logic [63:0][7:0] hsiao_columns();
    logic [63:0][7:0] columns;
    int weight3;
    int weight5;
    weight3 = 0;
    weight5 = 0;
    for (int value = 0; value < 256; value++) begin
      if ($countones(value[7:0]) == 3) begin
        columns[weight3] = value[7:0];
        weight3++;
      end
    end
    for (int value = 0; value < 256; value++) begin
      if ($countones(value[7:0]) == 5 && weight5 < 8) begin
        columns[56 + weight5] = value[7:0];
        weight5++;
      end
    end
    return columns;
  endfunction

  localparam logic [63:0][7:0] HSIAO_COLUMNS = hsiao_columns();

  function automatic logic [7:0] hsiao_check(logic [63:0] word);
    logic [7:0] check;
    check = '0;
    for (int i = 0; i < 64; i++) begin
      if (word[i]) begin
        check = check ^ HSIAO_COLUMNS[i];
      end
    end
    return check;
  endfunction

  function automatic logic [63:0] record_check_bits(logic [511:0] data);
    logic [63:0] check;
    for (int w = 0; w < 8; w++) begin
      check[8*w +: 8] = hsiao_check(data[64*w +: 64]);
    end
    return check;
  endfunction

  // RECORD

  function automatic logic [63:0] record_header(logic [33:0] line, logic [13:0] epoch, logic [511:0] data);
    return {line, epoch, record_crc16(line, data)};
  endfunction

  function automatic logic [639:0] make_record(logic [33:0] line, logic [13:0] epoch, logic [511:0] data);
    logic [319:0] row0;
    logic [319:0] row1;
    row0 = {record_header(line, epoch, data), data[255:0]};
    row1 = {record_check_bits(data), data[511:256]};
    return {row1, row0};
  endfunction

  function automatic logic [511:0] record_data(logic [639:0] record);
    return {record[575:320], record[255:0]};
  endfunction

  function automatic logic [33:0] record_line(logic [639:0] record);
    return record[319:286];
  endfunction

  function automatic logic [13:0] record_epoch(logic [639:0] record);
    return record[285:272];
  endfunction

  // GRAY CODE

  function automatic logic [7:0] gray_to_binary(logic [7:0] gray);
    logic [7:0] value;
    value[7] = gray[7];
    for (int i = 6; i >= 0; i--) begin
      value[i] = value[i + 1] ^ gray[i];
    end
    return value;
  endfunction

  // FILTER

  function automatic logic in_any_range(filter_t filter, logic [33:0] line);
    for (int r = 0; r < 4; r++) begin
      if (filter.range_enable[r] && line >= filter.base[r] && line <= filter.limit[r]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic logic filter_passes(filter_t filter, int channel, logic [33:0] line);
    return filter.channel_enable[channel] && in_any_range(filter, line);
  endfunction

endpackage
