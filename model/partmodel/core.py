import struct
from array import array
from collections import namedtuple

MULTIPLIERS = (0x9E3779B1, 0x85EBCA77, 0xC2B2AE3D, 0x27D4EB2F)

# fractional parts of the square roots of the primes 23 to 59, bit 0 set
STRING_MULTIPLIERS = (0xCBBB9D5D, 0x629A292B, 0x9159015B, 0x152FECD9, 0x67332667, 0x8EB44A87,
                      0xDB0C2E0D, 0x47B5481D, 0xAE5F9157)
MASK32 = 0xFFFFFFFF

MIN_ROW = 8
MAX_ROW = 4096
MAX_BATCH = 1 << 25
MAX_COLUMNS = 4
MAX_KEY = 16
MAX_STRING = 32
STRING_BYTES = 36
MAX_PARTITIONS = 512
LANES = 4
LINE = 64
WORD = 8

CAUSES = ("ROW_LENGTH", "KEY_BEYOND_ROW", "BATCH_SIZE", "END_LENGTH", "STRING_LENGTH",
          "STRING_BEYOND_ROW")

# batch status cause field. HASH_OVERRUN is the card's own and never comes from the model.
CAUSE_CODES = {"ROW_LENGTH": 2, "KEY_BEYOND_ROW": 3, "BATCH_SIZE": 4, "END_LENGTH": 5,
               "STRING_LENGTH": 12, "STRING_BEYOND_ROW": 13, "HASH_OVERRUN": 14}

# SLOT_CONTROL refusal field. When several rules are broken the lowest code is reported.
REFUSAL_CODES = {"SLOT_BUSY": 1, "KEY_WIDTH": 2, "LENGTH_FIELD": 3, "ROW_END": 4, "PARTITIONS": 5,
                 "STRING_COUNT": 6, "STRING_MAXIMUM": 7, "OVERLAP": 8}

StringColumn = namedtuple("StringColumn", "offset maximum")


class DescriptorError(ValueError):
    def __init__(self, message, refusal=None):
        super().__init__(message)
        self.refusal = refusal


def _is_int(value):
    return isinstance(value, int) and not isinstance(value, bool)


def _column(index, column):
    if isinstance(column, StringColumn):
        column = {"type": "string", "offset": column.offset, "maximum": column.maximum}
    if isinstance(column, dict):
        if set(column) != {"type", "offset", "maximum"} or column["type"] != "string":
            raise DescriptorError(
                "column %d is not a {type: string, offset, maximum} object" % index)
        if not all(_is_int(column[name]) for name in ("offset", "maximum")):
            raise DescriptorError("column %d has a non-integer offset or maximum" % index)
        return StringColumn(column["offset"], column["maximum"])
    column = tuple(column)
    if len(column) != 2 or not all(_is_int(v) for v in column):
        raise DescriptorError("column %d is not an (offset, width) pair of integers" % index)
    return column


