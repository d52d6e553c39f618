import os
from math import isqrt

import pytest

from checks import check_complete, reference_hash, reference_partition
from conftest import ROOT
from partmodel import (CAUSE_CODES, MAX_BATCH, REFUSAL_CODES, STRING_MULTIPLIERS, Descriptor,
                       DescriptorError, expand_recipe, key_hash, key_words, load_case, partition_of,
                       run_batch)


def text(offset, maximum):
    return {"type": "string", "offset": offset, "maximum": maximum}


# the vectors of the specification: columns, row, w0 to w12, products mod 2^32, h, p for P = 1, 7, 512
VECTORS = [
    ([text(2, 32)], "0800005a5a5a5a5a",
     [0] * 13, [0] * 13, 0x00000000, (0, 0, 0)),
    ([text(2, 32)], "080003616263ffff",
     [0, 0, 0, 0, 0x63626103] + [0] * 8,
     [0, 0, 0, 0, 0xAE6D1517] + [0] * 8, 0xAE6D1517, (0, 4, 348)),
    ([text(2, 32)], "09000461626300ffff",
     [0, 0, 0, 0, 0x63626104] + [0] * 8,
     [0, 0, 0, 0, 0x7A28B274] + [0] * 8, 0x7A28B274, (0, 3, 244)),
    ([[2, 4], text(6, 32)],
     "27000100000020" "0102030405060708090a0b0c0d0e0f10" "1112131415161718191a1b1c1d1e1f20",
     [0x00000001, 0, 0, 0, 0x03020120, 0x07060504, 0x0B0A0908, 0x0F0E0D0C, 0x13121110,
      0x17161514, 0x1B1A1918, 0x1F1E1D1C, 0x00000020],
     [0x9E3779B1, 0, 0, 0, 0x84CB08A0, 0xB1387BAC, 0xA2623DD8, 0x18241F2C, 0x30FD3D70,
      0x78CCE58C, 0xC5F59638, 0x57652C2C, 0xCBF22AE0], 0x21D86B41, (0, 0, 67)),
    ([text(2, 8), [12, 2]], "0e000241425a5a5a5a5a5a5a3412",
     [0x00001234, 0, 0, 0, 0x00424102] + [0] * 8,
     [0x09D329F4, 0, 0, 0, 0xCC65D7BA] + [0] * 8, 0xD63901AE, (0, 5, 428)),
    ([[2, 16], text(18, 32)], "3300" + "ff" * 16 + "20" + "ff" * 32,
     [0xFFFFFFFF] * 4 + [0xFFFFFF20] + [0xFFFFFFFF] * 7 + [0x000000FF],
     [0x61C8864F, 0x7A143589, 0x3D4D51C3, 0xD82B14D1, 0xBBD64EA0, 0x9D65D6D5, 0x6EA6FEA5,
      0xEAD01327, 0x98CCD999, 0x714BB579, 0x24F3D1F3, 0xB84AB7E3, 0xB131C5A9], 0x3C91383E, (0, 1, 121)),
]


def test_string_multipliers():
    assert STRING_MULTIPLIERS == (0xCBBB9D5D, 0x629A292B, 0x9159015B, 0x152FECD9, 0x67332667,
                                  0x8EB44A87, 0xDB0C2E0D, 0x47B5481D, 0xAE5F9157)
    # first 32 bits of the fraction of sqrt(p), bit 0 set
    primes = (23, 29, 31, 37, 41, 43, 47, 53, 59)
    assert STRING_MULTIPLIERS == tuple((isqrt(p << 64) & 0xFFFFFFFF) | 1 for p in primes)


def check_string_vectors(hash_function):
    for columns, row, _, _, h, _ in VECTORS:
        row = bytes.fromhex(row)
        assert hash_function(row_key(columns, row), row_string(columns, row)) == h


