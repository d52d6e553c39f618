import pytest

from checks import reference_partition
from partmodel import MULTIPLIERS, Descriptor, key_hash, partition_of, run_batch

# each vector: key, per-word products mod 2^32, hash, and the partition for P = 1, 7, 512
VECTORS = [
    ("01000000",
     [0x9E3779B1], 0x9E3779B1, (0, 4, 316)),
    ("0102030405060708090a0b0c0d0e0f10",
     [0x3E3DDBB1, 0x659ABE53, 0x2BB58225, 0x626D8363], 0x31FB9F8C, (0, 1, 99)),
    ("ffffffffffffffffffffffffffffffff",
     [0x61C8864F, 0x7A143589, 0x3D4D51C3, 0xD82B14D1], 0xF155226C, (0, 6, 482)),
    ("0200000003000000",
     [0x3C6EF362, 0x91C35F65], 0xCE3252C7, (0, 5, 412)),
    ("ffffff",
     [0x12C8864F], 0x12C8864F, (0, 0, 37)),
    ("00",
     [0], 0, (0, 0, 0)),
]

# h >> 14 for the same vectors
REDUCED = [162013, 51182, 247124, 211145, 19234, 0]


def check_vectors(hash_function, partition_function):
    for (key, products, h, expected), reduced in zip(VECTORS, REDUCED):
        assert sum(products) % 2**32 == h
        assert h >> 14 == reduced
        assert hash_function(bytes.fromhex(key)) == h
        for partitions, p in zip((1, 7, 512), expected):
            assert partition_function(h, partitions) == p


def test_multipliers():
    assert MULTIPLIERS == (0x9E3779B1, 0x85EBCA77, 0xC2B2AE3D, 0x27D4EB2F)


def test_vectors():
    check_vectors(key_hash, partition_of)


def test_partition_range_ends():
    assert partition_of(0xFFFFFFFF, 512) == 511
    assert partition_of(0xFFFFFFFF, 7) == 6
    assert partition_of(0xFFFFFFFF, 1) == 0
    assert partition_of(0x00003FFF, 512) == 0


@pytest.mark.parametrize("key, products, h, expected", VECTORS)
def test_vectors_through_batch(key, products, h, expected):
    key = bytes.fromhex(key)
    for partitions, p in zip((1, 7, 512), expected):
        descriptor = Descriptor([(2, len(key))], partitions)
        row = bytes([max(8, len(key) + 2), 0]) + key
        row += bytes(max(8, len(key) + 2) - len(row))
        result = run_batch(row, descriptor)
        assert result.hashes[0] == h
        assert result.parts[0] == p


def test_column_order_and_padding():
    row = bytes([16, 0]) + bytes(range(0x11, 0x1F))
    descriptor = Descriptor([(11, 2), (2, 1)], 512)
    assert descriptor.key(row) == bytes([0x1A, 0x1B, 0x11])
    result = run_batch(row, descriptor)
    assert result.hashes[0] == (0x00111B1A * 0x9E3779B1) % 2**32


def test_partition_boundaries_through_batch():
    # w0 = h * M0^-1 hashes to exactly h; bit 13 of h - 1 is set, so a reduction that keeps
    # one more bit of h than h[31:14] moves these rows
    inverse = pow(0x9E3779B1, -1, 2**32)
    for partitions in (1, 2, 7, 100, 511, 512):
        hashes = []
        for p in range(1, partitions):
            low = -(-(p << 18) // partitions)
            hashes += [low << 14, (low << 14) - 1]
        hashes += [0, 0xFFFFFFFF]
        batch = b"".join(bytes([8, 0]) + ((h * inverse) % 2**32).to_bytes(4, "little") + bytes(2)
                         for h in hashes)
        result = run_batch(batch, Descriptor([(2, 4)], partitions))
        assert list(result.hashes) == hashes
        assert list(result.parts) == [reference_partition(h, partitions) for h in hashes]
        assert list(result.parts) == [partition_of(h, partitions) for h in hashes]


def test_partition_boundary_literals():
    # P = 7: x = 37449 gives 262143 < 2^18, x = 37450 gives 262150
    assert partition_of((37449 << 14) | 0x3FFF, 7) == 0
    assert partition_of(37450 << 14, 7) == 1
    # P = 512: partition is h[31:23]
    assert partition_of(0x007FFFFF, 512) == 0
    assert partition_of(0x00800000, 512) == 1
