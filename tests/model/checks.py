MULTIPLIERS = (0x9E3779B1, 0x85EBCA77, 0xC2B2AE3D, 0x27D4EB2F,
               0xCBBB9D5D, 0x629A292B, 0x9159015B, 0x152FECD9, 0x67332667,
               0x8EB44A87, 0xDB0C2E0D, 0x47B5481D, 0xAE5F9157)


def reference_hash(key, string=None):
    key = bytes(key) + bytes(16 - len(key))
    if string is not None:
        assert len(string) <= 32
        key += bytes([len(string)]) + bytes(string) + bytes(35 - len(string))
    total = 0
    for word in range(len(key) // 4):
        total += int.from_bytes(key[4 * word:4 * word + 4], "little") * MULTIPLIERS[word]
    return total % 2**32


def row_string(row, descriptor):
    if descriptor.string is None:
        return None
    offset, maximum = descriptor.string
    n = row[offset]
    assert n <= maximum and offset + 1 + n <= len(row)
    return row[offset + 1:offset + 1 + n]


def reference_partition(h, partitions):
    return (h // 2**14) * partitions // 2**18


def parse_rows(batch):
    rows = []
    pos = 0
    while pos < len(batch):
        length = int.from_bytes(batch[pos:pos + 2], "little")
        assert 8 <= length <= 4096 and pos + length <= len(batch)
        rows.append((pos, length))
        pos += length
    return rows


def check_complete(batch, descriptor, result, partition=reference_partition):
    assert result.status == "COMPLETE"
    partitions = descriptor.partitions
    rows = parse_rows(batch)
    assert len(result.starts) == len(rows)

    # expected placement from first principles
    shares = [[[] for _ in range(partitions)] for _ in range(4)]
    for index, (pos, length) in enumerate(rows):
        row = batch[pos:pos + length]
        key = b"".join(row[offset:offset + width] for offset, width in descriptor.columns)
        p = partition(reference_hash(key, row_string(row, descriptor)), partitions)
        assert 0 <= p < partitions
        shares[index % 4][p].append(bytes(row))

    # table and tiling
    cursor = 0
    image = bytearray()
    owner = []
    for p in range(partitions):
        assert result.offset[p] == cursor
        rows_in = sum(len(shares[lane][p]) for lane in range(4))
        bytes_in = sum(len(row) for lane in range(4) for row in shares[lane][p])
        assert result.rows[p] == rows_in
        assert result.bytes[p] == bytes_in
        for lane in range(4):
            assert result.lane_start[lane * partitions + p] == cursor
            for row in shares[lane][p]:
                image += row
                owner += [(p, lane)] * len(row)
                cursor += len(row)
    assert cursor == len(batch)
    assert bytes(result.image) == bytes(image)

    # every byte written once, full lines from one share only
    covered = bytearray(len(batch))
    written = [0] * partitions
    seen = set()
    for kind, address, first, last in result.writes:
        assert (address, first) not in seen
        seen.add((address, first))
        line = (address - descriptor.base) % 2**32
        begin = line * 64 + first
        end = line * 64 + last + 1
        assert 0 <= first <= last <= 63 and end <= len(batch)
        share = owner[begin]
        assert all(owner[b] == share for b in range(begin, end))
        if kind == "FULL":
            assert first == 0 and last == 63
        else:
            assert kind == "PARTIAL" and not (first == 0 and last == 63)
            assert first == 0 or owner[begin - 1] != share
            assert end == len(batch) or last == 63 or owner[end] != share
        for b in range(begin, end):
            covered[b] += 1
        written[share[0]] += end - begin
    assert all(count == 1 for count in covered)
    assert written == list(result.bytes)