@pytest.mark.parametrize("columns, row, words, products, h, expected", VECTORS)
def test_vectors(columns, row, words, products, h, expected):
    row = bytes.fromhex(row)
    assert len(row) == row[0] | row[1] << 8
    assert sum(products) % 2**32 == h
    assert reference_hash(row_key(columns, row), row_string(columns, row)) == h
    descriptor = Descriptor(columns, 512)
    string = descriptor.string_of(row)
    assert list(key_words(descriptor.key(row), string)) == words
    assert key_hash(descriptor.key(row), string) == h
    for partitions, p in zip((1, 7, 512), expected):
        assert reference_partition(h, partitions) == p
        result = run_batch(row, Descriptor(columns, partitions))
        assert result.complete
        assert result.hashes[0] == h and result.parts[0] == p


def row_key(columns, row):
    return b"".join(row[column[0]:column[0] + column[1]] for column in columns if isinstance(column, list))


def row_string(columns, row):
    offset = [column["offset"] for column in columns if isinstance(column, dict)][0]
    return row[offset + 1:offset + 1 + row[offset]]


def test_without_string_hash_unchanged():
    assert key_hash(bytes.fromhex("01000000")) == 0x9E3779B1
    assert key_hash(bytes.fromhex("01000000"), b"") == 0x9E3779B1
    assert key_words(b"\x01")[4:] == (0,) * 9


def test_trailing_zero_bytes_hash_apart():
    assert key_hash(b"", b"ab") != key_hash(b"", b"ab\0")
    assert key_hash(b"", b"ab\0") != key_hash(b"", b"ab\0\0")


def test_bytes_after_string_ignored():
    descriptor = Descriptor([text(2, 32)], 512)
    first = run_batch(bytes.fromhex("1000026162") + bytes(11), descriptor)
    second = run_batch(bytes.fromhex("1000026162") + bytes(range(11)), descriptor)
    assert first.hashes[0] == second.hashes[0] == key_hash(b"", b"ab")


# descriptor rules

@pytest.mark.parametrize("columns", [
    [text(2, 32)],
    [text(2, 1)],
    [text(4063, 32)],
    [[2, 16], text(18, 32)],
    [text(2, 8), [11, 4]],
    [[2, 4], text(6, 24), [31, 8]],
    [text(18, 32), [2, 8], [14, 4], [10, 4]],
])
def test_string_descriptor_valid(columns):
    descriptor = Descriptor(columns, 512)
    assert descriptor.string is not None
    assert descriptor.key_end == max([descriptor.string.offset + 1]
                                     + [offset + width for offset, width in descriptor.columns])


@pytest.mark.parametrize("columns, partitions, refusal", [
    ([text(2, 8), text(20, 8)], 7, "STRING_COUNT"),
    ([text(2, 0)], 7, "STRING_MAXIMUM"),
    ([text(2, 33)], 7, "STRING_MAXIMUM"),
    ([text(1, 8)], 7, "LENGTH_FIELD"),
    ([text(0, 8)], 7, "LENGTH_FIELD"),
    ([text(4064, 32)], 7, "ROW_END"),
    ([text(4095, 1)], 7, "ROW_END"),
    ([[2, 9], [11, 8], text(20, 8)], 7, "KEY_WIDTH"),
    ([[2, 0], text(3, 8)], 7, "KEY_WIDTH"),
    ([text(2, 8)], 0, "PARTITIONS"),
    # three 5-byte columns on bytes 2 to 6 beside an empty string at 7
    ([[2, 5], [2, 5], [2, 5], text(7, 1)], 7, "OVERLAP"),
    ([[2, 4], text(5, 8)], 7, "OVERLAP"),
    ([text(2, 8), [10, 4]], 7, "OVERLAP"),
    ([text(2, 8), [1, 1]], 7, "LENGTH_FIELD"),
    # lowest code wins
    ([text(1, 40)], 7, "LENGTH_FIELD"),
    ([text(4090, 40), text(2, 8)], 7, "ROW_END"),
    ([[2, 5], text(4, 0)], 600, "PARTITIONS"),
])
def test_string_descriptor_refused(columns, partitions, refusal):
    with pytest.raises(DescriptorError) as error:
        Descriptor(columns, partitions)
    assert error.value.refusal == refusal


