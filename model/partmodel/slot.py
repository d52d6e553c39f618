from .core import REFUSAL_CODES, Descriptor, DescriptorError, StringColumn

CONTROL = 0
PARTITIONS = 5
BASE = 6
STRING = 7


class Slot:
    def __init__(self):
        self.power_on()

    def power_on(self):
        self.offsets = [0] * 4
        self.widths = [0] * 4
        self.partitions = 0
        self.base = 0
        self.string_bits = 0
        self.string_maximum = 0
        self.columns_minus1 = 0
        self.valid = False
        self.busy = False
        self.refused = False
        self.refusal = 0
        self.string_written = False
        self.string_held = False
        self.descriptor = None

    def core_reset(self):
        self.valid = False
        self.busy = False
        self.descriptor = None

    def takes_string(self):
        return self.string_written or self.string_held

    def columns(self, count):
        string_bits = self.string_bits if self.takes_string() else 0
        return [StringColumn(self.offsets[k], self.string_maximum) if string_bits >> k & 1
                else (self.offsets[k], self.widths[k]) for k in range(count)]

    def write(self, field, value):
        if not 0 <= field <= 7 or not 0 <= value <= 0xFFFFFFFF:
            raise ValueError("slot register %r or value %r out of range" % (field, value))
        if self.busy:
            self.refused = True
            self.refusal = REFUSAL_CODES["SLOT_BUSY"]
            return
        self.refused = False
        self.refusal = 0
        self.valid = False
        self.descriptor = None
        if field not in (CONTROL, PARTITIONS, BASE):
            self.string_held = False

        if field == CONTROL:
            self.columns_minus1 = value >> 4 & 3
            if value & 1:
                self._validate()
        elif field == PARTITIONS:
            self.partitions = value & 0x3FF
        elif field == BASE:
            self.base = value
        elif field == STRING:
            self.string_bits = value & 0xF
            self.string_maximum = value >> 8 & 0x3F
            self.string_written = True
        else:
            self.offsets[field - 1] = value >> 16 & 0xFFF
            self.widths[field - 1] = value & 0x1F

    def _validate(self):
        try:
            descriptor = Descriptor(self.columns(self.columns_minus1 + 1), self.partitions, self.base)
        except DescriptorError as error:
            self.refused = True
            self.refusal = REFUSAL_CODES[error.refusal]
            return
        self.valid = True
        self.descriptor = descriptor
        self.string_written = False
        self.string_held = descriptor.string is not None

    def read(self, field):
        if field == CONTROL:
            has_string = self.valid and self.string_held
            return (self.refusal << 8 | self.columns_minus1 << 4 | has_string << 3 | self.refused << 2
                    | self.busy << 1 | self.valid)
        if field == PARTITIONS:
            return self.partitions
        if field == BASE:
            return self.base
        if field == STRING:
            return self.string_maximum << 8 | self.string_bits
        return self.offsets[field - 1] << 16 | self.widths[field - 1]
