#!/usr/bin/env python3
import argparse
import json
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

from partmodel import MAX_BATCH, MAX_ROW, Case, Descriptor  # noqa: E402
from partmodel.case import recipe_lengths  # noqa: E402

CASES = []


def recipe(seed, rows, length, key=None, string=None):
    table = {"seed": seed, "rows": rows, "length": length}
    if key is not None:
        table["key"] = key
    if string is not None:
        table["string"] = string
    return {"recipe": table}


def text(offset, maximum):
    return {"type": "string", "offset": offset, "maximum": maximum}


def string_row_hex(length, offset, n, declared=None, fill=0xA5):
    row = bytearray.fromhex(row_hex(length, declared, fill))
    row[offset] = n
    return row.hex()


def row_hex(length, declared=None, fill=0xA5):
    declared = length if declared is None else declared
    body = bytes([declared & 0xFF, declared >> 8]) + bytes([fill]) * (length - 2)
    return body.hex()


def case(name, note, columns, partitions, base, segments, expect="COMPLETE", end_delta=None):
    table = {
        "name": name,
        "note": note,
        "descriptor": {"columns": columns, "partitions": partitions, "base": base},
        "segments": segments,
        "expect": expect,
    }
    if end_delta is not None:
        table["end_length"] = Case(table).length() + end_delta
    CASES.append(table)


# normal traffic
case("rows8_p512", "8-byte rows at full rate, 512 partitions",
     [[2, 6]], 512, 0x1000,
     [recipe("rows8_p512", 8192, {"fixed": 8})])

case("rows4096_p64", "4,096-byte rows",
     [[2, 4], [1000, 8]], 64, 0,
     [recipe("rows4096_p64", 64, {"fixed": 4096})])

case("rows4096_p64_64k", "16 rows of 4,096 bytes at 64 partitions, 1,024 full writes",
     [[2, 4], [1000, 8]], 64, 0,
     [recipe("rows4096_p64_64k", 16, {"fixed": 4096})])

case("odd_lengths_p7", "odd row lengths, rows misaligned to the 64-bit word",
     [[3, 5]], 7, 0x20000,
     [recipe("odd_lengths_p7", 400,
             {"cycle": [9, 13, 15, 17, 23, 31, 61, 63, 65, 127, 129, 255, 257, 511, 1023, 4095]})])

case("skew_p512", "every row in partition 300",
     [[2, 4]], 512, 0x40,
     [recipe("skew_p512", 4096, {"fixed": 8}, {"rule": "fixed", "partition": 300})])

case("mixed_p1", "one partition, random lengths",
     [[4, 4], [2, 2]], 1, 0x300,
     [recipe("mixed_p1", 300, {"uniform": [8, 300]})])

case("mixed_p7", "random lengths, overlapping key columns, high region base",
     [[2, 3], [6, 2], [4, 1]], 7, 0xFFFF0000,
     [recipe("mixed_p7", 300, {"uniform": [8, 300]})])

case("mixed_p512", "random lengths, 16-byte key in three columns",
     [[6, 4], [2, 4], [10, 8]], 512, 0x12345,
     [recipe("mixed_p512", 400, {"uniform": [18, 300]})])

# key placement and lane corner cases
case("key16_end4095", "16-byte key in four columns out of order, ending at byte 4,095",
     [[4092, 4], [4080, 4], [4088, 4], [4084, 4]], 512, 0x800,
     [recipe("key16_end4095", 32, {"fixed": 4096})])

case("minlen_key16", "18-byte rows, the shortest that hold a 16-byte key",
     [[2, 4], [6, 4], [10, 4], [14, 4]], 512, 0,
     [recipe("minlen_key16", 2048, {"fixed": 18})])

case("minlen_key9", "11-byte rows, the shortest that hold a 9-byte key",
     [[2, 9]], 37, 0x77,
     [recipe("minlen_key9", 2048, {"fixed": 11})])

case("lane0_rows4096", "misaligned 4,096-byte rows back to back in lane 0",
     [[2, 6]], 16, 0,
     [recipe("lane0_rows4096", 64, {"cycle": [4096, 9, 8, 8]})])

case("str_lane0_rows4096", "lane0_rows4096 under a string at offset 3, so every row starts 5 bytes into its word",
     [[2, 1], text(3, 32)], 16, 0,
     [recipe("str_lane0_rows4096", 64, {"cycle": [4096, 9, 8, 8]},
             string={"cycle": [32, 5, 4, 0, 17, 0, 3, 4]})])

