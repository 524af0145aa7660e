#!/usr/bin/env python3
import binascii
import os
import random
import sys
import tempfile
import zlib
from itertools import combinations

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import gen_vectors  # noqa: E402
import wlr_ref as ref  # noqa: E402

CHECK_STRING = b"123456789"


def reverse_bits(value, width):
    return int(format(value, "0%db" % width)[::-1], 2)


def to_bytes(value, bits):
    return (value & ref.mask(bits)).to_bytes(bits // 8, "big")


def crc32_by_zlib(message):
    """CRC-32/BZIP2 through the reflected zlib CRC, as an independent reference."""
    reflected = bytes(reverse_bits(b, 8) for b in message)
    return reverse_bits(zlib.crc32(reflected), 32)


def bytes_to_int(message):
    return int.from_bytes(message, "big"), 8 * len(message)


# CRC

def test_crc16_check_value():
    value, bits = bytes_to_int(CHECK_STRING)
    assert ref.crc_bits(value, bits, ref.CRC16_POLYNOMIAL, ref.CRC16_INIT, 16) == 0x29B1


def test_crc32_check_value():
    value, bits = bytes_to_int(CHECK_STRING)
    crc = ref.crc_bits(value, bits, ref.CRC32_POLYNOMIAL, ref.CRC32_INIT, 32) ^ ref.CRC32_FINAL_XOR
    assert crc == 0xFC891918
    assert crc32_by_zlib(CHECK_STRING) == 0xFC891918


def test_crc_against_library(rng):
    for length in (1, 2, 31, 68, 69):
        message = bytes(rng.getrandbits(8) for _ in range(length))
        value, bits = bytes_to_int(message)
        crc16 = ref.crc_bits(value, bits, ref.CRC16_POLYNOMIAL, ref.CRC16_INIT, 16)
        assert crc16 == binascii.crc_hqx(message, 0xFFFF)
        crc32 = ref.crc_bits(value, bits, ref.CRC32_POLYNOMIAL, ref.CRC32_INIT, 32) ^ ref.CRC32_FINAL_XOR
        assert crc32 == crc32_by_zlib(message)


def test_crc16_message_order(rng):
    line_address = rng.getrandbits(34)
    data = rng.getrandbits(512)
    message = line_address << 512 | (data & ref.mask(256)) << 256 | data >> 256
    expected = ref.crc_bits(message, 546, 0x1021, 0xFFFF, 16)
    assert ref.crc16(line_address, data) == expected
    assert ref.crc16(line_address, data) != ref.crc16(line_address, data >> 256 | (data & ref.mask(256)) << 256)


# SEC-DED

def test_hsiao_columns():
    columns = ref.HSIAO_COLUMNS
    assert len(columns) == 64
    assert len(set(columns)) == 64
    assert all(ref.popcount(c) % 2 == 1 for c in columns)
    assert all(ref.popcount(c) != 1 for c in columns)
    assert all(0 < c < 256 for c in columns)


def test_hsiao_column_order():
    weight3 = [v for v in range(256) if ref.popcount(v) == 3]
    weight5 = [v for v in range(256) if ref.popcount(v) == 5]
    assert list(ref.HSIAO_COLUMNS) == weight3[:56] + weight5[:8], "column order"
    typed = {0: 0x07, 1: 0x0B, 2: 0x0D, 3: 0x0E, 4: 0x13, 55: 0xE0, 56: 0x1F, 57: 0x2F, 63: 0x57}
    for bit, column in typed.items():
        assert ref.HSIAO_COLUMNS[bit] == column, "column %d" % bit


def test_hsiao_check_bits(rng):
    for _ in range(16):
        word = rng.getrandbits(64)
        check = ref.hsiao_check(word)
        for j in range(8):
            parity = 0
            for i in range(64):
                if ref.HSIAO_COLUMNS[i] >> j & 1:
                    parity ^= word >> i & 1
            assert check >> j & 1 == parity


def test_single_errors_corrected(rng):
    for _ in range(16):
        word = rng.getrandbits(64)
        check = ref.hsiao_check(word)
        assert ref.hsiao_decode(word, check) == (word, check, "clean")
        codeword = check << 64 | word
        for position in range(72):
            bad = codeword ^ (1 << position)
            result = ref.hsiao_decode(bad & ref.mask(64), bad >> 64)
            assert result == (word, check, "corrected"), "bit %d" % position


def test_double_errors_detected(rng):
    for _ in range(4):
        word = rng.getrandbits(64)
        codeword = ref.hsiao_check(word) << 64 | word
        for first, second in combinations(range(72), 2):
            bad = codeword ^ (1 << first) ^ (1 << second)
            status = ref.hsiao_decode(bad & ref.mask(64), bad >> 64)[2]
            assert status == "uncorrectable", "bits %d %d" % (first, second)


# RECORD

def test_record_layout(rng):
    for _ in range(8):
        address = rng.getrandbits(40)
        data = rng.getrandbits(512)
        epoch = rng.getrandbits(14)
        value = ref.record(address, data, epoch)
        row0, row1 = ref.record_rows(value)
        assert value >> 640 == 0
        assert row0 | row1 << 320 == value
        assert ref.field(row0, 255, 0) == ref.field(data, 255, 0)
        assert ref.field(row1, 255, 0) == ref.field(data, 511, 256)
        assert ref.field(row0, 319, 286) == ref.field(address, 39, 6)
        assert ref.field(row0, 285, 272) == epoch
        assert ref.field(row0, 271, 256) == ref.crc16(ref.field(address, 39, 6), data)
        for w in range(8):
            word = ref.field(data, 64 * w + 63, 64 * w)
            assert ref.field(row1, 256 + 8 * w + 7, 256 + 8 * w) == ref.hsiao_check(word)
        assert ref.record(address ^ 0x3F, data, epoch) == value


# FRAME

def test_frame_lengths():
    expected = {1: 3, 2: 5, 3: 8, 4: 10, 5: 13, 6: 15, 7: 18, 8: 20}
    for count, flits in expected.items():
        assert ref.data_flit_count(count) == flits
        assert len(ref.frame([0] * count, 0, 0, 0)) == flits + 1
    for count in (0, 9):
        try:
            ref.frame([0] * count, 0, 0, 0)
        except ValueError:
            continue
        raise AssertionError("frame of %d records accepted" % count)


def test_frame_contents(rng):
    for count in range(1, 9):
        records = [ref.record(rng.getrandbits(40), rng.getrandbits(512), 0x1234) for _ in range(count)]
        first = rng.getrandbits(32)
        generation = rng.getrandbits(8)
        flits = ref.frame(records, first, 0x1234, generation)
        kinds = [kind for kind, _ in flits]
        assert kinds == [ref.KIND_DATA] * (len(flits) - 1) + [ref.KIND_TRAILER]

        stream = 0
        for f, (_, flit) in enumerate(flits[:-1]):
            stream |= flit << (256 * f)
        for k, record_value in enumerate(records):
            assert ref.field(stream, 640 * k + 639, 640 * k) == record_value
        assert stream >> (640 * count) == 0

        last = flits[-1][1]
        assert ref.field(last, 31, 0) == first
        assert ref.field(last, 35, 32) == count
        assert ref.field(last, 49, 36) == 0x1234
        assert ref.field(last, 57, 50) == generation
        assert ref.field(last, 223, 58) == 0
        message = b"".join(to_bytes(flit, 256) for _, flit in flits[:-1]) + to_bytes(last, 224)
        assert ref.field(last, 255, 224) == crc32_by_zlib(message)


# STATUS AND MARKER

def test_status_flits():
    cases = (
        (ref.restart_flit(0x3C), ref.KIND_STATUS, 0x3C << 8 | 0x01),
        (ref.close_flit(0x02, 0x0ABC, 0x12345678, [1, 2, 3, 4, 5, 6, 7, 400]), ref.KIND_STATUS,
         0xFF0706050403020112345678 << 32 | 0x0ABC << 16 | 0x02 << 8 | 0x02),
        (ref.read_data_flit(0x80, 0x00, 0x574C5201), ref.KIND_STATUS, 0x574C5201 << 32 | 0x80 << 8 | 0x03),
        (ref.read_data_flit(0x01, 0x07, 0x00000010, tag=1), ref.KIND_STATUS,
         0x00000010 << 32 | 1 << 24 | 0x07 << 16 | 0x01 << 8 | 0x03),
        (ref.replay_marker(0x07, 0xDEADBEEF), ref.KIND_MARKER, 0xDEADBEEF << 32 | 0x07 << 8 | 0x04),
    )
    for (kind, flit), expected_kind, body in cases:
        assert kind == expected_kind
        assert ref.field(flit, 223, 0) == body
        assert ref.field(flit, 255, 224) == crc32_by_zlib(to_bytes(body, 224))


# RANGE FILTER

def test_range_filter():
    ranges = [
        ref.range_from_registers(0x00000100, 0x80000000, 0x000001FF, 0x0),
        ref.range_from_registers(0x00000000, 0x80000001, 0x00000FFF, 0x1),
        ref.range_from_registers(0x00000000, 0x00000000, 0xFFFFFFFF, 0x3),
        ref.Range(True, 0x3FFFFFFFF, 0x3FFFFFFFF),
    ]
    assert ranges[1] == ref.Range(True, 0x100000000, 0x100000FFF)
    assert not ranges[2].enable
    inside = (0x100, 0x1FF, 0x100000000, 0x100000FFF, 0x3FFFFFFFF)
    outside = (0x0FF, 0x200, 0x000000800, 0x101000000, 0x3FFFFFFFE)
    assert all(ref.in_range(ranges, line) for line in inside)
    assert not any(ref.in_range(ranges, line) for line in outside)

    packed = ref.pack_cfg_range(ranges)
    assert packed >> 276 == 0
    assert ref.field(packed, 68 + 69, 69) == 1 << 68 | 0x100000FFF << 34 | 0x100000000

    address = 0x150 << 6 | 0x2A
    assert ref.line_outcome(address, ranges, True, False) == "logged"
    assert ref.line_outcome(address, ranges, False, False) == "filtered"
    assert ref.line_outcome(0x200 << 6, ranges, True, False) == "filtered"
    assert ref.line_outcome(address, ranges, True, True) == "dropped"


# VECTORS

def test_vectors_current():
    committed = os.path.join(ROOT, "tests", "cases")
    with tempfile.TemporaryDirectory() as scratch:
        for name in gen_vectors.generate(scratch):
            with open(os.path.join(scratch, name)) as fresh, open(os.path.join(committed, name)) as kept:
                assert fresh.read() == kept.read(), "tests/cases/%s differs from the model" % name


TESTS = (
    test_crc16_check_value,
    test_crc32_check_value,
    test_crc_against_library,
    test_crc16_message_order,
    test_hsiao_columns,
    test_hsiao_column_order,
    test_hsiao_check_bits,
    test_single_errors_corrected,
    test_double_errors_detected,
    test_record_layout,
    test_frame_lengths,
    test_frame_contents,
    test_status_flits,
    test_range_filter,
    test_vectors_current,
)


def main():
    failures = 0
    for test in TESTS:
        rng = random.Random(test.__name__)
        try:
            if test.__code__.co_argcount:
                test(rng)
            else:
                test()
        except Exception as error:
            failures += 1
            print("FAIL %s: %s" % (test.__name__, str(error) or type(error).__name__))
        else:
            print("PASS %s" % test.__name__)
    print("%d of %d failed" % (failures, len(TESTS)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