class Descriptor:
    def __init__(self, columns, partitions, base=0):
        order = [_column(index, column) for index, column in enumerate(columns)]
        if not 1 <= len(order) <= MAX_COLUMNS:
            raise DescriptorError(
                "descriptor needs 1 to %d key columns, got %d" % (MAX_COLUMNS, len(order)))
        if not _is_int(base) or not 0 <= base <= MASK32:
            raise DescriptorError("region base %r is not a 32-bit line address" % (base,))
        fixed = [column for column in order if not isinstance(column, StringColumn)]
        strings = [column for column in order if isinstance(column, StringColumn)]

        # every broken rule, reported by its lowest refusal code as the card does
        broken = []
        for index, column in enumerate(order):
            if isinstance(column, StringColumn):
                offset, end = column.offset, column.offset + 1 + column.maximum
                if not 1 <= column.maximum <= MAX_STRING:
                    broken.append(("STRING_MAXIMUM", "column %d has string maximum %d, must be 1 to %d"
                                   % (index, column.maximum, MAX_STRING)))
            else:
                offset, width = column
                end = offset + width
                if width < 1:
                    broken.append(("KEY_WIDTH", "column %d has width %d, must be at least 1"
                                   % (index, width)))
            if offset < 2:
                broken.append(("LENGTH_FIELD", "column %d at offset %d covers the row length field"
                               % (index, offset)))
            if end > MAX_ROW:
                broken.append(("ROW_END", "column %d ends at byte %d, past the %d-byte row limit"
                               % (index, end, MAX_ROW)))
        key_width = sum(width for _, width in fixed)
        if key_width > MAX_KEY:
            broken.append(("KEY_WIDTH", "key is %d bytes, limit is %d" % (key_width, MAX_KEY)))
        if not _is_int(partitions) or not 1 <= partitions <= MAX_PARTITIONS:
            broken.append(("PARTITIONS", "partition count %r outside 1 to %d"
                           % (partitions, MAX_PARTITIONS)))
        if len(strings) > 1:
            broken.append(("STRING_COUNT", "%d string columns, at most 1" % len(strings)))
        if strings:
            spans = sorted((column.offset, column.offset + 1 + column.maximum, index)
                           if isinstance(column, StringColumn) else
                           (column[0], column[0] + column[1], index)
                           for index, column in enumerate(order))
            for (_, first_end, first), (second_start, _, second) in zip(spans, spans[1:]):
                if second_start < first_end:
                    broken.append(("OVERLAP", "columns %d and %d overlap beside a string column"
                                   % (min(first, second), max(first, second))))
                    break
        if broken:
            refusal, message = min(broken, key=lambda item: REFUSAL_CODES[item[0]])
            raise DescriptorError(message, refusal)

        self.order = tuple(order)
        self.columns = tuple(fixed)
        self.string = strings[0] if strings else None
        self.partitions = partitions
        self.base = base
        self.key_width = key_width
        ends = [offset + width for offset, width in fixed]
        if self.string:
            ends.append(self.string.offset + 1)
        self.key_end = max(ends)

    def key_offsets(self):
        return [offset + k for offset, width in self.columns for k in range(width)]

    def key(self, row):
        return b"".join(bytes(row[offset:offset + width]) for offset, width in self.columns)

    def string_of(self, row):
        if self.string is None:
            return None
        offset = self.string.offset
        return bytes(row[offset + 1:offset + 1 + row[offset]])

    def __repr__(self):
        return "Descriptor(%r, %d, %d)" % (list(self.order), self.partitions, self.base)


def key_words(key, string=None):
    if len(key) > MAX_KEY:
        raise ValueError("key longer than %d bytes" % MAX_KEY)
    words = struct.unpack("<4I", bytes(key).ljust(MAX_KEY, b"\0"))
    if string is None:
        return words + (0,) * len(STRING_MULTIPLIERS)
    if len(string) > MAX_STRING:
        raise ValueError("string longer than %d bytes" % MAX_STRING)
    padded = (bytes([len(string)]) + bytes(string)).ljust(STRING_BYTES, b"\0")
    return words + struct.unpack("<9I", padded)


def key_hash(key, string=None):
    multipliers = MULTIPLIERS + STRING_MULTIPLIERS
    return sum(w * m for w, m in zip(key_words(key, string), multipliers)) & MASK32


def partition_of(h, partitions):
    return ((h >> 14) * partitions) >> 18


class Result:
    def __init__(self):
        self.status = "COMPLETE"
        self.cause = None
        self.fail_row = None
        self.length = 0
        self.declared = 0
        self.partitions = 0
        self.starts = array("I")
        self.lengths = array("H")
        self.parts = array("H")
        self.hashes = array("I")
        self.rows = None
        self.bytes = None
        self.offset = None
        self.lane_start = None
        self.lane_bytes = None
        self.destinations = None
        self.image = None
        self.writes = None

    @property
    def complete(self):
        return self.status == "COMPLETE"

    def status_line(self):
        return "COMPLETE" if self.complete else "FAILED " + self.cause


