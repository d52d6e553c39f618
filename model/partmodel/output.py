import os
from array import array

from .core import LANES, StringColumn


def words_hex(data):
    if not data:
        return ""
    words = array("Q")
    words.frombytes(bytes(data) + bytes(-len(data) % 8))
    # byteswap puts byte 0 last in each word whatever the host order
    words.byteswap()
    return words.tobytes().hex("\n", 8) + "\n"


def descriptor_text(descriptor):
    lines = ["columns %d" % len(descriptor.order)]
    lines += ["%d string %d" % column if isinstance(column, StringColumn) else "%d %d" % column
              for column in descriptor.order]
    lines.append("P %d" % descriptor.partitions)
    lines.append("base %d" % descriptor.base)
    return "\n".join(lines) + "\n"


def expect_text(result):
    lines = [result.status_line()]
    if result.complete:
        partitions = result.partitions
        for p in range(partitions):
            lines.append("%d %d %d %d" % (p, result.rows[p], result.bytes[p], result.offset[p]))
        for lane in range(LANES):
            for p in range(partitions):
                lines.append("%d %d %d" % (lane, p, result.lane_start[lane * partitions + p]))
    return "\n".join(lines) + "\n"


def writes_text(result):
    if not result.complete:
        return ""
    return "".join(
        "FULL %d\n" % address if kind == "FULL" else "PARTIAL %d %d %d\n" % (address, first, last)
        for kind, address, first, last in result.writes)


def rows_text(result):
    lines = []
    for row in range(len(result.starts)):
        target = result.destinations[row] if result.complete else -1
        lines.append("%d %d %d %d %08x %d %d" % (
            row, result.lengths[row], row % LANES, result.parts[row], result.hashes[row],
            result.starts[row], target))
    return "".join(line + "\n" for line in lines)


def write_expansion(outdir, case, batch, result, with_rows=False):
    os.makedirs(outdir, exist_ok=True)
    declared = len(batch) if case.end_length is None else case.end_length
    files = {
        "batch.hex": words_hex(batch),
        "batch.len": "%d\n" % len(batch),
        "end.len": "%d\n" % declared,
        "descriptor.txt": descriptor_text(case.descriptor),
        "expect.txt": expect_text(result),
        "image.hex": words_hex(result.image) if result.complete else "",
        "writes.txt": writes_text(result),
    }
    if with_rows:
        files["rows.txt"] = rows_text(result)
    for name, text in files.items():
        with open(os.path.join(outdir, name), "w") as handle:
            handle.write(text)
    return sorted(files)
