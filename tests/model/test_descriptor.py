import pytest

from partmodel import Descriptor, DescriptorError


@pytest.mark.parametrize("columns, partitions, base", [
    ([(2, 16)], 512, 0xFFFFFFFF),
    ([(2, 4), (6, 4), (10, 4), (14, 4)], 1, 0),
    ([(4080, 16)], 7, 0),
    ([(4095, 1)], 7, 0),
    ([(2, 3), (3, 3)], 7, 0),
])
def test_valid(columns, partitions, base):
    descriptor = Descriptor(columns, partitions, base)
    assert descriptor.key_width == sum(width for _, width in columns)


@pytest.mark.parametrize("columns, partitions, base, message", [
    ([], 7, 0, "1 to 4 key columns"),
    ([(2, 1)] * 5, 7, 0, "1 to 4 key columns"),
    ([(2, 0)], 7, 0, "width 0"),
    ([(1, 4)], 7, 0, "length field"),
    ([(0, 4)], 7, 0, "length field"),
    ([(4090, 7)], 7, 0, "past the 4096-byte"),
    ([(2, 9), (20, 8)], 7, 0, "key is 17 bytes"),
    ([(2, 4)], 0, 0, "partition count"),
    ([(2, 4)], 513, 0, "partition count"),
    ([(2, 4)], 7, -1, "region base"),
    ([(2, 4)], 7, 1 << 32, "region base"),
    ([(2, 4)], True, 0, "partition count"),
    ([(2.0, 4)], 7, 0, "pair of integers"),
    ([(2, 4, 1)], 7, 0, "pair of integers"),
])
def test_invalid(columns, partitions, base, message):
    with pytest.raises(DescriptorError, match=message):
        Descriptor(columns, partitions, base)