case("line_burst_p512", "row i in partition floor(i/4) mod 512, every write a full line",
     [[2, 4]], 512, 0x10000,
     [recipe("line_burst_p512", 32768, {"fixed": 8}, {"rule": "sequence", "divisor": 4})])

case("one_row_p512", "a single 64-byte row at 512 partitions, for back-to-back short batches",
     [[2, 6]], 512, 0,
     [recipe("one_row_p512", 1, {"fixed": 64})])

case("skew4k_p512", "4 KiB of 8-byte rows in partition 300, 64 full writes and a table of 512 partitions",
     [[2, 4]], 512, 0x40,
     [recipe("skew4k_p512", 512, {"fixed": 8}, {"rule": "fixed", "partition": 300})])

case("empty_p7", "empty batch",
     [[2, 4]], 7, 0,
     [])

# failures
case("bad_length_7", "row length 7 after 37 good rows",
     [[2, 4]], 7, 0,
     [recipe("bad_length_7", 37, {"uniform": [8, 64]}),
      {"hex": [row_hex(7)]},
      recipe("bad_length_7/after", 5, {"fixed": 8})],
     expect="FAILED ROW_LENGTH")

case("bad_length_4097", "row length 4,097 after 37 good rows",
     [[2, 4]], 7, 0,
     [recipe("bad_length_4097", 37, {"uniform": [8, 64]}),
      {"hex": [row_hex(64, declared=4097)]},
      recipe("bad_length_4097/after", 5, {"fixed": 8})],
     expect="FAILED ROW_LENGTH")

case("bad_length_0", "row length 0 after 37 good rows",
     [[2, 4]], 7, 0,
     [recipe("bad_length_0", 37, {"uniform": [8, 64]}),
      {"hex": [row_hex(8, declared=0)]},
      recipe("bad_length_0/after", 5, {"fixed": 8})],
     expect="FAILED ROW_LENGTH")

case("truncated_row", "last row declares 100 bytes and has 40",
     [[2, 4]], 7, 0,
     [recipe("truncated_row", 40, {"uniform": [8, 64]}),
      {"hex": [row_hex(40, declared=100)]}],
     expect="FAILED ROW_LENGTH")

case("key_beyond_row", "a 23-byte row under a key that ends at byte 24",
     [[20, 4]], 7, 0,
     [recipe("key_beyond_row", 30, {"uniform": [24, 64]}),
      {"hex": [row_hex(24), row_hex(23)]},
      recipe("key_beyond_row/after", 5, {"fixed": 32})],
     expect="FAILED KEY_BEYOND_ROW")

case("end_length_long", "end frame declares 8 bytes more than sent",
     [[2, 4]], 7, 0,
     [recipe("end_length_long", 100, {"uniform": [8, 64]})],
     expect="FAILED END_LENGTH", end_delta=8)

case("end_length_short", "end frame declares 1 byte less than sent",
     [[2, 4]], 7, 0,
     [recipe("end_length_short", 100, {"uniform": [8, 64]})],
     expect="FAILED END_LENGTH", end_delta=-1)

# full size
case("batch_32m", "exactly 32 MiB of 8-byte rows",
     [[2, 6]], 512, 0,
     [recipe("batch_32m", 1 << 22, {"fixed": 8})])

case("mixed_1m", "about 1 MiB of random lengths, the short batch of the alternating run",
     [[2, 6]], 512, 0,
     [recipe("mixed_1m", 6900, {"uniform": [8, 300]})])

case("min_sustain_p512", "about 380 KB of random lengths at 512 partitions, the smallest batch at full rate",
     [[2, 6]], 512, 0,
     [recipe("min_sustain_p512", 2500, {"uniform": [8, 300]})])

case("below_sustain_p512", "100 rows fewer than min_sustain_p512, just below full rate",
     [[2, 6]], 512, 0,
     [recipe("min_sustain_p512", 2400, {"uniform": [8, 300]})])