@pytest.mark.parametrize("columns, partitions, refusal", [
    ([(2, 0)], 7, "KEY_WIDTH"),
    ([(2, 9), (20, 8)], 7, "KEY_WIDTH"),
    ([(1, 4)], 7, "LENGTH_FIELD"),
    ([(4090, 7)], 7, "ROW_END"),
    ([(2, 4)], 513, "PARTITIONS"),
    ([(1, 0)], 7, "KEY_WIDTH"),
])
def test_first_release_refusals(columns, partitions, refusal):
    with pytest.raises(DescriptorError) as error:
        Descriptor(columns, partitions)
    assert error.value.refusal == refusal


def test_refusal_and_cause_codes():
    assert REFUSAL_CODES == {"SLOT_BUSY": 1, "KEY_WIDTH": 2, "LENGTH_FIELD": 3, "ROW_END": 4,
                             "PARTITIONS": 5, "STRING_COUNT": 6, "STRING_MAXIMUM": 7, "OVERLAP": 8}
    assert CAUSE_CODES["STRING_LENGTH"] == 12
    assert CAUSE_CODES["STRING_BEYOND_ROW"] == 13
    assert CAUSE_CODES["HASH_OVERRUN"] == 14


def test_malformed_column_format():
    with pytest.raises(DescriptorError, match="type: string"):
        Descriptor([{"type": "text", "offset": 2, "maximum": 8}], 7)
    with pytest.raises(DescriptorError, match="non-integer"):
        Descriptor([{"type": "string", "offset": 2, "maximum": 8.0}], 7)


# malformed rows

STRING = Descriptor([[2, 2], text(4, 16)], 7)


def row(length, n, declared=None, fill=0x5A):
    declared = length if declared is None else declared
    body = bytearray([declared & 0xFF, declared >> 8]) + bytes([fill]) * (length - 2)
    if 4 < length:
        body[4] = n
    return bytes(body)


GOOD = row(8, 3) + row(21, 16) + row(300, 16) + row(4096, 0)


def status(batch, descriptor=STRING, declared=None):
    return run_batch(batch, descriptor, declared).status_line()


def test_string_good_rows():
    assert status(GOOD) == "COMPLETE"
    # the length byte as the last byte of an 8-byte row
    last = Descriptor([text(7, 32)], 7)
    assert status(row(8, 0, fill=0) * 3, last) == "COMPLETE"
    assert status(row(8, 0, fill=0) + row(8, 0, fill=1), last) == "FAILED STRING_BEYOND_ROW"


@pytest.mark.parametrize("length, n, cause", [
    (30, 17, "STRING_LENGTH"),
    (30, 255, "STRING_LENGTH"),
    (8, 4, "STRING_BEYOND_ROW"),
    (20, 16, "STRING_BEYOND_ROW"),
    (4, 0, "ROW_LENGTH"),
])
def test_string_malformed(length, n, cause):
    result = run_batch(GOOD + row(length, n) + GOOD, STRING)
    assert result.status_line() == "FAILED " + cause
    assert result.fail_row == 4


def test_string_row_limits():
    assert status(GOOD + row(21, 16) + GOOD) == "COMPLETE"
    assert status(GOOD + row(20, 15) + GOOD) == "COMPLETE"
    assert status(GOOD + row(20, 16) + GOOD) == "FAILED STRING_BEYOND_ROW"
    # a length byte beyond the row fails like a fixed column beyond it
    late = Descriptor([text(10, 8)], 7)
    assert status(row(11, 0, fill=0) + row(10, 0, fill=0), late) == "FAILED KEY_BEYOND_ROW"
    assert status(row(11, 0, fill=0) * 2, late) == "COMPLETE"


def test_string_causes_in_stream_order():
    # a bad string is seen at its length byte, ahead of the truncation found at the end frame
    assert status(GOOD + row(100, 17)[:40]) == "FAILED STRING_LENGTH"
    assert status(GOOD + row(100, 16)[:40]) == "FAILED ROW_LENGTH"
    # a truncation before the length byte arrives
    assert status(GOOD + row(100, 17)[:4]) == "FAILED ROW_LENGTH"
    # an earlier bad row length wins, a later one does not
    assert status(GOOD + row(8, 7, declared=7) + row(30, 17)) == "FAILED ROW_LENGTH"
    assert status(GOOD + row(30, 17) + row(8, 7, declared=7)) == "FAILED STRING_LENGTH"
    # a bad string ahead of an end length mismatch
    assert status(GOOD + row(30, 17), declared=3) == "FAILED STRING_LENGTH"


