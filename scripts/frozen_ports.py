#!/usr/bin/env python3
"""Compare the port list, port sites and I/O settings against a released commit."""
import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LPF = "constraints/irbid.lpf"
PORTS = "constraints/ports.txt"

# CABGA756 ball names, every other LOCATE site (a PLL, a DCC) is not a pin
BALL = re.compile(r"[A-Z]{1,2}[0-9]{1,2}$")
LOCATE = re.compile(r'LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"$')
IOBUF = re.compile(r'IOBUF\s+PORT\s+"([^"]+)"((?:\s+[A-Z_]+=[A-Za-z0-9_.]+)*)$')
IGNORED = ("FREQUENCY", "PERIOD", "MAXDELAY", "MULTICYCLE", "BLOCK", "SYSCONFIG", "BANK",
           "USERCODE", "LOCATE PGROUP", "UGROUP")


class Unparsed(Exception):
    pass


def read_ports(text, where):
    ports = {}
    for number, line in enumerate(text.splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split()
        if len(fields) != 6 or not fields[2].isdigit():
            raise Unparsed("%s line %d: expected 'port direction width io_type banks function'" % (where, number))
        if fields[0] in ports:
            raise Unparsed("%s line %d: port %s listed twice" % (where, number, fields[0]))
        ports[fields[0]] = tuple(fields[1:])
    if not ports:
        raise Unparsed("%s: no ports" % where)
    return ports


def port_bits(ports):
    bits = set()
    for name, fields in ports.items():
        width = int(fields[1])
        if width == 1:
            bits.add(name)
        else:
            bits.update("%s[%d]" % (name, index) for index in range(width))
    return bits


def statements(text, where):
    lines = []
    for line in text.splitlines():
        lines.append(re.split(r"#|//", line, 1)[0])
    body = " ".join(lines)
    parts = [" ".join(part.split()) for part in body.split(";")]
    if parts[-1]:
        raise Unparsed("%s: statement without ';' at the end: %s" % (where, parts[-1]))
    return [part for part in parts[:-1] if part]


def read_lpf(text, where, bits):
    sites = {}
    settings = {}
    skipped = []
    for statement in statements(text, where):
        located = LOCATE.match(statement)
        buffered = IOBUF.match(statement)
        if located:
            comp, site = located.groups()
            if comp not in bits and not BALL.match(site):
                skipped.append(statement)
                continue
            if comp in sites:
                raise Unparsed("%s: %s located twice" % (where, comp))
            sites[comp] = site
        elif buffered:
            port = buffered.group(1)
            attributes = dict(item.split("=", 1) for item in buffered.group(2).split())
            if "IO_TYPE" not in attributes:
                raise Unparsed("%s: no IO_TYPE for %s" % (where, port))
            if port in settings:
                raise Unparsed("%s: IOBUF of %s given twice" % (where, port))
            settings[port] = attributes
        elif statement.startswith(IGNORED):
            skipped.append(statement)
        else:
            raise Unparsed("%s: unparsed statement: %s" % (where, statement))
    if not sites or not settings:
        raise Unparsed("%s: no port sites or no IOBUF lines" % where)
    return sites, settings, skipped


def compare(kind, reference, current, show):
    changes = []
    for key in sorted(set(reference) | set(current)):
        if key not in current:
            changes.append("%s %s removed (was %s)" % (kind, key, show(reference[key])))
        elif key not in reference:
            changes.append("%s %s added (%s)" % (kind, key, show(current[key])))
        elif reference[key] != current[key]:
            changes.append("%s %s changed: %s -> %s" % (kind, key, show(reference[key]), show(current[key])))
    return changes


def released(commit, path):
    result = subprocess.run(["git", "-C", ROOT, "show", "%s:%s" % (commit, path)],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise Unparsed("cannot read %s at %s: %s" % (path, commit, result.stderr.strip()))
    return result.stdout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--lpf", default=os.path.join(ROOT, LPF))
    parser.add_argument("--ports", default=os.path.join(ROOT, PORTS))
    args = parser.parse_args()

    try:
        reference_ports = read_ports(released(args.commit, PORTS), "%s:%s" % (args.commit, PORTS))
        with open(args.ports) as handle:
            current_ports = read_ports(handle.read(), args.ports)
        bits = port_bits(reference_ports) | port_bits(current_ports)
        reference_sites, reference_settings, _ = read_lpf(
            released(args.commit, LPF), "%s:%s" % (args.commit, LPF), bits)
        with open(args.lpf) as handle:
            current_sites, current_settings, skipped = read_lpf(handle.read(), args.lpf, bits)
    except (OSError, Unparsed) as error:
        sys.exit("frozen_ports: FAIL: %s" % error)

    changes = compare("port", reference_ports, current_ports, " ".join)
    changes += compare("site of", reference_sites, current_sites, str)
    changes += compare("IOBUF of", reference_settings, current_settings,
                       lambda attributes: " ".join("%s=%s" % item for item in sorted(attributes.items())))

    for statement in skipped:
        print("frozen_ports: not a port site or I/O setting, not compared: %s" % statement)
    for change in changes:
        print("frozen_ports: CHANGE: %s" % change)
    summary = "%d ports, %d sites, %d IOBUF settings against %s" % (
        len(current_ports), len(current_sites), len(current_settings), args.commit)
    if changes:
        sys.exit("frozen_ports: FAIL: %d changes, %s" % (len(changes), summary))
    print("frozen_ports: unchanged, %s" % summary)


if __name__ == "__main__":
    main()
