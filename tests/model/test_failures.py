import pytest

from partmodel import MAX_BATCH, Descriptor, run_batch

DESCRIPTOR = Descriptor([(2, 4)], 7)


def row(length, declared=None, fill=0x5A):
    declared = length if declared is None else declared
    return bytes([declared & 0xFF, declared >> 8]) + bytes([fill]) * (length - 2)


GOOD = row(8) + row(13) + row(300) + row(4096)


def status(batch, descriptor=DESCRIPTOR, declared=None):
    return run_batch(batch, descriptor, declared).status_line()


def test_good_batch():
    assert status(GOOD) == "COMPLETE"
    assert status(row(8) + row(4096)) == "COMPLETE"


@pytest.mark.parametrize("length", [0, 1, 2, 7, 4097, 0xFFFF])
def test_row_length(length):
    result = run_batch(GOOD + row(8, declared=length) + GOOD, DESCRIPTOR)
    assert result.status_line() == "FAILED ROW_LENGTH"
    assert result.fail_row == 4


def test_truncated_row():
    assert status(GOOD + row(100)[:40]) == "FAILED ROW_LENGTH"
    assert status(GOOD + row(8)[:1]) == "FAILED ROW_LENGTH"
    assert status(row(8)[:7]) == "FAILED ROW_LENGTH"


def test_key_beyond_row():
    descriptor = Descriptor([(2, 2), (20, 4)], 7)
    assert status(row(24) + row(64), descriptor) == "COMPLETE"
    result = run_batch(row(24) + row(23) + row(64), descriptor)
    assert result.status_line() == "FAILED KEY_BEYOND_ROW"
    assert result.fail_row == 1


def test_end_length():
    assert status(GOOD, declared=len(GOOD) + 8) == "FAILED END_LENGTH"
    assert status(GOOD, declared=len(GOOD) - 1) == "FAILED END_LENGTH"
    assert status(GOOD, declared=len(GOOD)) == "COMPLETE"
    assert status(b"", declared=8) == "FAILED END_LENGTH"


def test_empty_batch():
    result = run_batch(b"", DESCRIPTOR, 0)
    assert result.status_line() == "COMPLETE"
    assert result.rows == [0] * 7 and result.bytes == [0] * 7 and result.offset == [0] * 7
    assert list(result.lane_start) == [0] * 28
    assert result.writes == [] and result.image == b""


def test_first_cause_in_stream_order():
    descriptor = Descriptor([(20, 4)], 7)
    assert status(row(16) + row(7), descriptor) == "FAILED KEY_BEYOND_ROW"
    assert status(row(7) + row(16), descriptor) == "FAILED ROW_LENGTH"
    # a bad length is seen before the end frame
    assert status(row(64) + row(7), descriptor, declared=1) == "FAILED ROW_LENGTH"
    # a truncated row is reported ahead of the length mismatch at the end frame
    assert status(row(64) + row(64)[:10], descriptor, declared=3) == "FAILED ROW_LENGTH"


def full_batch():
    return row(4096) * (MAX_BATCH // 4096)


def test_batch_limits():
    # 8-byte rows give the most rows, and counts and offsets must span the whole batch
    most_rows = MAX_BATCH // 8
    assert most_rows == 1 << 22
    assert most_rows.bit_length() == 23
    assert MAX_BATCH.bit_length() == 26

    batch = full_batch()
    result = run_batch(batch, DESCRIPTOR)
    assert result.status_line() == "COMPLETE"
    assert sum(result.bytes) == MAX_BATCH
    assert max(result.offset[p] + result.bytes[p] for p in range(7)) == MAX_BATCH


def test_batch_size():
    batch = full_batch()
    assert status(batch + row(8)) == "FAILED BATCH_SIZE"
    assert status(batch + b"\x08") == "FAILED BATCH_SIZE"
    # the over-limit byte comes before the bad length behind it
    assert status(batch + row(8, declared=7)) == "FAILED BATCH_SIZE"
    # and after a bad length ahead of it
    assert status(row(8, declared=7) + batch) == "FAILED ROW_LENGTH"
    # a row that crosses the limit
    assert status(batch[:-8] + row(16)) == "FAILED BATCH_SIZE"