def test_string_against_batch_limit():
    # 8,191 rows of 4,096 bytes and one of 4,088 end 8 bytes below 2^25, then a row that crosses it
    body = row(4096, 0, fill=0) * 8191 + row(4088, 0, fill=0)
    assert len(body) == MAX_BATCH - 8
    early = Descriptor([text(4, 16)], 7)
    late = Descriptor([text(10, 16)], 7)
    assert status(body + row(64, 0, fill=0), early) == "FAILED BATCH_SIZE"
    crossing = bytearray(row(64, 0, fill=0))
    crossing[4] = 17
    assert status(body + bytes(crossing), early) == "FAILED STRING_LENGTH"
    crossing[4] = 0
    crossing[10] = 17
    # the length byte at 2^25 + 2 comes after the limit
    assert status(body + bytes(crossing), late) == "FAILED BATCH_SIZE"


# cases and invariants

def test_string_recipes_hold_their_strings():
    descriptor = Descriptor([[2, 4], text(6, 32)], 512, 0x40)
    recipe = {"seed": "strings", "rows": 400, "length": {"fit": 3}, "string": {"uniform": [0, 32]}}
    batch = bytes(expand_recipe(recipe, descriptor))
    result = run_batch(batch, descriptor)
    check_complete(batch, descriptor, result)
    assert max(result.lengths) == 42 and min(result.lengths) == 11


def test_targeted_string_keys():
    descriptor = Descriptor([[2, 4], text(6, 32)], 512)
    recipe = {"seed": "strings/fixed", "rows": 300, "length": {"uniform": [39, 100]},
              "string": {"uniform": [0, 32]}, "key": {"rule": "fixed", "partition": 300}}
    batch = bytes(expand_recipe(recipe, descriptor))
    result = run_batch(batch, descriptor)
    check_complete(batch, descriptor, result)
    assert set(result.parts) == {300}


def test_sequence_pair_differs_only_in_string_bytes():
    first = load_case(os.path.join(ROOT, "tests", "cases", "str_seq1_fixed.json"))
    second = load_case(os.path.join(ROOT, "tests", "cases", "str_seq2_string.json"))
    batch1, batch2 = first.batch(), second.batch()
    result1 = run_batch(batch1, first.descriptor)
    result2 = run_batch(batch2, second.descriptor)
    assert list(result1.starts) == list(result2.starts)
    changed = {index for index in range(len(batch1)) if batch1[index] != batch2[index]}
    assert changed <= {start + 6 for start in result1.starts}
    moved = sum(a != b for a, b in zip(result1.parts, result2.parts))
    assert moved > len(result1.parts) * 9 // 10


def worst_lane_load():
    # clocks of two key words a clock, fixed and string words in separate clocks, against the
    # stream time of the row and three of the shortest rows the descriptor allows
    worst = []
    for fixed in range(17):
        for n in range(33):
            clocks = -(-(-(-fixed // 4)) // 2) + -(-(-(-(n + 1) // 4)) // 2)
            window = 3 + fixed + n + 3 * max(8, 3 + fixed)
            worst.append((clocks / (window / 8), fixed, n, clocks, window))
    return max(worst)


def test_lane_rate_figures():
    load, fixed, n, clocks, window = worst_lane_load()
    assert (fixed, n, clocks, window) == (1, 32, 6, 60)
    assert round(100 * load) == 80
    assert round(100 * clocks / (window * 8 / 4.6e9 * 90e6)) == 64
    # the first-release bound: one product a clock, rows of at least K + 2 bytes
    assert all(-(-key // 4) <= 4 * (key + 2) / 8 for key in range(1, 17))


def test_first_release_cases_unchanged_by_string_rules():
    # a first-release descriptor keeps its overlap freedom and its hashes
    descriptor = Descriptor([[2, 3], [3, 3]], 7)
    assert descriptor.string is None
    result = run_batch(bytes([8, 0, 1, 2, 3, 4, 5, 6]), descriptor)
    assert result.hashes[0] == reference_hash(bytes([1, 2, 3, 2, 3, 4]))
    assert result.parts[0] == partition_of(result.hashes[0], 7)