case("batch_32m_rows4096", "exactly 32 MiB of 4,096-byte rows",
     [[2, 6]], 512, 0,
     [recipe("batch_32m_rows4096", MAX_BATCH // MAX_ROW, {"fixed": MAX_ROW})])


def filled_to_limit(seed, lengths, columns=None, strings=None, limit=MAX_BATCH):
    # as many drawn rows as fit, then one or two fill rows that end the batch at exactly limit
    draw = {"seed": seed, "rows": MAX_BATCH // 8, "length": lengths}
    descriptor = None
    if strings is not None:
        draw["string"] = strings
        descriptor = Descriptor(columns, 1)
    drawn = recipe_lengths(draw, descriptor)
    total = rows = 0
    while total + drawn[rows] <= limit - 8:
        total += drawn[rows]
        rows += 1
    left = limit - total
    fill = [left] if left <= MAX_ROW else [left // 2, left - left // 2]
    empty = None if strings is None else {"fixed": 0}
    return [recipe(seed, rows, lengths, string=strings),
            recipe(seed + "/fill", len(fill), {"cycle": fill}, string=empty)]


case("batch_32m_mixed", "exactly 32 MiB of random lengths 8 to 4,096",
     [[2, 6]], 512, 0,
     filled_to_limit("batch_32m_mixed", {"uniform": [8, MAX_ROW]}))

case("batch_32m_p1", "exactly 32 MiB of 8-byte rows, one partition",
     [[2, 6]], 1, 0,
     [recipe("batch_32m_p1", 1 << 22, {"fixed": 8})])

# seven rows in eight go to partition 300 in long runs, the rest are random
SKEW_BLOCK = (1 << 22) // 8
case("batch_32m_skew", "exactly 32 MiB of 8-byte rows at 512 partitions, seven in eight to partition 300",
     [[2, 6]], 512, 0,
     [segment
      for block in range(8)
      for segment in (recipe("batch_32m_skew/%d/hot" % block, SKEW_BLOCK * 7 // 8, {"fixed": 8},
                             {"rule": "fixed", "partition": 300}),
                      recipe("batch_32m_skew/%d" % block, SKEW_BLOCK // 8, {"fixed": 8}))])

case("batch_32m_plus8", "32 MiB and one more 8-byte row",
     [[2, 6]], 512, 0,
     [recipe("batch_32m_plus8", (1 << 22) + 1, {"fixed": 8})],
     expect="FAILED BATCH_SIZE")


# string keys
case("str_len0", "empty strings, which add nothing to the hash",
     [[2, 4], text(6, 32)], 7, 0,
     [recipe("str_len0", 600, {"uniform": [8, 80]}, string={"fixed": 0})])

case("str_len1", "1-byte strings",
     [text(2, 32)], 512, 0,
     [recipe("str_len1", 600, {"uniform": [8, 80]}, string={"fixed": 1})])

case("str_len3", "3-byte strings at their maximum, length byte and string in one word",
     [text(2, 3)], 37, 0x100,
     [recipe("str_len3", 600, {"uniform": [8, 80]}, string={"fixed": 3})])

case("str_len4", "4-byte strings, the first to need a second string word",
     [[2, 2], text(4, 4)], 512, 0,
     [recipe("str_len4", 600, {"uniform": [9, 80]}, string={"fixed": 4})])

case("str_len31", "31-byte strings at odd offset 9",
     [text(9, 31)], 100, 0,
     [recipe("str_len31", 600, {"uniform": [41, 200]}, string={"fixed": 31})])

case("str_len32", "32-byte strings, all nine string words",
     [text(2, 32)], 512, 0,
     [recipe("str_len32", 600, {"uniform": [35, 300]}, string={"fixed": 32})])

case("str_len32_end", "35-byte rows whose 32-byte string ends at the row's last byte",
     [text(2, 32)], 512, 0,
     [recipe("str_len32_end", 1024, {"fit": 0}, string={"fixed": 32})])

case("str_end_mixed", "strings of 1 to 32 bytes, each ending at its row's last byte",
     [[2, 4], text(6, 32)], 64, 0,
     [recipe("str_end_mixed", 2000, {"fit": 0}, string={"uniform": [1, 32]})])

case("str_lenbyte_last", "string length byte at offset 7, the last byte of every 8-byte row",
     [text(7, 32)], 7, 0,
     [recipe("str_lenbyte_last", 500, {"cycle": [8, 40, 8, 9, 8]}, string={"cycle": [0, 32, 0, 1, 0]})])

case("str_rows8_p512", "8-byte rows with strings of 0 to 5 bytes at full rate, 512 partitions",
     [text(2, 32)], 512, 0x1000,
     [recipe("str_rows8_p512", 8192, {"fixed": 8}, string={"uniform": [0, 5]})])

case("str_fixed_p512", "a string column between two fixed columns",
     [[2, 4], text(6, 24), [31, 8]], 512, 0x2000,
     [recipe("str_fixed_p512", 600, {"uniform": [39, 300]}, string={"uniform": [0, 24]})])

case("str_key16_p7", "string column first, then 16 fixed bytes in three columns out of order",
     [text(18, 32), [2, 8], [14, 4], [10, 4]], 7, 0xFFFFFF00,
     [recipe("str_key16_p7", 1000, {"fit": 0}, string={"uniform": [0, 32]})])

case("str_k1_p512", "a 39-byte row with a 32-byte string and three 8-byte rows, repeated",
     [[2, 4], text(6, 32)], 512, 0,
     [recipe("str_k1_p512", 8192, {"cycle": [39, 8, 8, 8]}, string={"cycle": [32, 0, 1, 0]})])

case("str_worst_p512", "a 36-byte row with one fixed byte and a 32-byte string and three 8-byte rows, repeated",
     [[2, 1], text(3, 32)], 512, 0,
     [recipe("str_worst_p512", 8192, {"cycle": [36, 8, 8, 8]}, string={"cycle": [32, 4, 0, 3]})])

# run back to back in one slot, the first-release descriptor first
case("str_seq1_fixed", "first of a pair: first-release descriptor, followed by str_seq2_string",
     [[2, 4]], 512, 0,
     [recipe("str_seq", 1000, {"uniform": [39, 120]})])

case("str_seq2_string", "second of a pair: the same rows but for their string length bytes, string descriptor",
     [[2, 4], text(6, 32)], 512, 0,
     [recipe("str_seq", 1000, {"uniform": [39, 120]}, string={"uniform": [0, 32]})])

case("str_too_long", "a 17-byte string under a maximum of 16 after 37 good rows",
     [text(2, 16)], 7, 0,
     [recipe("str_too_long", 37, {"uniform": [19, 64]}, string={"uniform": [0, 16]}),
      {"hex": [string_row_hex(40, 2, 17)]},
      recipe("str_too_long/after", 5, {"fixed": 19}, string={"fixed": 16})],
     expect="FAILED STRING_LENGTH")

# the 37th row goes to lane 0, whose string queue holds 16 words, fewer than the 26 that n = 200 would fill
def row300_segments(n):
    return [recipe("str_n200_m8", 36, {"uniform": [11, 64]}, string={"uniform": [0, 8]}),
            {"hex": [string_row_hex(300, 2, n)]},
            recipe("str_n200_m8/after", 5, {"fixed": 11}, string={"fixed": 8})]


case("str_n200_m8", "a 300-byte row with n = 200 under a maximum of 8 after 36 good rows",
     [text(2, 8)], 7, 0, row300_segments(200), expect="FAILED STRING_LENGTH")

case("str_n8_row300", "str_n200_m8 with n = 8 in its 300-byte row, which completes",
     [text(2, 8)], 7, 0, row300_segments(8))

case("str_past_end", "an 18-byte string at offset 2 in a 20-byte row, one byte past its end",
     [text(2, 32)], 7, 0,
     [recipe("str_past_end", 37, {"uniform": [35, 64]}, string={"uniform": [0, 32]}),
      {"hex": [string_row_hex(20, 2, 17), string_row_hex(20, 2, 18)]},
      recipe("str_past_end/after", 5, {"fixed": 35}, string={"fixed": 32})],
     expect="FAILED STRING_BEYOND_ROW")

case("str_lenbyte_beyond", "a 10-byte row under a string length byte at offset 10",
     [text(10, 8)], 7, 0,
     [recipe("str_lenbyte_beyond", 37, {"uniform": [19, 64]}, string={"uniform": [0, 8]}),
      {"hex": [string_row_hex(11, 10, 0), row_hex(10)]},
      recipe("str_lenbyte_beyond/after", 5, {"fixed": 19}, string={"fixed": 8})],
     expect="FAILED KEY_BEYOND_ROW")

case("str_truncated_bad", "a truncated last row whose 20-byte string breaks its maximum of 16",
     [text(2, 16)], 7, 0,
     [recipe("str_truncated_bad", 37, {"uniform": [19, 64]}, string={"uniform": [0, 16]}),
      {"hex": [string_row_hex(40, 2, 20, declared=100)]}],
     expect="FAILED STRING_LENGTH")

case("str_order_lanes", "a 10-byte row with n = 8 past its end in lane 0, then a 20-byte row with n = 9 over m in lane 1",
     [text(2, 8)], 7, 0,
     [recipe("str_order_lanes", 36, {"uniform": [11, 64]}, string={"uniform": [0, 8]}),
      {"hex": [string_row_hex(10, 2, 8), string_row_hex(20, 2, 9)]},
      recipe("str_order_lanes/after", 6, {"fixed": 11}, string={"fixed": 8})],
     expect="FAILED STRING_BEYOND_ROW")

# a last word that holds the start of a row and its string's length byte
CUT_COLUMNS = [text(5, 12)]
CUT_ROWS = {"uniform": [18, 183]}
CUT_STRINGS = {"uniform": [0, 12]}

case("str_cut_frame5", "40-byte rows to byte 2,039, then a 167-byte row with n = 6 whose string crosses the end "
     "of data frame 4, then rows of 18 to 183 bytes",
     CUT_COLUMNS, 512, 0,
     [recipe("str_cut_frame5", 51, {"fixed": 40}, string=CUT_STRINGS),
      {"hex": [string_row_hex(167, 5, 6)]},
      recipe("str_cut_frame5/after", 40, CUT_ROWS, string=CUT_STRINGS)])


def cut_last(seed, position, length, n):
    # rows ending at a byte 8q + position, then the last 8 - position bytes of the batch
    rows = recipe(seed, 30, CUT_ROWS, string=CUT_STRINGS)
    total = sum(recipe_lengths(rows["recipe"], Descriptor(CUT_COLUMNS, 512)))
    fill = 8 + (position - total) % 8
    cut = string_row_hex(length, 5, n)[:2 * (8 - position)]
    return [rows, {"hex": [string_row_hex(fill, 5, 0), cut]}]


for position, length, n in ((0, 167, 6), (1, 20, 12), (2, 300, 3)):
    case("str_cut_last_p%d" % position,
         "a last row of %d bytes with n = %d, of which the %d bytes from byte 8q + %d are sent"
         % (length, n, 8 - position, position),
         CUT_COLUMNS, 512, 0, cut_last("str_cut_last_p%d" % position, position, length, n),
         expect="FAILED ROW_LENGTH")

case("str_cut_last_l8", "a last row of 8 bytes at byte 8q with n = 3, past its end",
     CUT_COLUMNS, 512, 0, cut_last("str_cut_last_l8", 0, 8, 3), expect="FAILED STRING_BEYOND_ROW")

case("str_32m_mixed", "exactly 32 MiB of rows of 35 to 300 bytes with strings of 0 to 32 bytes, 512 partitions",
     [text(2, 32)], 512, 0,
     filled_to_limit("str_32m_mixed", {"uniform": [35, 300]}, [text(2, 32)], {"uniform": [0, 32]}))

case("str_32m_k1", "exactly 32 MiB of the pattern of str_k1_p512",
     [[2, 4], text(6, 32)], 512, 0,
     filled_to_limit("str_32m_k1", {"cycle": [39, 8, 8, 8]}, [[2, 4], text(6, 32)],
                     {"cycle": [32, 0, 1, 0]}))

case("str_32m_short", "exactly 32 MiB of the shortest rows that hold strings of 0 to 32 bytes",
     [text(2, 32)], 512, 0,
     filled_to_limit("str_32m_short", {"fit": 0}, [text(2, 32)], {"uniform": [0, 32]}))

# the last row stops after its length byte, which is byte 2^25 - 1 and breaks m
case("str_32m_last_byte", "a 32 MiB batch whose last byte is a string length byte of 20 under a maximum of 16",
     [text(2, 16)], 512, 0,
     filled_to_limit("str_32m_last_byte", {"uniform": [19, 300]}, [text(2, 16)], {"uniform": [0, 16]},
                     MAX_BATCH - 3)
     + [{"hex": [string_row_hex(40, 2, 20)[:6]]}],
     expect="FAILED STRING_LENGTH")

# the interface manual's string example and a release 1.1 descriptor on the same bytes, for the
# string column scope tests
case("scope_string_p7", "string of at most 8 bytes at offset 2 and 2 fixed bytes at offset 12",
     [text(2, 8), [12, 2]], 7, 0x4000,
     [recipe("scope_string_p7", 300, {"uniform": [14, 90]}, string={"uniform": [0, 8]})])

case("scope_fixed_p7", "4 fixed bytes at offset 2 and 2 at offset 12, mostly broken as a string of at most 8",
     [[2, 4], [12, 2]], 7, 0x4000,
     [recipe("scope_fixed_p7", 300, {"uniform": [14, 90]})])


def case_text(table):
    lines = []
    for name, value in table.items():
        if name == "segments" and value:
            inner = ",\n".join("  " + json.dumps(segment) for segment in value)
            lines.append(' "segments": [\n%s\n ]' % inner)
        else:
            lines.append(" %s: %s" % (json.dumps(name), json.dumps(value)))
    return "{\n" + ",\n".join(lines) + "\n}\n"


def main():
    here = os.path.dirname(os.path.abspath(__file__))
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(here, "..", "tests", "cases"))
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    for table in CASES:
        Case(table)
        path = os.path.join(args.out, table["name"] + ".json")
        with open(path, "w") as handle:
            handle.write(case_text(table))
    print("wrote %d cases to %s" % (len(CASES), args.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
