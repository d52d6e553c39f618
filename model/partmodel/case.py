import hashlib
import json
import sys
from array import array

from .core import (MASK32, MIN_ROW, MULTIPLIERS, STRING_BYTES, STRING_MULTIPLIERS, Descriptor,
                   DescriptorError)


class CaseError(ValueError):
    pass


INVERSE_M0 = pow(MULTIPLIERS[0], -1, 1 << 32)


def stream(seed, label, size):
    return hashlib.shake_256(("%s/%s" % (seed, label)).encode("ascii")).digest(size)


def stream_words(seed, label, count):
    words = array("I")
    words.frombytes(stream(seed, label, 4 * count))
    if sys.byteorder == "big":
        words.byteswap()
    return words


def _check_keys(where, table, allowed, required=()):
    if not isinstance(table, dict):
        raise CaseError("%s must be an object" % where)
    unknown = set(table) - set(allowed)
    if unknown:
        raise CaseError("%s has unknown fields %s" % (where, sorted(unknown)))
    missing = [name for name in required if name not in table]
    if missing:
        raise CaseError("%s lacks %s" % (where, missing))


def _count(where, value, low=0):
    if not isinstance(value, int) or isinstance(value, bool) or value < low:
        raise CaseError("%s must be an integer of at least %d" % (where, low))
    return value


def _drawn(recipe, rule, what, label, low_limit, high_limit=None):
    count = _count("recipe rows", recipe["rows"])
    if len(rule) != 1:
        raise CaseError("recipe %s needs exactly one of fixed, cycle, uniform" % what)

    def value(where, number):
        number = _count(where, number, low_limit)
        if high_limit is not None and number > high_limit:
            raise CaseError("%s must be at most %d" % (where, high_limit))
        return number

    if "fixed" in rule:
        return [value("fixed " + what, rule["fixed"])] * count
    if "cycle" in rule:
        cycle = [value("cycle " + what, number) for number in rule["cycle"]]
        if not cycle:
            raise CaseError("empty %s cycle" % what)
        return [cycle[index % len(cycle)] for index in range(count)]
    low, high = (value("uniform bound", number) for number in rule["uniform"])
    if high < low:
        raise CaseError("uniform bounds out of order")
    span = high - low + 1
    return [low + word % span for word in stream_words(recipe["seed"], label, count)]


def recipe_strings(recipe):
    rule = recipe.get("string")
    if rule is None:
        return None
    _check_keys("recipe string", rule, ("fixed", "cycle", "uniform"))
    return _drawn(recipe, rule, "string", "string", 0, 255)


def recipe_lengths(recipe, descriptor=None):
    rule = recipe["length"]
    _check_keys("recipe length", rule, ("fixed", "cycle", "uniform", "fit"))
    if "fit" not in rule:
        return _drawn(recipe, rule, "length", "length", 2)

    # each row as short as its key allows, plus the spare bytes given
    if len(rule) != 1:
        raise CaseError("recipe length needs exactly one of fixed, cycle, uniform, fit")
    if descriptor is None:
        raise CaseError("a fit length rule needs the descriptor")
    spare = _count("fit spare bytes", rule["fit"])
    shortest = max(MIN_ROW, descriptor.key_end)
    strings = recipe_strings(recipe)
    if strings is None:
        return [shortest + spare] * _count("recipe rows", recipe["rows"])
    offset = descriptor.string.offset
    return [max(shortest, offset + 1 + n) + spare for n in strings]


