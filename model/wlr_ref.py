from collections import namedtuple
from itertools import combinations

ADDRESS_BITS = 40
LINE_ADDRESS_BITS = 34
LINE_BITS = 512
WORD_BITS = 64
CHECK_BITS = 8
EPOCH_BITS = 14
GENERATION_BITS = 8
SEQUENCE_BITS = 32
ROW_BITS = 320
RECORD_BITS = 640
FLIT_BITS = 256
FRAME_RECORDS = 8
CHANNELS = 8
RANGES = 4

KIND_DATA = 0
KIND_TRAILER = 1
KIND_STATUS = 2
KIND_MARKER = 3

TYPE_RESTART = 0x01
TYPE_CLOSE = 0x02
TYPE_READ_DATA = 0x03
TYPE_MARKER = 0x04

CRC16_POLYNOMIAL = 0x1021
CRC16_INIT = 0xFFFF
CRC32_POLYNOMIAL = 0x04C11DB7
CRC32_INIT = 0xFFFFFFFF
CRC32_FINAL_XOR = 0xFFFFFFFF


def mask(width):
    return (1 << width) - 1


def field(value, high, low):
    return (value >> low) & mask(high - low + 1)


def popcount(value):
    return bin(value).count("1")


# SEC-DED

def _columns_of_weight(weight):
    columns = []
    for bits in combinations(range(CHECK_BITS), weight):
        columns.append(sum(1 << b for b in bits))
    return sorted(columns)


HSIAO_COLUMNS = tuple(_columns_of_weight(3)[:56] + _columns_of_weight(5)[:8])


def hsiao_check(word, columns=HSIAO_COLUMNS):
    check = 0
    for i in range(WORD_BITS):
        if (word >> i) & 1:
            check ^= columns[i]
    return check


def hsiao_decode(word, check, columns=HSIAO_COLUMNS):
    """Return (word, check, status) with status "clean", "corrected" or "uncorrectable"."""
    syndrome = hsiao_check(word, columns) ^ check
    if syndrome == 0:
        return word, check, "clean"
    if syndrome in columns:
        return word ^ (1 << columns.index(syndrome)), check, "corrected"
    if popcount(syndrome) == 1:
        return word, check ^ syndrome, "corrected"
    return word, check, "uncorrectable"


def line_check_bits(data):
    check = 0
    for w in range(LINE_BITS // WORD_BITS):
        check |= hsiao_check(field(data, 64 * w + 63, 64 * w)) << (8 * w)
    return check


# CRC

def crc_bits(message, length, polynomial, init, width):
    crc = init
    for i in reversed(range(length)):
        feedback = ((crc >> (width - 1)) ^ (message >> i)) & 1
        crc = (crc << 1) & mask(width)
        if feedback:
            crc ^= polynomial
    return crc


def crc16(line_address, data):
    message = line_address & mask(LINE_ADDRESS_BITS)
    message = (message << 256) | field(data, 255, 0)
    message = (message << 256) | field(data, 511, 256)
    return crc_bits(message, LINE_ADDRESS_BITS + LINE_BITS, CRC16_POLYNOMIAL, CRC16_INIT, 16)


def crc32(data_flits, trailer):
    message = 0
    for flit in data_flits:
        message = (message << FLIT_BITS) | (flit & mask(FLIT_BITS))
    message = (message << 224) | field(trailer, 223, 0)
    length = FLIT_BITS * len(data_flits) + 224
    return crc_bits(message, length, CRC32_POLYNOMIAL, CRC32_INIT, 32) ^ CRC32_FINAL_XOR


# RECORD

def line_address(address):
    return field(address, 39, 6)


def header(line_address_value, epoch, data):
    value = (line_address_value & mask(LINE_ADDRESS_BITS)) << 30
    value |= (epoch & mask(EPOCH_BITS)) << 16
    value |= crc16(line_address_value, data)
    return value


def record(address, data, epoch):
    row0 = (header(line_address(address), epoch, data) << 256) | field(data, 255, 0)
    row1 = (line_check_bits(data) << 256) | field(data, 511, 256)
    return (row1 << ROW_BITS) | row0


def record_rows(record_value):
    return field(record_value, 319, 0), field(record_value, 639, 320)


# FRAME

def data_flit_count(records):
    return (5 * records + 1) // 2


def pack_data_flits(records):
    stream = 0
    for k, record_value in enumerate(records):
        stream |= (record_value & mask(RECORD_BITS)) << (RECORD_BITS * k)
    return [field(stream, 256 * f + 255, 256 * f) for f in range(data_flit_count(len(records)))]


def trailer(first_sequence, count, epoch, generation, data_flits):
    value = first_sequence & mask(SEQUENCE_BITS)
    value |= (count & 0xF) << 32
    value |= (epoch & mask(EPOCH_BITS)) << 36
    value |= (generation & mask(GENERATION_BITS)) << 50
    return (crc32(data_flits, value) << 224) | value


def frame(records, first_sequence, epoch, generation):
    """Return the frame as a list of (kind, flit), data flits first and the trailer last."""
    if not 1 <= len(records) <= FRAME_RECORDS:
        raise ValueError("a frame holds 1 to 8 records")
    data_flits = pack_data_flits(records)
    last = trailer(first_sequence, len(records), epoch, generation, data_flits)
    return [(KIND_DATA, flit) for flit in data_flits] + [(KIND_TRAILER, last)]


# STATUS AND MARKER FLITS

def seal(body):
    body &= mask(224)
    return (crc32([], body) << 224) | body


def restart_flit(generation):
    return KIND_STATUS, seal(TYPE_RESTART | (generation & 0xFF) << 8)


def close_flit(generation, epoch, barrier, discards):
    body = TYPE_CLOSE | (generation & 0xFF) << 8
    body |= (epoch & mask(EPOCH_BITS)) << 16
    body |= (barrier & mask(SEQUENCE_BITS)) << 32
    for channel, lines in enumerate(discards):
        body |= min(lines, 0xFF) << (8 * channel + 64)
    return KIND_STATUS, seal(body)


def read_data_flit(generation, register, value, tag=0):
    body = TYPE_READ_DATA | (generation & 0xFF) << 8
    body |= (register & 0xFF) << 16
    body |= (tag & 1) << 24
    body |= (value & mask(32)) << 32
    return KIND_STATUS, seal(body)


def replay_marker(generation, sequence):
    body = TYPE_MARKER | (generation & 0xFF) << 8
    body |= (sequence & mask(SEQUENCE_BITS)) << 32
    return KIND_MARKER, seal(body)


# RANGE FILTER

Range = namedtuple("Range", "enable base limit")


def range_from_registers(base_low, base_high, limit_low, limit_high):
    base = (base_high & 3) << 32 | (base_low & mask(32))
    limit = (limit_high & 3) << 32 | (limit_low & mask(32))
    return Range(bool(base_high >> 31 & 1), base, limit)


def pack_cfg_range(ranges):
    value = 0
    for r, entry in enumerate(ranges):
        word = int(entry.enable) << 68
        word |= (entry.limit & mask(LINE_ADDRESS_BITS)) << 34
        word |= entry.base & mask(LINE_ADDRESS_BITS)
        value |= word << (69 * r)
    return value


def in_range(ranges, line_address_value):
    return any(entry.enable and entry.base <= line_address_value <= entry.limit for entry in ranges)


def line_outcome(address, ranges, channel_enabled, core_in_reset):
    """Return "dropped", "filtered" or "logged" for a line that arrived with a credit."""
    if core_in_reset:
        return "dropped"
    if channel_enabled and in_range(ranges, line_address(address)):
        return "logged"
    return "filtered"