def _word_expression(offsets):
    # one term per key word, reading the batch buffer directly
    terms = []
    for word in range(4):
        chunk = offsets[4 * word:4 * word + 4]
        if not chunk:
            continue
        multiplier = MULTIPLIERS[word]
        if len(chunk) == 4 and chunk == list(range(chunk[0], chunk[0] + 4)):
            value = "u32(b, pos + %d)[0]" % chunk[0]
        else:
            value = " | ".join(
                "(b[pos + %d] << %d)" % (offset, 8 * k) if k else "b[pos + %d]" % offset
                for k, offset in enumerate(chunk))
            value = "(%s)" % value
        terms.append("%s * %d" % (value, multiplier))
    return " + ".join(terms) or "0"


_SCAN_TEMPLATE = """
def scan(b, stop, total, result, lane_rows, lane_bytes):
    u32 = _u32
    starts = result.starts.append
    lengths = result.lengths.append
    parts = result.parts.append
    hashes = result.hashes.append
    pos = 0
    index = 0
    while pos + 1 < stop:
        length = b[pos] | (b[pos + 1] << 8)
        if length < {shortest} or length > {longest} or pos + length > total:
            return pos, index, length
        h = ({expression}) & {mask}
        p = ((h >> 14) * {partitions}) >> 18
        slot = (index & 3) * {partitions} + p
        lane_rows[slot] += 1
        lane_bytes[slot] += length
        starts(pos)
        lengths(length)
        parts(p)
        hashes(h)
        pos += length
        index += 1
    return pos, index, None
"""

# The string's length byte is seen at its own place in the stream, so its causes come ahead of
# a truncation found at the end frame, and behind byte 2^25 when the byte lies beyond it.
_STRING_SCAN_TEMPLATE = """
def scan(b, stop, total, result, lane_rows, lane_bytes):
    u32 = _u32
    words = _string_words
    zeros = bytes({padding})
    starts = result.starts.append
    lengths = result.lengths.append
    parts = result.parts.append
    hashes = result.hashes.append
    pos = 0
    index = 0
    while pos + 1 < stop:
        length = b[pos] | (b[pos + 1] << 8)
        if length < {shortest} or length > {longest}:
            return pos, index, length
        at = pos + {offset}
        if at >= stop:
            return pos, index, length
        n = b[at]
        if n > {maximum}:
            return pos, index, "STRING_LENGTH"
        if n >= length - {offset}:
            return pos, index, "STRING_BEYOND_ROW"
        if pos + length > total:
            return pos, index, length
        s = words(bytes(b[at:at + 1 + n]) + zeros[n:])
        h = ({expression} + {string_expression}) & {mask}
        p = ((h >> 14) * {partitions}) >> 18
        slot = (index & 3) * {partitions} + p
        lane_rows[slot] += 1
        lane_bytes[slot] += length
        starts(pos)
        lengths(length)
        parts(p)
        hashes(h)
        pos += length
        index += 1
    return pos, index, None
"""


def _compile_scan(descriptor):
    fields = dict(
        shortest=max(MIN_ROW, descriptor.key_end),
        longest=MAX_ROW,
        expression=_word_expression(descriptor.key_offsets()),
        mask=MASK32,
        partitions=descriptor.partitions)
    template = _SCAN_TEMPLATE
    if descriptor.string is not None:
        template = _STRING_SCAN_TEMPLATE
        fields.update(
            padding=STRING_BYTES - 1,
            offset=descriptor.string.offset,
            maximum=descriptor.string.maximum,
            string_expression=" + ".join(
                "s[%d] * %d" % (word, multiplier) for word, multiplier in enumerate(STRING_MULTIPLIERS)))
    scope = {"_u32": struct.Struct("<I").unpack_from, "_string_words": struct.Struct("<9I").unpack}
    exec(compile(template.format(**fields), "<partmodel scan>", "exec"), scope)
    return scope["scan"]


def _fail(result, cause, row):
    result.status = "FAILED"
    result.cause = cause
    result.fail_row = row
    return result


