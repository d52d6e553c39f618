import pytest

import partmodel.core
from checks import check_complete
from partmodel import Descriptor, expand_recipe, key_hash, partition_of, run_batch
from test_hash import check_vectors
from test_strings import check_string_vectors


def broken_partition(h, partitions):
    # right for P = 512 only
    return (h >> 23) % partitions


def sample():
    descriptor = Descriptor([(2, 3), (7, 2)], 7, 0x40)
    recipe = {"seed": "broken", "rows": 300, "length": {"uniform": [9, 200]}}
    batch = bytes(expand_recipe(recipe, descriptor))
    return descriptor, batch, run_batch(batch, descriptor)


def test_vectors_catch_broken_partition():
    with pytest.raises(AssertionError):
        check_vectors(key_hash, broken_partition)


def test_vectors_catch_broken_hash():
    with pytest.raises(AssertionError):
        check_vectors(lambda key: key_hash(key[::-1]), partition_of)


def test_checker_catches_broken_partition():
    descriptor, batch, result = sample()
    with pytest.raises(AssertionError):
        check_complete(batch, descriptor, result, partition=broken_partition)


def test_checker_catches_broken_multiplier(monkeypatch):
    monkeypatch.setattr(partmodel.core, "MULTIPLIERS", (0x9E3779B1, 0x85EBCA77, 0xC2B2AE3D, 0x27D4EB2D))
    descriptor = Descriptor([(2, 16)], 512)
    recipe = {"seed": "broken", "rows": 300, "length": {"fixed": 18}}
    batch = bytes(expand_recipe(recipe, descriptor))
    with pytest.raises(AssertionError):
        check_complete(batch, descriptor, run_batch(batch, descriptor))


def swap_rows(result):
    first, second = result.destinations[0], result.destinations[4]
    image = bytearray(result.image)
    image[first:first + 2], image[second:second + 2] = image[second:second + 2], image[first:first + 2]
    result.image = image


def drop_write(result):
    result.writes = result.writes[:-1]


def split_full_line(result):
    index = next(i for i, write in enumerate(result.writes) if write[0] == "FULL")
    _, address, _, _ = result.writes[index]
    result.writes[index:index + 1] = [("PARTIAL", address, 0, 31), ("PARTIAL", address, 32, 63)]


def merge_partials(result):
    index = next(i for i, write in enumerate(result.writes)
                 if write[0] == "PARTIAL" and write[2] > 0)
    _, address, first, last = result.writes[index]
    result.writes[index] = ("PARTIAL", address, first - 1, last)
    result.writes = [write for write in result.writes
                     if not (write[1] == address and write[3] == first - 1)]


def miscount(result):
    result.rows = list(result.rows)
    result.rows[3] += 1


def shift_offset(result):
    result.offset = list(result.offset)
    result.offset[2] += 8


def reverse_lanes(result):
    partitions = len(result.rows)
    starts = list(result.lane_start)
    for p in range(partitions):
        starts[p], starts[3 * partitions + p] = starts[3 * partitions + p], starts[p]
    result.lane_start = starts


@pytest.mark.parametrize("tamper", [swap_rows, drop_write, split_full_line, merge_partials,
                                    miscount, shift_offset, reverse_lanes])
def test_checker_catches_tampered_result(tamper):
    descriptor, batch, result = sample()
    check_complete(batch, descriptor, result)
    tamper(result)
    with pytest.raises(AssertionError):
        check_complete(batch, descriptor, result)


def test_string_vectors_catch_broken_hash(monkeypatch):
    check_string_vectors(key_hash)
    with pytest.raises(AssertionError):
        check_string_vectors(lambda key, string: key_hash(key, string[:-1]))
    with pytest.raises(AssertionError):
        check_string_vectors(lambda key, string: key_hash(key, string + b"\0"))
    monkeypatch.setattr(partmodel.core, "STRING_MULTIPLIERS",
                        partmodel.core.STRING_MULTIPLIERS[:8] + (0xAE5F9155,))
    with pytest.raises(AssertionError):
        check_string_vectors(key_hash)


def test_checker_catches_broken_string_multiplier(monkeypatch):
    monkeypatch.setattr(partmodel.core, "STRING_MULTIPLIERS",
                        (0xCBBB9D5D, 0x629A292B, 0x9159015B, 0x152FECD9, 0x67332667, 0x8EB44A87,
                         0xDB0C2E0D, 0x47B5481F, 0xAE5F9157))
    descriptor = Descriptor([[2, 2], {"type": "string", "offset": 4, "maximum": 32}], 512)
    recipe = {"seed": "broken", "rows": 300, "length": {"fit": 0}, "string": {"fixed": 30}}
    batch = bytes(expand_recipe(recipe, descriptor))
    with pytest.raises(AssertionError):
        check_complete(batch, descriptor, run_batch(batch, descriptor))
