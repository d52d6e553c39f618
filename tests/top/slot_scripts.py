"""Register scripts for the string column scope tests, with every read value and every
batch's descriptor taken from the reference model's slots."""
import json
import os

from partmodel import Descriptor, Slot, StringColumn
from partmodel.slot import BASE, CONTROL, PARTITIONS, STRING

COLUMN = 1
RELEASE_HOST_BITS = 0x80003F00


class Host:
    def __init__(self, descriptors):
        self.descriptors = descriptors
        self.slots = [Slot() for _ in range(4)]
        self.lines = []
        self.refused = 0

    def write(self, slot, field, value):
        self.slots[slot].write(field, value)
        self.refused += self.slots[slot].refused
        self.lines.append("write %02x %08x" % (0x10 + 8 * slot + field, value))

    def read(self, slot, field, expected=None):
        value = self.slots[slot].read(field)
        if expected is not None and value != expected:
            raise RuntimeError("the model's slot %d reads %08x at %02x, the interface manual gives %08x"
                               % (slot, value, field, expected))
        self.lines.append("read %02x %08x" % (0x10 + 8 * slot + field, value))

    def column(self, job, k, offset=None):
        if k >= len(self.descriptors[job].order):
            return 0
        column = self.descriptors[job].order[k]
        if isinstance(column, StringColumn):
            return (column.offset if offset is None else offset) << 16
        return (column[0] if offset is None else offset) << 16 | column[1]

    def columns(self, slot, job, release_host=False):
        for k in range(4):
            self.write(slot, COLUMN + k, self.column(job, k) | (RELEASE_HOST_BITS if release_host else 0))
        self.write(slot, PARTITIONS, self.descriptors[job].partitions)
        self.write(slot, BASE, self.descriptors[job].base)

    def string(self, slot, job):
        value = 0
        for k, column in enumerate(self.descriptors[job].order):
            if isinstance(column, StringColumn):
                value = column.maximum << 8 | 1 << k
        self.write(slot, STRING, value)

    def validate(self, slot, job, expected=None):
        self.write(slot, CONTROL, (len(self.descriptors[job].order) - 1) << 4 | 1)
        self.read(slot, CONTROL, expected)

    def string_host(self, slot, job):
        self.columns(slot, job)
        self.string(slot, job)
        self.validate(slot, job)

    def release_host(self, slot, job):
        self.columns(slot, job, release_host=True)
        self.validate(slot, job)

    def core_reset(self):
        for slot in self.slots:
            slot.core_reset()
        self.lines.append("core_reset")

    # the batch must be hashed with the descriptor that the model's slot selected
    def send(self, job, slot):
        selected = self.slots[slot].descriptor
        wanted = self.descriptors[job]
        if selected is None:
            raise RuntimeError("job %d sent to slot %d, which the model holds invalid" % (job, slot))
        if (selected.order, selected.partitions, selected.base) != (wanted.order, wanted.partitions,
                                                                     wanted.base):
            raise RuntimeError("job %d sent to slot %d, where the model selects %r against the case's %r"
                               % (job, slot, selected, wanted))
        self.lines.append("send %d %d" % (job, slot))

    def wait(self, job):
        self.lines.append("wait %d" % job)


# the interface manual's example refused with column 1 at offset 10 and again at 9, then corrected
# one register at a time; a release 1.1 host after a string host on slot 1; on slot 3, a bare
# re-validation after SLOT_CONTROL cleared valid
def string_scope(host):
    host.columns(0, 0)
    host.write(0, COLUMN + 1, host.column(0, 1, offset=10))
    host.string(0, 0)
    host.validate(0, 0, 0x00000814)
    host.write(0, COLUMN + 1, host.column(0, 1, offset=9))
    host.validate(0, 0, 0x00000814)
    host.write(0, COLUMN + 1, host.column(0, 1))
    host.validate(0, 0, 0x00000019)
    host.read(0, STRING, 0x00000801)
    host.send(0, 0)

    host.string_host(1, 1)
    host.send(1, 1)
    host.wait(1)
    host.release_host(1, 2)
    host.read(1, STRING)
    host.send(2, 1)

    host.string_host(3, 0)
    host.write(3, CONTROL, 0x00000010)
    host.read(3, CONTROL)
    host.validate(3, 0)


# one core reset between: SLOT_STRING and SLOT_CONTROL (slot 0), a bare re-validation of a string
# descriptor (slot 1) and of a fixed one that followed a string one (slot 2), and a release 1.1
# host after a string host's batch (slot 3)
def string_scope_reset(host):
    host.columns(0, 0)
    host.string(0, 0)
    host.read(0, CONTROL)
    host.string_host(1, 1)
    host.string_host(2, 0)
    host.release_host(2, 2)
    host.string_host(3, 3)
    host.send(3, 3)
    host.wait(3)

    host.core_reset()
    for slot in range(4):
        host.read(slot, CONTROL)
        host.read(slot, STRING)

    host.validate(0, 0)
    host.validate(1, 1)
    host.validate(2, 2)
    host.release_host(3, 4)
    for job, slot in ((0, 0), (1, 1), (2, 2), (4, 3)):
        host.send(job, slot)


SCRIPTS = {"string_scope": string_scope, "string_scope_reset": string_scope_reset}


def write_script(name, test_dir, job_dirs):
    descriptors = []
    for job_dir in job_dirs:
        with open(os.path.join(job_dir, "case.json")) as handle:
            table = json.load(handle)["descriptor"]
        descriptors.append(Descriptor(table["columns"], table["partitions"], table.get("base", 0)))
    host = Host(descriptors)
    SCRIPTS[name](host)
    host.lines.append("refused %d" % host.refused)
    path = os.path.join(test_dir, "slot_script.txt")
    with open(path, "w") as handle:
        handle.write("\n".join(host.lines) + "\n")
    return path
