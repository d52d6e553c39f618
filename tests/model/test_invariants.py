import pytest

from checks import check_complete, reference_hash
from partmodel import Descriptor, expand_recipe, key_hash, run_batch

GENERATED = [
    ("mixed", [(2, 3), (6, 2), (4, 1)], 7, 0, {"uniform": [8, 300]}, None),
    ("wide", [(6, 4), (2, 4), (10, 8)], 512, 0x55, {"uniform": [18, 4096]}, None),
    ("single", [(4, 4)], 1, 0x10, {"uniform": [8, 200]}, None),
    ("short", [(2, 6)], 512, 0, {"fixed": 8}, None),
    ("odd", [(3, 5)], 33, 3, {"cycle": [9, 63, 65, 4095]}, None),
    ("skew", [(2, 4)], 512, 0, {"fixed": 8}, {"rule": "fixed", "partition": 511}),
    ("burst", [(2, 4)], 512, 0, {"fixed": 8}, {"rule": "sequence", "divisor": 4}),
    ("wrap", [(2, 4)], 5, 0xFFFFFFF8, {"uniform": [8, 100]}, None),
]


def generate(name, columns, partitions, base, length, key, rows=600):
    descriptor = Descriptor(columns, partitions, base)
    recipe = {"seed": "invariants/" + name, "rows": rows, "length": length}
    if key is not None:
        recipe["key"] = key
    return descriptor, bytes(expand_recipe(recipe, descriptor))


@pytest.mark.parametrize("name, columns, partitions, base, length, key", GENERATED)
def test_invariants(name, columns, partitions, base, length, key):
    descriptor, batch = generate(name, columns, partitions, base, length, key)
    result = run_batch(batch, descriptor)
    check_complete(batch, descriptor, result)


def test_targeted_keys():
    descriptor, batch = generate("skew", [(2, 4)], 512, 0, {"fixed": 8},
                                 {"rule": "fixed", "partition": 511})
    assert set(run_batch(batch, descriptor).parts) == {511}
    descriptor, batch = generate("burst", [(6, 8), (2, 4)], 7, 0, {"uniform": [14, 40]},
                                 {"rule": "sequence", "divisor": 3})
    parts = run_batch(batch, descriptor).parts
    assert list(parts) == [(index // 3) % 7 for index in range(600)]


def test_burst_lines_fill_in_step():
    descriptor, batch = generate("burst", [(2, 4)], 512, 0x100, {"fixed": 8},
                                 {"rule": "sequence", "divisor": 4}, rows=16384)
    result = run_batch(batch, descriptor)
    assert all(kind == "FULL" for kind, _, _, _ in result.writes)
    assert [address for _, address, _, _ in result.writes] == list(range(0x100, 0x100 + 2048))


def test_fast_hash_matches_reference():
    for index, columns in enumerate([[(2, 1)], [(2, 16)], [(5, 3), (2, 2), (9, 7)],
                                     [(3, 4), (3, 4), (3, 4), (3, 4)], [(7, 5), (2, 5)],
                                     [(2, 2), (4, 2), (6, 2), (8, 2)]]):
        descriptor = Descriptor(columns, 512)
        recipe = {"seed": "fast/%d" % index, "rows": 200, "length": {"uniform": [18, 40]}}
        batch = bytes(expand_recipe(recipe, descriptor))
        result = run_batch(batch, descriptor)
        for row, start in enumerate(result.starts):
            key = descriptor.key(batch[start:start + result.lengths[row]])
            assert result.hashes[row] == key_hash(key) == reference_hash(key)


def test_same_case_twice():
    descriptor, first = generate("mixed", [(2, 3)], 7, 0, {"uniform": [8, 300]}, None)
    _, second = generate("mixed", [(2, 3)], 7, 0, {"uniform": [8, 300]}, None)
    assert first == second
    one, two = run_batch(first, descriptor), run_batch(second, descriptor)
    assert one.image == two.image and one.writes == two.writes