def run_batch(batch, descriptor, declared=None):
    if not isinstance(batch, (bytes, bytearray)):
        batch = bytes(batch)
    total = len(batch)
    partitions = descriptor.partitions
    result = Result()
    result.length = total
    result.declared = total if declared is None else declared
    result.partitions = partitions

    # pass one: walk the length fields
    lane_rows = [0] * (LANES * partitions)
    lane_bytes = [0] * (LANES * partitions)
    stop = min(total, MAX_BATCH)
    scan = _compile_scan(descriptor)
    pos, index, length = scan(batch, stop, total, result, lane_rows, lane_bytes)

    # failure causes in stream order
    if isinstance(length, str):
        return _fail(result, length, index)
    if length is not None:
        if length < MIN_ROW or length > MAX_ROW:
            return _fail(result, "ROW_LENGTH", index)
        if length < descriptor.key_end:
            return _fail(result, "KEY_BEYOND_ROW", index)
        # the row runs past the last byte received
        if total > MAX_BATCH:
            return _fail(result, "BATCH_SIZE", index)
        return _fail(result, "ROW_LENGTH", index)
    if total > MAX_BATCH:
        return _fail(result, "BATCH_SIZE", index)
    if pos < total:
        return _fail(result, "ROW_LENGTH", index)
    if result.declared != total:
        return _fail(result, "END_LENGTH", None)

    # exclusive scan and lane starts
    rows = [0] * partitions
    sizes = [0] * partitions
    for lane in range(LANES):
        for p in range(partitions):
            rows[p] += lane_rows[lane * partitions + p]
            sizes[p] += lane_bytes[lane * partitions + p]
    offset = [0] * partitions
    running = 0
    for p in range(partitions):
        offset[p] = running
        running += sizes[p]
    lane_start = [0] * (LANES * partitions)
    for p in range(partitions):
        cursor = offset[p]
        for lane in range(LANES):
            lane_start[lane * partitions + p] = cursor
            cursor += lane_bytes[lane * partitions + p]
    result.rows = rows
    result.bytes = sizes
    result.offset = offset
    result.lane_start = lane_start
    result.lane_bytes = lane_bytes

    # pass two: place every row
    image = bytearray(total)
    destinations = array("I", bytes(4 * len(result.starts)))
    cursor = list(lane_start)
    starts, lengths, parts = result.starts, result.lengths, result.parts
    for row in range(len(starts)):
        slot = (row & 3) * partitions + parts[row]
        source = starts[row]
        size = lengths[row]
        target = cursor[slot]
        image[target:target + size] = batch[source:source + size]
        destinations[row] = target
        cursor[slot] = target + size
    result.image = image
    result.destinations = destinations
    result.writes = egress_writes(descriptor.base, lane_start, lane_bytes, partitions)
    return result


def egress_writes(base, lane_start, lane_bytes, partitions):
    writes = []
    append = writes.append
    wrapped = False
    for p in range(partitions):
        for lane in range(LANES):
            slot = lane * partitions + p
            size = lane_bytes[slot]
            if not size:
                continue
            begin = lane_start[slot]
            end = begin + size
            line = begin // LINE
            last_line = (end - 1) // LINE
            while line <= last_line:
                low = max(begin, line * LINE) - line * LINE
                high = min(end, line * LINE + LINE) - line * LINE - 1
                address = base + line
                if address > MASK32:
                    address &= MASK32
                    wrapped = True
                if low == 0 and high == LINE - 1:
                    # interior lines of a share are all full
                    full_end = min(last_line + 1, end // LINE)
                    for full in range(line, full_end):
                        address = base + full
                        if address > MASK32:
                            address &= MASK32
                            wrapped = True
                        append(("FULL", address, 0, LINE - 1))
                    line = full_end
                    continue
                append(("PARTIAL", address, low, high))
                line += 1
    if wrapped:
        writes.sort(key=lambda write: (write[1], write[2]))
    return writes
