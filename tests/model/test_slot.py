import pytest

from partmodel import Slot, StringColumn, key_hash, partition_of

ROW = bytes.fromhex("0e000241425a5a5a5a5a5a5a3412")


def example(slot, column1=0x000C0002):
    slot.write(1, 0x00020000)
    slot.write(2, column1)
    slot.write(5, 7)
    slot.write(6, 0x4000)
    slot.write(7, 0x00000801)
    slot.write(0, 0x00000011)


def partition(slot, row=ROW):
    descriptor = slot.descriptor
    return partition_of(key_hash(descriptor.key(row), descriptor.string_of(row)), descriptor.partitions)


def test_example():
    slot = Slot()
    example(slot)
    assert slot.read(0) == 0x00000019
    assert slot.descriptor.string == StringColumn(2, 8)
    assert key_hash(slot.descriptor.key(ROW), slot.descriptor.string_of(ROW)) == 0xD63901AE
    assert partition(slot) == 5


def test_refusal_retry_keeps_string():
    slot = Slot()
    example(slot, column1=0x000A0002)
    assert slot.read(0) == 0x00000814
    assert slot.string_written
    slot.write(2, 0x000C0002)
    slot.write(0, 0x00000011)
    assert slot.read(0) == 0x00000019
    assert partition(slot) == 5


def test_invalidating_write_then_bare_revalidation():
    slot = Slot()
    example(slot)
    slot.write(0, 0x00000010)
    assert slot.read(0) == 0x00000010
    assert slot.string_held and not slot.string_written
    slot.write(0, 0x00000011)
    assert slot.read(0) == 0x00000019


def test_column_rewrite_without_string_is_fixed():
    slot = Slot()
    example(slot)
    slot.write(2, 0x000C0002)
    slot.write(0, 0x00000011)
    assert slot.read(0) == 0x00000214
    slot.write(1, 0x00020004)
    slot.write(0, 0x00000011)
    assert slot.read(0) == 0x00000011
    assert slot.descriptor.string is None
    assert slot.descriptor.key(ROW) == bytes.fromhex("024142" "5a" "3412")
    assert slot.read(7) == 0x00000801


@pytest.mark.parametrize("field, value", [(6, 0x5000), (5, 3)])
def test_new_base_or_partitions_keeps_string(field, value):
    slot = Slot()
    example(slot)
    slot.write(field, value)
    assert slot.read(0) == 0x00000010
    slot.write(0, 0x00000011)
    assert slot.read(0) == 0x00000019
    assert slot.descriptor.string == StringColumn(2, 8)


def test_new_base_then_column_rewrite_is_fixed():
    slot = Slot()
    example(slot)
    slot.write(6, 0x5000)
    slot.write(1, 0x00020008)
    slot.write(0, 0x00000011)
    assert slot.read(0) == 0x00000011
    assert slot.descriptor.string is None


def test_core_reset_between_string_and_control():
    slot = Slot()
    example(slot)
    slot.write(2, 0x000C0002)
    slot.write(7, 0x00000801)
    slot.core_reset()
    slot.write(0, 0x00000011)
    assert slot.read(0) == 0x00000019


def test_bare_revalidation_after_core_reset():
    slot = Slot()
    example(slot)
    slot.core_reset()
    assert slot.read(0) == 0x00000010
    slot.write(0, 0x00000011)
    assert slot.read(0) == 0x00000019
    assert partition(slot) == 5


def test_busy_slot_write_changes_nothing():
    slot = Slot()
    example(slot)
    slot.busy = True
    slot.write(7, 0)
    slot.write(2, 0x000C0002)
    assert slot.read(0) == 0x0000011F
    assert slot.read(7) == 0x00000801
    assert slot.string_held and not slot.string_written
    slot.busy = False
    slot.write(0, 0x00000011)
    assert slot.read(0) == 0x00000019


def test_string_column_out_of_use_clears_both():
    slot = Slot()
    slot.write(1, 0x000C0002)
    slot.write(2, 0x00020000)
    slot.write(5, 7)
    slot.write(7, 0x00000802)
    slot.write(0, 0x00000001)
    assert slot.read(0) == 0x00000001
    assert not slot.string_written and not slot.string_held
    slot.write(0, 0x00000011)
    assert slot.read(0) == 0x00000214
    slot.write(7, 0x00000802)
    slot.write(0, 0x00000011)
    assert slot.read(0) == 0x00000019
    assert slot.descriptor.order == ((12, 2), StringColumn(2, 8))


def release_11_host(slot):
    slot.write(1, 0x00020004)
    slot.write(2, 0x000C0002)
    slot.write(5, 7)
    slot.write(6, 0x4000)
    slot.write(0, 0x00000011)


@pytest.mark.parametrize("core_reset", [False, True])
def test_release_11_host_after_string_host(core_reset):
    slot = Slot()
    example(slot)
    if core_reset:
        slot.core_reset()
    release_11_host(slot)
    assert slot.read(0) == 0x00000011
    assert slot.descriptor.string is None
    assert slot.read(7) == 0x00000801


def test_unconsumed_string_reaches_release_11_host():
    slot = Slot()
    example(slot)
    slot.write(7, 0x00000801)
    release_11_host(slot)
    assert slot.read(0) == 0x00000019
    assert slot.descriptor.string == StringColumn(2, 8)


def test_identification_probe():
    slot = Slot()
    old = slot.read(7)
    slot.write(7, 0x00000100)
    assert slot.read(7) == 0x00000100
    slot.write(7, old)
    assert slot.read(0) == 0x00000000


def test_power_on_clears_both():
    slot = Slot()
    example(slot)
    slot.write(7, 0x00000801)
    slot.power_on()
    assert not slot.string_written and not slot.string_held
    assert slot.read(7) == 0


# each event against the conditions before it, as the interface manual's table gives them
@pytest.mark.parametrize("event, written, held", [
    (lambda slot: slot.write(7, 0x801), True, False),
    (lambda slot: slot.write(2, 0x000C0002), None, False),
    (lambda slot: slot.write(5, 7), None, None),
    (lambda slot: slot.write(6, 0x4000), None, None),
    (lambda slot: slot.write(0, 0x10), None, None),
    (lambda slot: slot.core_reset(), None, None),
])
@pytest.mark.parametrize("before", [(False, False), (True, False), (False, True), (True, True)])
def test_condition_table(event, written, held, before):
    slot = Slot()
    example(slot)
    slot.string_written, slot.string_held = before
    event(slot)
    assert slot.string_written == (before[0] if written is None else written)
    assert slot.string_held == (before[1] if held is None else held)
