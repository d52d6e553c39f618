#!/usr/bin/env python3
import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^  DP16KD (?:#\(\n(.*?)\n  \) )?(\S+)\s+\(\n(.*?)\n  \);", re.S | re.M)
SETTING = re.compile(r"^    \.(\w+)\((.*?)\),?$", re.M)
PORTS = ("CEA", "CEB", "WEA", "WEB", "RSTA", "RSTB", "CSA0", "CSA1", "CSA2", "CSB0", "CSB1", "CSB2")


def modes(path):
    with open(path) as handle:
        text = handle.read()
    found = collections.Counter()
    starts = len(re.findall(r"^  DP16KD ", text, re.M))
    parsed = 0
    for match in INSTANCE.finditer(text):
        parsed += 1
        parameters = dict(SETTING.findall(match.group(1) or ""))
        if len(parameters) != (match.group(1) or "").count("\n") + (1 if match.group(1) else 0):
            sys.exit("%s: unparsed parameter line in %s" % (path, match.group(2)))
        # INITVAL only says whether the block starts loaded
        loaded = any(not re.fullmatch(r"320'h0+", value) for name, value in parameters.items()
                     if name.startswith("INITVAL_"))
        setting = {name: value for name, value in parameters.items() if not name.startswith("INITVAL_")}
        setting["INITVAL"] = "loaded" if loaded else "zero"
        # a pin tied off or driven by logic
        pins = dict(SETTING.findall(match.group(3)))
        for port in PORTS:
            value = pins.get(port, "open")
            setting[port] = value if value in ("1'h0", "1'h1", "open") else "net"
        found[tuple(sorted(setting.items()))] += 1
    if parsed != starts:
        sys.exit("%s: %d DP16KD instances, %d parsed" % (path, starts, parsed))
    return found


def describe(mode):
    return ", ".join("%s=%s" % item for item in mode)


parser = argparse.ArgumentParser(description="check that the tested DP16KD settings cover a netlist")
parser.add_argument("--design", required=True, help="netlist whose DP16KD settings must be covered")
parser.add_argument("tested", nargs="+", help="netlists of the model test")
args = parser.parse_args()

tested = collections.Counter()
for path in args.tested:
    tested.update(modes(path))
design = modes(args.design)

# A tied pin is covered by a test that drives it from logic too.
def covered(mode):
    for candidate in tested:
        match = True
        wanted = dict(mode)
        have = dict(candidate)
        if set(wanted) != set(have):
            continue
        for name, value in wanted.items():
            if have[name] == value:
                continue
            if name in PORTS and have[name] == "net" and value in ("1'h0", "1'h1"):
                continue
            match = False
            break
        if match:
            return True
    return False


missing = 0
for mode, count in sorted(design.items(), key=lambda item: -item[1]):
    state = "tested" if covered(mode) else "NOT TESTED"
    if state != "tested":
        missing += 1
    print("%4d x %s: %s" % (count, state, describe(mode)))
print("%s: %d DP16KD in %d settings, %d not tested" % (args.design, sum(design.values()), len(design), missing))
if missing:
    sys.exit(1)