def _target(rule, index, partitions):
    if rule["rule"] == "fixed":
        return rule["partition"]
    return (index // rule["divisor"]) % partitions


def _place_keys(data, starts, descriptor, recipe):
    rule = recipe["key"]
    offsets = descriptor.key_offsets()
    if len(offsets) < 4 or len(set(offsets)) != len(offsets):
        raise CaseError("a targeted key needs at least 4 key bytes in columns that do not overlap")
    if rule["rule"] == "fixed" and not 0 <= rule["partition"] < descriptor.partitions:
        raise CaseError("target partition outside the partition count")
    if rule["rule"] == "sequence":
        _count("sequence divisor", rule["divisor"], 1)
    partitions = descriptor.partitions
    draws = stream_words(recipe["seed"], "key", 2 * len(starts))
    low_offsets = offsets[:4]
    high_offsets = offsets[4:]
    for index, start in enumerate(starts):
        p = _target(rule, index, partitions)
        low = -(-(p << 18) // partitions)
        high = -(-((p + 1) << 18) // partitions)
        h = ((low + draws[2 * index] % (high - low)) << 14) | (draws[2 * index + 1] & 0x3FFF)

        # solve w0 so the key hashes to h, leaving w1..w12 as drawn
        rest = 0
        if descriptor.string is not None:
            at = start + descriptor.string.offset
            padded = bytes(data[at:at + 1 + data[at]]).ljust(STRING_BYTES, b"\0")
            for word, multiplier in enumerate(STRING_MULTIPLIERS):
                rest += int.from_bytes(padded[4 * word:4 * word + 4], "little") * multiplier
        for word in range(1, 4):
            chunk = high_offsets[4 * (word - 1):4 * word]
            value = 0
            for k, offset in enumerate(chunk):
                value |= data[start + offset] << (8 * k)
            rest += value * MULTIPLIERS[word]
        w0 = ((h - rest) * INVERSE_M0) & MASK32
        for k, offset in enumerate(low_offsets):
            data[start + offset] = (w0 >> (8 * k)) & 0xFF


def expand_recipe(recipe, descriptor):
    _check_keys("recipe", recipe, ("seed", "rows", "length", "key", "string"), ("seed", "rows", "length"))
    if not isinstance(recipe["seed"], str) or not recipe["seed"].isascii():
        raise CaseError("recipe seed must be an ASCII string")
    rule = recipe.get("key", {"rule": "random"})
    _check_keys("recipe key", rule, ("rule", "partition", "divisor"), ("rule",))
    if rule["rule"] not in ("random", "fixed", "sequence"):
        raise CaseError("unknown key rule %r" % rule["rule"])

    strings = recipe_strings(recipe)
    if (strings is None) != (descriptor.string is None):
        raise CaseError("a recipe has a string rule exactly when the descriptor has a string column")
    lengths = recipe_lengths(recipe, descriptor)
    total = sum(lengths)
    data = bytearray(stream(recipe["seed"], "data", total))
    if not lengths:
        return data

    # length fields
    if "fixed" in recipe["length"]:
        size = lengths[0]
        data[0::size] = bytes([size & 0xFF]) * len(lengths)
        data[1::size] = bytes([size >> 8]) * len(lengths)
        starts = range(0, total, size)
    else:
        starts = []
        pos = 0
        for size in lengths:
            data[pos] = size & 0xFF
            data[pos + 1] = (size >> 8) & 0xFF
            starts.append(pos)
            pos += size

    # string length bytes, left as drawn in a row too short to hold one
    if strings is not None:
        offset = descriptor.string.offset
        for start, size, n in zip(starts, lengths, strings):
            if offset < size:
                data[start + offset] = n

    if rule["rule"] != "random":
        if min(lengths) < descriptor.key_end:
            raise CaseError("a targeted key needs every row to hold the key")
        _place_keys(data, starts, descriptor, recipe)
    return data


class Case:
    def __init__(self, table, name="case"):
        _check_keys("case", table, ("name", "note", "descriptor", "segments", "end_length", "expect"),
                    ("descriptor", "segments"))
        self.name = table.get("name", name)
        self.note = table.get("note", "")
        self.expect = table.get("expect")
        spec = table["descriptor"]
        _check_keys("descriptor", spec, ("columns", "partitions", "base"), ("columns", "partitions"))
        self.descriptor = Descriptor(spec["columns"], spec["partitions"], spec.get("base", 0))
        self.segments = table["segments"]
        if not isinstance(self.segments, list):
            raise CaseError("segments must be a list")
        for segment in self.segments:
            _check_keys("segment", segment, ("recipe", "hex"))
            if len(segment) != 1:
                raise CaseError("a segment is either a recipe or hex")
        self.end_length = table.get("end_length")
        if self.end_length is not None:
            _count("end_length", self.end_length)

    def length(self):
        total = 0
        for segment in self.segments:
            if "recipe" in segment:
                total += sum(recipe_lengths(segment["recipe"], self.descriptor))
            else:
                total += sum(len(text) // 2 for text in segment["hex"])
        return total

    def batch(self):
        data = bytearray()
        for segment in self.segments:
            if "recipe" in segment:
                data += expand_recipe(segment["recipe"], self.descriptor)
            else:
                for text in segment["hex"]:
                    try:
                        data += bytes.fromhex(text)
                    except ValueError as error:
                        raise CaseError("bad hex in segment: %s" % error)
        return data


def load_case(path):
    with open(path) as handle:
        try:
            table = json.load(handle)
        except json.JSONDecodeError as error:
            raise CaseError("%s: %s" % (path, error))
    try:
        return Case(table, name=str(path))
    except (CaseError, DescriptorError) as error:
        raise type(error)("%s: %s" % (path, error))
