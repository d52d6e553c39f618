#!/usr/bin/env python3
"""Clock crossings of a routed design, matched to the crossing tables and bounded."""
import argparse
import collections
import json
import math
import os
import re
import sys

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SPEC_DEFAULT = os.path.join(REPOSITORY, "doc", "specification.rst")
PLAN_DEFAULT = os.path.join(REPOSITORY, "doc", "clock_reset.rst")


class CheckError(Exception):
    pass


# specification tables

def section_lines(text, title, underline, document="specification"):
    lines = text.splitlines()
    for index in range(len(lines) - 1):
        if lines[index].strip() == title and re.fullmatch(re.escape(underline) + "{3,}", lines[index + 1].strip()):
            return lines[index + 2:]
    raise CheckError(f"{document}: no section '{title}'")


def simple_table(lines, title, document="specification"):
    """First RST simple table in lines, as rows of column texts."""
    borders = [index for index, line in enumerate(lines) if re.fullmatch(r"=+( +=+)+", line.strip())]
    if len(borders) < 3:
        raise CheckError(f"{document}: no table in section '{title}'")
    top, head, bottom = borders[:3]
    spans = [match.span() for match in re.finditer(r"=+", lines[top])]
    indent = len(lines[top]) - len(lines[top].lstrip())
    if indent:
        raise CheckError(f"{document}: table in '{title}' is indented")

    def cells(line):
        out = []
        for number, (start, end) in enumerate(spans):
            stop = spans[number + 1][0] if number + 1 < len(spans) else len(line)
            out.append(line[start:stop].strip())
        return out

    header = cells(lines[top + 1])
    rows = []
    for line in lines[head + 1:bottom]:
        if not line.strip():
            continue
        for number, (start, _) in enumerate(spans[1:], 1):
            if len(line) > start and line[start - 1] != " ":
                raise CheckError(f"{document}: table in '{title}' has text across a column gap: {line.strip()}")
        values = cells(line)
        # a line continues the row above unless its first two columns are
        # both filled, which also reads a From cell wrapped onto two lines
        if values[0] and values[1] or not rows:
            rows.append(values)
        else:
            rows[-1] = [(old + " " + new).strip() for old, new in zip(rows[-1], values)]
    return header, rows


def read_text(path, document):
    try:
        with open(path, encoding="utf-8") as handle:
            return handle.read()
    except OSError as error:
        raise CheckError(f"{document}: cannot read {path}: {error}")


def crossing_rows(text, underline, document):
    header, rows = simple_table(section_lines(text, "Crossings", underline, document), "Crossings", document)
    if header != ["From", "To", "Content", "Method"]:
        raise CheckError(f"{document}: Crossings table header is {header}")
    return [dict(zip(("source", "dest", "content", "method"), row)) for row in rows]


def read_spec(path, plan_path):
    text = read_text(path, "specification")

    header, rows = simple_table(section_lines(text, "Clocks", "~"), "Clocks")
    if header[:2] != ["Clock", "Frequency"]:
        raise CheckError(f"specification: Clocks table header is {header}")
    families = []
    for row in rows:
        names = [name.strip() for name in row[0].split(",")]
        numbers = re.findall(r"[\d.]+", row[1])
        if not re.search(r"\bMHz\b", row[1]) or len(numbers) != len(names):
            raise CheckError(f"specification: cannot read the frequency of {row[0]}: '{row[1]}'")
        periods = {name: 1000.0 / float(number) for name, number in zip(names, numbers)}
        families.append({"names": names, "periods": periods, "source": row[2]})

    # the clock and reset plan lists the crossings that its own sections bound
    crossings = crossing_rows(text, "~", "specification")
    crossings += crossing_rows(read_text(plan_path, "clock and reset plan"), "-", "clock and reset plan")
    return families, crossings


# netlist

CLOCK_BUFFERS = {"DCCA": ("CLKO", "CLKI"), "TRELLIS_ECLKBUF": ("ECLKO", "ECLKI"),
                 "ECLKSYNCB": ("ECLKO", "ECLKI"), "CLKDIVF": ("CDIVX", "CLKI")}
CLOCK_CONTROLS = {"DCCA": {"CE"}, "ECLKSYNCB": {"STOP"}, "CLKDIVF": {"RST", "ALIGNWD"},
                  "TRELLIS_ECLKBUF": set()}
PLL_INPUTS = {"CLKI", "CLKFB", "RST", "STDBY", "PHASEDIR", "PHASELOADREG", "PHASESEL0", "PHASESEL1",
              "PHASESTEP", "PLLWAKESYNC", "ENCLKOP", "ENCLKOS", "ENCLKOS2", "ENCLKOS3"}
PLL_CLOCKS = {"CLKOP", "CLKOS", "CLKOS2", "CLKOS3", "CLKINTFB"}


class Netlist:
    def __init__(self, design, path, unit=None):
        modules = design.get("modules") if isinstance(design, dict) else None
        if not isinstance(modules, dict) or len(modules) != 1:
            raise CheckError(f"{path}: expected one top module")
        top = next(iter(modules.values()))
        if "cells" not in top or "netnames" not in top:
            raise CheckError(f"{path}: top module has no cells or netnames")
        # an out-of-context unit is named as in the card, and its clocks enter on ports
        self.prefix = unit + "." if unit else ""
        self.cells = {self.prefix + name: cell for name, cell in top["cells"].items()}
        self.input_ports = {}
        if unit:
            for name, port in top.get("ports", {}).items():
                if port.get("direction") == "input":
                    for bit in port.get("bits", []):
                        if not isinstance(bit, str):
                            self.input_ports[bit] = name
        self.driver = {}
        self.users = collections.defaultdict(list)
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for port, bits in cell.get("connections", {}).items():
                if not bits:
                    continue
                if len(bits) != 1:
                    raise CheckError(f"{path}: port {port} of {name} has {len(bits)} bits")
                bit = bits[0]
                if isinstance(bit, str):
                    continue
                direction = directions.get(port)
                if direction == "output":
                    if bit in self.driver:
                        raise CheckError(f"{path}: net bit {bit} has two drivers")
                    self.driver[bit] = (name, port)
                elif direction in ("input", "inout"):
                    self.users[bit].append((name, port))
                else:
                    raise CheckError(f"{path}: port {port} of {name} has no direction")
        self.names = collections.defaultdict(list)
        self.bit_of = {}
        for name, entry in top["netnames"].items():
            for bit in entry.get("bits", []):
                if not isinstance(bit, str):
                    self.names[bit].append(name)
            if len(entry.get("bits", [])) == 1 and not isinstance(entry["bits"][0], str):
                self.bit_of[name] = entry["bits"][0]

    def bit(self, cell, port):
        bits = self.cells[cell]["connections"].get(port)
        if not bits or isinstance(bits[0], str):
            return None
        return bits[0]


def short_name(net):
    return net.replace("$glbnet$", "").split(".")[-1]


class Clocks:
    """Every clock net traced to its root and named by a row of the Clocks table."""

    def __init__(self, netlist, families):
        self.netlist = netlist
        self.families = families
        self.by_name = {}
        for family in families:
            for name in family["names"]:
                self.by_name[name] = family
        self.cache = {}
        self.root_family = {}
        self.traced = set()

    def trace(self, bit):
        names = []
        seen = set()
        while True:
            if bit in seen:
                raise CheckError(f"clock net {self.netlist.names[bit]} loops")
            seen.add(bit)
            self.traced.add(bit)
            names.extend(short_name(name) for name in self.netlist.names.get(bit, []))
            driver = self.netlist.driver.get(bit)
            if driver is None and bit in self.netlist.input_ports:
                return ("port", self.netlist.input_ports[bit]), names
            if driver is None:
                raise CheckError(f"clock net {self.netlist.names.get(bit)} has no driver")
            cell, port = driver
            kind = self.netlist.cells[cell]["type"]
            if kind in CLOCK_BUFFERS and port == CLOCK_BUFFERS[kind][0]:
                bit = self.netlist.bit(cell, CLOCK_BUFFERS[kind][1])
                if bit is None:
                    raise CheckError(f"clock buffer {cell} has no input")
                continue
            if kind == "EHXPLLL" and port in PLL_CLOCKS:
                return ("pll", cell), names
            if kind == "TRELLIS_IO" and port == "O":
                return ("pin", cell), names
            raise CheckError(f"clock net {self.netlist.names.get(bit)} is driven by {cell}.{port} ({kind})")

    def domain(self, bit):
        """Name of the clock on a clock net: the last name of its row in the Clocks table."""
        if bit in self.cache:
            return self.cache[bit]
        root, names = self.trace(bit)
        found = {id(self.by_name[name]): self.by_name[name] for name in names if name in self.by_name}
        if len(found) > 1:
            raise CheckError(f"clock net {names[0]} traces through clocks of two rows: {names}")
        if found:
            family = next(iter(found.values()))
            previous = self.root_family.get(root)
            if previous is not None and previous is not family:
                raise CheckError(f"clock root {root[1]} drives clocks of two rows")
            self.root_family[root] = family
        else:
            family = None
        self.cache[bit] = (root, family, names)
        return self.cache[bit]

    def resolve_all(self):
        """Second pass: a clock with no name of its own takes the row of its root (a PLL's other output)."""
        resolved = {}
        for bit, (root, family, names) in self.cache.items():
            if family is None:
                family = self.root_family.get(root)
            if family is None:
                raise CheckError(f"clock net {names[0] if names else bit} ({root[1]}) matches no row of the "
                                 "specification's Clocks table")
            resolved[bit] = family["names"][-1]
        return resolved


# sequential and combinational views of each cell

def parameter_int(value):
    text = str(value).strip()
    if re.fullmatch(r"[01]{32}", text):
        return int(text, 2)
    try:
        return int(text, 0)
    except ValueError:
        raise CheckError(f"cannot read parameter value {value!r}")


def cell_model(name, cell):
    """Combinational arcs, end ports (clock pin, kind) and start ports (clock pin) of one cell."""
    kind = cell["type"]
    connections = {port: bits for port, bits in cell.get("connections", {}).items()
                   if bits and not isinstance(bits[0], str)}
    directions = cell.get("port_directions", {})
    inputs = [port for port in connections if directions.get(port) in ("input", "inout")]
    outputs = [port for port in connections if directions.get(port) == "output"]
    parameters = cell.get("parameters", {})
    arcs = {}
    ends = {}
    starts = {}

    if kind == "TRELLIS_FF":
        asynchronous = parameters.get("SRMODE", "").strip() == "ASYNC"
        for port in inputs:
            if port == "CLK":
                continue
            if port not in ("DI", "M", "CE", "LSR"):
                raise CheckError(f"{name}: unmodelled port {port} of {kind}")
            ends[port] = ("CLK", "reset" if port == "LSR" and asynchronous else "data")
        for port in outputs:
            starts[port] = "CLK"
    elif kind == "TRELLIS_COMB":
        mode = parameters.get("MODE", "LOGIC")
        if mode == "DPRAM":
            for port in inputs:
                if port in ("A", "B", "C", "D"):
                    arcs[port] = ["F"]
                elif port == "WCK":
                    continue
                elif port in ("WD", "WRE") or port.startswith("WAD"):
                    ends[port] = ("WCK", "data")
                else:
                    raise CheckError(f"{name}: unmodelled port {port} of DPRAM")
            starts["F"] = "WCK"
        elif mode in ("LOGIC", "CCU2", "RAMW_BLOCK"):
            for port in inputs:
                arcs[port] = list(outputs)
        else:
            raise CheckError(f"{name}: unmodelled TRELLIS_COMB mode {mode}")
    elif kind == "TRELLIS_RAMW":
        for port in inputs:
            arcs[port] = list(outputs)
    elif kind == "MULT18X18D":
        clocks = [port for port in connections if re.fullmatch(r"CLK\d", port)]
        if clocks:
            raise CheckError(f"{name}: registered MULT18X18D is not modelled")
        for port in inputs:
            arcs[port] = list(outputs)
    elif kind == "DP16KD":
        # at 36 bits the RAM is pseudo dual-port: every DI is written on CLKA
        # and every DO read on CLKB, whatever its letter
        wide = parameter_int(parameters.get("DATA_WIDTH_A", "18")) == 36
        for port in inputs:
            if port in ("CLKA", "CLKB"):
                continue
            side = re.fullmatch(r"(DI|AD|CE|OCE|WE|CS|RST)([AB])\d*", port)
            if not side:
                raise CheckError(f"{name}: unmodelled port {port} of DP16KD")
            ends[port] = ("CLKA" if wide and side.group(1) == "DI" else "CLK" + side.group(2), "data")
        for port in outputs:
            side = re.fullmatch(r"DO([AB])\d+", port)
            if not side:
                raise CheckError(f"{name}: unmodelled port {port} of DP16KD")
            starts[port] = "CLKB" if wide else "CLK" + side.group(1)
    elif kind in ("IOLOGIC", "SIOLOGIC"):
        for port in inputs:
            if port in ("CLK", "ECLK"):
                continue
            if port in ("PADDI", "DI"):
                ends[port] = ("CLK", "interface")
            elif port == "LSR":
                asynchronous = parameters.get("SRMODE", "").strip() == "ASYNC"
                ends[port] = ("CLK", "reset" if asynchronous else "data")
            elif re.fullmatch(r"TXDATA\d|TSDATA\d|CE|SLIP|MOVE|LOADN|DIRECTION", port):
                ends[port] = ("CLK", "data")
            else:
                raise CheckError(f"{name}: unmodelled port {port} of {kind}")
        for port in outputs:
            if port == "INDD":
                arcs.setdefault("PADDI", []).append(port)
            elif re.fullmatch(r"RXDATA\d|INFF|IOLDO|IOLTO", port):
                starts[port] = "CLK"
            else:
                raise CheckError(f"{name}: unmodelled port {port} of {kind}")
    elif kind == "TRELLIS_IO":
        for port in inputs:
            if port in ("I", "T", "IOLDO", "IOLTO"):
                ends[port] = (None, "output")
            elif port != "B":
                raise CheckError(f"{name}: unmodelled port {port} of {kind}")
        for port in outputs:
            if port != "O":
                raise CheckError(f"{name}: unmodelled port {port} of {kind}")
            starts[port] = "pin"
    elif kind == "EHXPLLL":
        for port in inputs:
            if port not in PLL_INPUTS:
                raise CheckError(f"{name}: unmodelled port {port} of {kind}")
            if port not in ("CLKI", "CLKFB"):
                ends[port] = ("pll", "clock control")
        for port in outputs:
            if port == "LOCK":
                starts[port] = "lock"
            elif port not in PLL_CLOCKS:
                raise CheckError(f"{name}: unmodelled port {port} of {kind}")
    elif kind in CLOCK_BUFFERS:
        for port in inputs:
            if port == CLOCK_BUFFERS[kind][1]:
                continue
            if port not in CLOCK_CONTROLS[kind]:
                raise CheckError(f"{name}: unmodelled port {port} of {kind}")
            ends[port] = ("output clock", "clock control")
    else:
        raise CheckError(f"{name}: cell type {kind} is not modelled")
    return arcs, ends, starts


# crossing paths

CONE_LIMIT = 64

Path = collections.namedtuple("Path", "source source_port source_domain dest dest_port dest_domain "
                                      "end_kind depth cone_sources")


def find_paths(netlist, families):
    clocks = Clocks(netlist, families)
    models = {}
    clock_bits = set()
    for name, cell in netlist.cells.items():
        models[name] = cell_model(name, cell)

    def clock_pin(name, pin):
        bit = netlist.bit(name, pin)
        if bit is None:
            raise CheckError(f"{name}: clock pin {pin} is not connected")
        clock_bits.add(bit)
        clocks.domain(bit)
        return bit

    # clock of every start and end port
    start_clock = {}
    end_clock = {}
    for name, (arcs, ends, starts) in models.items():
        kind = netlist.cells[name]["type"]
        for port, pin in starts.items():
            if pin in ("pin", "lock"):
                start_clock[(name, port)] = (pin, name)
            else:
                start_clock[(name, port)] = ("clock", clock_pin(name, pin))
        for port, (pin, end_kind) in ends.items():
            if pin is None:
                end_clock[(name, port)] = (None, end_kind)
            elif pin == "pll":
                end_clock[(name, port)] = (("pll", name), end_kind)
            elif pin == "output clock":
                output = CLOCK_BUFFERS[kind][0]
                end_clock[(name, port)] = (("clock", clock_pin(name, output)), end_kind)
            else:
                end_clock[(name, port)] = (("clock", clock_pin(name, pin)), end_kind)
    for name, cell in netlist.cells.items():
        kind = cell["type"]
        if kind in CLOCK_BUFFERS:
            clock_pin(name, CLOCK_BUFFERS[kind][0])
        if kind == "EHXPLLL":
            for port in PLL_CLOCKS:
                if netlist.bit(name, port) is not None:
                    clock_pin(name, port)
    names = clocks.resolve_all()

    def domain_of(reference):
        tag, value = reference
        if tag == "clock":
            return names[value]
        if tag == "pin":
            return "pins"
        if tag == "lock" or tag == "pll":
            family = clocks.root_family.get(("pll", value))
            if family is None:
                raise CheckError(f"PLL {value} drives no named clock")
            return ("PLL lock " if tag == "lock" else "") + family["names"][-1]
        raise CheckError(f"unknown clock reference {reference}")

    # a clock net may feed only clock pins
    clock_inputs = {"CLK", "ECLK", "CLKA", "CLKB", "WCK", "CLKI", "CLKFB", "ECLKI"}
    for bit in clock_bits | clocks.traced:
        for user, port in netlist.users.get(bit, []):
            if port not in clock_inputs:
                raise CheckError(f"clock net {netlist.names[bit][:1]} feeds data pin {user}.{port}")

    # phase 1: launch domains reaching every net bit
    reach = collections.defaultdict(set)
    work = []
    for (name, port), reference in start_clock.items():
        bit = netlist.bit(name, port)
        if bit is None:
            continue
        reach[bit].add(domain_of(reference))
        work.append(bit)
    while work:
        bit = work.pop()
        for user, port in netlist.users.get(bit, []):
            for output in models[user][0].get(port, []):
                out_bit = netlist.bit(user, output)
                if out_bit is not None and not reach[bit] <= reach[out_bit]:
                    reach[out_bit] |= reach[bit]
                    work.append(out_bit)

    # phase 2: every end port that a foreign domain reaches, traced back
    memo = {}

    def cone_of(bit, name, port):
        """Start ports behind a net bit, by domain, with the most LUTs passed on the way."""
        stack = [(bit, False)]
        open_bits = set()
        while stack:
            current, expanded = stack.pop()
            if current in memo:
                continue
            driver = netlist.driver.get(current)
            if driver is None and current in netlist.input_ports:
                memo[current] = {}
                continue
            if driver is None:
                raise CheckError(f"net {netlist.names.get(current)} into {name}.{port} has no driver")
            cell, out_port = driver
            if (cell, out_port) in start_clock:
                memo[current] = {domain_of(start_clock[(cell, out_port)]): ({(cell, out_port): 0}, False)}
                continue
            arcs = models[cell][0]
            inputs = [netlist.bit(cell, in_port) for in_port, outs in arcs.items() if out_port in outs]
            inputs = [in_bit for in_bit in inputs if in_bit is not None]
            if not expanded:
                if current in open_bits:
                    raise CheckError(f"combinational loop through {cell}.{out_port}")
                open_bits.add(current)
                stack.append((current, True))
                stack.extend((in_bit, False) for in_bit in inputs if in_bit not in memo)
                continue
            merged = {}
            for in_bit in inputs:
                for domain, (sources, truncated) in memo[in_bit].items():
                    into, cut = merged.setdefault(domain, ({}, False))
                    for key, level in sources.items():
                        if len(into) >= CONE_LIMIT and key not in into:
                            cut = True
                            break
                        into[key] = max(into.get(key, 0), level + 1)
                    merged[domain] = (into, cut or truncated)
            memo[current] = merged
            open_bits.discard(current)
        return memo[bit]

    paths = []
    outputs = 0
    for (name, port), (reference, end_kind) in sorted(end_clock.items()):
        bit = netlist.bit(name, port)
        if bit is None:
            continue
        if reference is None:
            outputs += 1
            continue
        dest_domain = domain_of(reference)
        if not reach[bit] - {dest_domain}:
            continue
        cone = cone_of(bit, name, port)
        for domain, (sources, truncated) in sorted(cone.items()):
            if domain == dest_domain:
                continue
            if truncated:
                raise CheckError(f"{name}.{port}: more than {CONE_LIMIT} {domain} sources reach it, "
                                 "too many to be a crossing")
            for key, level in sorted(sources.items()):
                source = netlist.cells[key[0]]
                lut_ram = source["type"] == "TRELLIS_COMB" and source["parameters"].get("MODE") == "DPRAM"
                paths.append(Path(key[0], key[1], domain, name, port, dest_domain,
                                  "memory" if lut_ram else end_kind, level, cone))

    # block RAM written on one clock and read on another
    for name, cell in sorted(netlist.cells.items()):
        if cell["type"] != "DP16KD":
            continue
        _, ends, starts = models[name]
        writes = {names[netlist.bit(name, pin)] for port, (pin, _) in ends.items()
                  if port.startswith("DI") and netlist.bit(name, port) is not None}
        reads = {names[netlist.bit(name, pin)] for port, pin in starts.items()
                 if netlist.users.get(netlist.bit(name, port))}
        for write in sorted(writes):
            for read in sorted(reads - {write}):
                paths.append(Path(name, "write", write, name, "read", read, "memory", 0, {}))
    return paths, outputs, clocks, names


# crossing rules, each tied to a row of the crossing table by words of its
# From, To and Content columns

Rule = collections.namedtuple("Rule", "row source_domain dest_domain kind dest source")

FRAMES = ("rx_clk", "core_clk", "frames")
RX_STATE = ("rx_clk", "core_clk", "link state")
RX_VALUES = ("rx_clk", "core_clk", "frame count")
RX_REQUESTS = ("core_clk", "rx_clk", "retrain request")
TRAIN_RECORD = ("rx_clk", "core_clk", "training record")
STAGING = ("core_clk", "sdram_clk", "staging writes")
STAGING_DONE = ("sdram_clk", "core_clk", "write done")
READ_DATA = ("sdram_clk", "core_clk", "pass-two read data")
LINES = ("core_clk", "tx_clk", "lines")
TX_REQUESTS = ("core_clk", "tx_clk", "retrain request")
EVENTS = ("tx_clk", "core_clk", "slot acknowledged")
TX_COUNTS = ("tx_clk", "core_clk", "replay")
HOST_PINS = ("pins", "core_clk", "SPI")
STATUS_PIN = ("pin", "tx_clk", "egress status pair")
TX_PLL = ("tx PLL", "core_clk", "egress PLL lock")
SDRAM_RESET = ("sdram_clk", "core_clk", "SDRAM domain reset")
LOCKS = {"core_clk": ("core PLL", "core_clk", "PLL lock"), "sdram_clk": ("sdram PLL", "sdram_clk", "PLL lock")}
RESETS = {clock: ("core_clk", clock, "domain reset") for clock in ("rx_clk", "tx_clk", "sdram_clk")}
GEARBOX = {clock: ("core_clk", clock, "edge clock stop") for clock in ("rx_clk", "tx_clk")}


def fifo_rules(row, forward, backward, unit):
    """A cdc_fifo: Gray pointers and reset handshake both ways, the memory forward."""
    return [
        Rule(row, forward, backward, "gray", unit + r"\.write_pointer_sync\.stage0", None),
        Rule(row, backward, forward, "gray", unit + r"\.read_pointer_sync\.stage0", None),
        Rule(row, forward, backward, "sync", unit + r"\.read_handshake_sync\.stage0", None),
        Rule(row, backward, forward, "sync", unit + r"\.write_handshake_sync\.stage0", None),
        Rule(row, forward, backward, "memory", unit + r"\.(memory|fetched_data|output_data)", None),
    ]


CHANNEL = r"(?P<unit>staging\.channel\[\d\]\.{})"

RULES = (
    # frame buffer, with the rx reset level as its reset handshake
    [Rule(FRAMES, "rx_clk", "core_clk", "gray", r"(?P<unit>ingress\.core\.buffer)\.write_pointer_sync\.stage0",
          None),
     Rule(FRAMES, "core_clk", "rx_clk", "gray", r"(?P<unit>ingress\.core\.buffer)\.read_pointer_sync\.stage0",
          None),
     Rule(FRAMES, "rx_clk", "core_clk", "memory", r"ingress\.core\.buffer\.memory", None),
     Rule(FRAMES, "rx_clk", "core_clk", "sync", r"ingress\.core\.rx_reset_sync\.stage0", None),
     Rule(RX_STATE, "rx_clk", "core_clk", "sync", r"ingress\.core\.activity_sync\.stage0", None),
     Rule(RX_STATE, "rx_clk", "core_clk", "gray", r"ingress\.core\.state_sync\.stage0",
          r"ingress\.core\.train\.state_code"),
     Rule(RX_STATE, "rx_clk", "core_clk", "sync", r"ingress\.core\.(start|error)_pulse\.toggle_sync\.stage0", None),
     Rule(RX_VALUES, "rx_clk", "core_clk", "held", r"ingress\.core\.state_sync\.stage0",
          r"ingress\.core\.credit_base"),
     Rule(RX_VALUES, "rx_clk", "core_clk", "held", r"ingress\.core\.state_sync\.stage0",
          r"ingress\.core\.framer\.next_number"),
     Rule(RX_REQUESTS, "core_clk", "rx_clk", "sync", r"ingress\.core\.retrain_pulse\.toggle_sync\.stage0", None),
     Rule(RX_REQUESTS, "core_clk", "rx_clk", "sync", r"ingress\.core\.lost_sync\.stage0", None),
     Rule(RX_REQUESTS, "rx_clk", "core_clk", "sync", r"ingress\.core\.lost_ack_sync\.stage0", None),
     Rule(RX_REQUESTS, "core_clk", "rx_clk", "held", r"ingress\.core\.next_batch_sync\.stage0",
          r"core\.manager\.next_batch"),
     Rule(TRAIN_RECORD, "rx_clk", "core_clk", "sync", r"ingress\.core\.record_sync\.stage0",
          r"ingress\.core\.train\.link_up"),
     Rule(TRAIN_RECORD, "rx_clk", "core_clk", "held", r"ingress\.core\.train_(count|taps|eyes|offsets)",
          r"ingress\.core\.train\.record_(count|taps|eyes|offsets)")]

    # staging and read FIFOs a channel, with the reset levels of both sides
    + fifo_rules(STAGING, "core_clk", "sdram_clk", CHANNEL.format("write_fifo"))
    + fifo_rules(STAGING, "core_clk", "sdram_clk", CHANNEL.format("command_fifo"))
    + fifo_rules(READ_DATA, "sdram_clk", "core_clk", CHANNEL.format("read_fifo"))
    + [Rule(STAGING, "core_clk", "sdram_clk", "sync", r"staging\.channel\[\d\]\.core_reset_sync\.stage0", None),
       Rule(STAGING_DONE, "sdram_clk", "core_clk", "sync", r"staging\.channel\[\d\]\.marker_pulse\.toggle_sync\.stage0",
            None),
       Rule(SDRAM_RESET, "sdram_clk", "core_clk", "sync", r"staging\.sdram_reset_sync\.stage0", None)]

    # egress FIFOs, requests and status
    + fifo_rules(LINES, "core_clk", "tx_clk", r"(?P<unit>egress\.core\.line_fifo)")
    + fifo_rules(LINES, "core_clk", "tx_clk", r"(?P<unit>egress\.core\.message_fifo)")
    + fifo_rules(EVENTS, "tx_clk", "core_clk", r"(?P<unit>egress\.core\.event_fifo)")
    + [Rule(TX_REQUESTS, "core_clk", "tx_clk", "sync", r"egress\.core\.retrain_crossing\.toggle_sync\.stage0", None),
       Rule(EVENTS, "tx_clk", "core_clk", "sync", r"egress\.core\.status_sync\.stage0", r"egress\.core\.sender\.link_up"),
       Rule(TX_COUNTS, "tx_clk", "core_clk", "gray", r"egress\.core\.status_sync\.stage0", r"egress\.core\.replay_gray"),
       Rule(TX_COUNTS, "tx_clk", "core_clk", "gray", r"egress\.core\.status_sync\.stage0",
            r"egress\.core\.retrain_gray")]

    # pins, PLL locks, resets
    + [Rule(HOST_PINS, "pins", "core_clk", "sync", r"core\.manager\.spi\.(sclk|cs|mosi)_sync", None),
       Rule(HOST_PINS, "pins", "core_clk", "sync", r"clocks\.pin_sync", None),
       Rule(STATUS_PIN, "pins", "tx_clk", "sync", r"egress\.core\.status_rx\.pin_sync\.stage0", None),
       Rule(TX_PLL, "PLL lock tx_clk", "core_clk", "sync", r"pll_watch\.stage0", None)]
    + [Rule(LOCKS[clock], "PLL lock " + clock, clock, "reset", r".*", None) for clock in LOCKS]
    + [Rule(LOCKS["core_clk"], "PLL lock core_clk", "core_clk", "sync", r"clocks\.seen_lock", None)]
    + [Rule(RESETS[clock], "core_clk", clock, "reset", r".*", None) for clock in RESETS]
    + [Rule(GEARBOX["rx_clk"], "core_clk", "rx_clk", "control", r"ingress\.(eclk_sync|divider)|rx_data\[\d\]", None),
       Rule(GEARBOX["tx_clk"], "core_clk", "tx_clk", "control", r"egress\.(eclk_sync|divider)|tx_data\[\d\]|tx_clk",
            None)]
)

# what yosys and nextpnr append to a register or RAM name
CELL_SUFFIX = r"(?:\.\d+)*(?:(?:_TRELLIS|\$).*)?"

KIND_TEXT = {"gray": "Gray code", "held": "value held stable", "sync": "synchronizer input",
             "reset": "reset assertion", "memory": "FIFO memory", "control": "clock control"}


def rule_matches(rule, path):
    if rule.source_domain != path.source_domain or rule.dest_domain != path.dest_domain:
        return None
    if rule.kind == "memory":
        if path.end_kind != "memory":
            return None
    elif rule.kind == "reset":
        if path.end_kind != "reset":
            return None
    elif rule.kind == "control":
        if path.end_kind != "clock control" and path.dest_port != "LSR":
            return None
    elif path.end_kind not in ("data",):
        return None
    match = re.fullmatch(r"(?P<base>" + rule.dest + r")" + CELL_SUFFIX, path.dest)
    if not match:
        return None
    if rule.source and not re.fullmatch(rule.source + CELL_SUFFIX, path.source):
        return None
    unit = match.groupdict().get("unit")
    if unit and not path.source.startswith(unit + "."):
        return None
    return match


# timing report

Arrival = collections.namedtuple("Arrival", "launch capture low high driver two_nets")


def event_domain(event, netlist, clock_names):
    if event == "<async>":
        return "async"
    match = re.fullmatch(r"(posedge|negedge) (.+)", event)
    if not match:
        raise CheckError(f"report: cannot read clock event '{event}'")
    bit = netlist.bit_of.get(match.group(2))
    if bit is None or bit not in clock_names:
        raise CheckError(f"report: clock event '{event}' names no clock net of the routed design")
    return clock_names[bit]


def read_report(report, netlist, clock_names):
    if not isinstance(report, dict) or "detailed_net_timings" not in report:
        raise CheckError("report: no detailed_net_timings section (run nextpnr with --detailed-timing-report)")
    timings = report["detailed_net_timings"]
    if not isinstance(timings, list) or not timings:
        raise CheckError("report: detailed_net_timings is empty")
    index = collections.defaultdict(list)
    domains = {}
    for entry in timings:
        try:
            driver = netlist.prefix + entry["driver"]
            launch_event = entry["event"]
            endpoints = entry["endpoints"]
        except (KeyError, TypeError):
            raise CheckError(f"report: net entry without driver, event or endpoints: {str(entry)[:120]}")
        if driver not in netlist.cells:
            raise CheckError(f"report: driver {driver} is not in the routed design; report and design differ")
        for event in [launch_event] + [endpoint.get("event", "") for endpoint in endpoints]:
            if event not in domains:
                domains[event] = event_domain(event, netlist, clock_names)
        for endpoint in endpoints:
            try:
                cell, port, delay = netlist.prefix + endpoint["cell"], endpoint["port"], endpoint["delay"]
                low, high = (float(delay[0]), float(delay[1])) if isinstance(delay, list) else (float(delay),) * 2
            except (KeyError, TypeError, ValueError, IndexError):
                raise CheckError(f"report: cannot read endpoint {str(endpoint)[:120]} of {entry.get('net')}")
            if not (math.isfinite(low) and math.isfinite(high)) or low < 0 or high < low:
                raise CheckError(f"report: delay {delay} into {cell}.{port} is not a valid range")
            if cell not in netlist.cells:
                raise CheckError(f"report: endpoint {cell} is not in the routed design; report and design differ")
            index[(cell, port)].append(Arrival(domains[launch_event], domains[endpoint["event"]], low, high, driver,
                                               launch_event != endpoint["event"]))
    return index


# check

def period(families, name):
    for family in families:
        if name in family["periods"]:
            return family["periods"][name]
    return None


def check(routed_path, report_path, spec_path, plan_path, listing, unit=None):
    errors = []
    families, crossings = read_spec(spec_path, plan_path)
    try:
        with open(routed_path) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        raise CheckError(f"cannot read routed design {routed_path}: {error}")
    try:
        with open(report_path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise CheckError(f"cannot read report {report_path}: {error}")

    netlist = Netlist(design, routed_path, unit)
    paths, outputs, clocks, clock_names = find_paths(netlist, families)
    index = read_report(report, netlist, clock_names)

    # spec rows behind every rule
    def find_row(key):
        def has(text, word):
            return re.search(r"(?<![\w-])" + re.escape(word) + r"(?![\w-])", text, re.I) is not None
        found = [number for number, row in enumerate(crossings)
                 if has(row["source"], key[0]) and has(row["dest"], key[1]) and has(row["content"], key[2])]
        if len(found) > 1:
            errors.append(f"rule key {key} matches {len(found)} rows of the crossing table")
        return found[0] if len(found) == 1 else None

    rule_rows = [find_row(rule.row) for rule in RULES]

    # out of context, only the rules and rows that name the unit's own cells
    def in_scope(rule):
        inside = re.escape(unit + ".") if unit else ""
        return rule.dest.startswith(inside) and (rule.source is None or rule.source.startswith(inside))
    in_unit = {rule_rows[number] for number, rule in enumerate(RULES) if in_scope(rule)}
    for number, row in enumerate(crossings):
        if number not in rule_rows:
            errors.append(f"crossing table row '{row['source']} -> {row['dest']}: {row['content']}' has no rule "
                          "in this check, so it cannot be checked")

    # every path to a rule
    assigned = collections.defaultdict(list)
    unlisted = collections.defaultdict(list)
    interface = 0
    for path in paths:
        if path.end_kind == "interface" and path.source_domain == "pins":
            interface += 1
            continue
        hits = [(number, match) for number, rule in enumerate(RULES) for match in [rule_matches(rule, path)] if match]
        if len(hits) > 1:
            errors.append(f"{path.source} -> {path.dest}.{path.dest_port} fits {len(hits)} rules")
        if not hits:
            unlisted[(path.source_domain, path.dest_domain, group_name(path.dest))].append(path)
            continue
        number, match = hits[0]
        if rule_rows[number] is None:
            unlisted[(path.source_domain, path.dest_domain, group_name(path.dest))].append(path)
            continue
        assigned[number].append((path, match))

    for (source, dest, name), group in sorted(unlisted.items()):
        sample = group[0]
        keys = sorted({RULES[number].row for number, rule in enumerate(RULES) if rule_matches(rule, sample)})
        wanted = "".join(f" (no row '{key[0]} -> {key[1]}: {key[2]}' in the crossing table)" for key in keys)
        errors.append(f"unlisted crossing {source} -> {dest}: {len(group)} path(s) into {name}, "
                      f"e.g. {sample.source}.{sample.source_port} -> {sample.dest}.{sample.dest_port}"
                      f" ({sample.end_kind}, {sample.depth} LUT levels){wanted}")

    for number, rule in enumerate(RULES):
        if rule_rows[number] is not None and in_scope(rule) and not assigned[number]:
            errors.append(f"no path found for the rule {rule.kind} {rule.source_domain} -> {rule.dest_domain} "
                          f"into {rule.dest} (row '{crossings[rule_rows[number]]['content']}')")

    # routed delay of each path
    measured = {}
    for number, group in assigned.items():
        rule = RULES[number]
        for path, _ in group:
            if rule.kind == "memory":
                continue
            launch = "async" if path.source_domain == "pins" else path.source_domain
            # nextpnr leaves the control inputs of clock cells unclocked
            capture = "async" if path.end_kind == "clock control" else path.dest_domain
            entries = [entry for entry in index.get((path.dest, path.dest_port), [])
                       if entry.capture == capture and entry.launch == launch]
            if not entries:
                if path.source_domain.startswith("PLL lock"):
                    measured[path_key(path)] = None
                    continue
                errors.append(f"report: no routed {path.source_domain} -> {path.dest_domain} delay into "
                              f"{path.dest}.{path.dest_port}")
                continue
            if len(entries) > 1:
                errors.append(f"report: {len(entries)} {launch} arrivals into {path.dest}.{path.dest_port}")
            measured[path_key(path)] = (min(entry.low for entry in entries), max(entry.high for entry in entries))

    # structure the method needs
    for number, group in assigned.items():
        rule = RULES[number]
        for path, _ in group:
            kind = netlist.cells[path.source]["type"]
            if rule.kind in ("gray", "held", "control") and (path.depth or kind != "TRELLIS_FF"):
                errors.append(f"{KIND_TEXT[rule.kind]} must go flop to flop: {path.source}.{path.source_port} "
                              f"-> {path.dest}.{path.dest_port} passes {path.depth} LUT levels from a {kind}")
            if rule.kind == "reset" and not reset_synchronizer(netlist, path.dest):
                errors.append(f"reset assertion into {path.dest}.{path.dest_port} does not reach a reset "
                              "synchronizer (a flop whose input is a constant or a flop on the same reset)")
            if rule.kind == "sync" and path.depth:
                total = sum(len(sources) for sources, _ in path.cone_sources.values())
                if total != 1:
                    errors.append(f"synchronizer input {path.dest}.{path.dest_port} combines {total} sources "
                                  f"before its first flop, so it can glitch")

    # every crossing that nextpnr timed was found here
    found = {(path.dest, path.dest_port, path.source_domain) for path in paths}
    found_ends = {(path.dest, path.dest_port) for path in paths}
    for (cell, port), entries in sorted(index.items()):
        for launch, capture, _, _, driver, _ in entries:
            if launch == capture:
                continue
            if capture == "async":
                missed = netlist.cells[cell]["type"] != "TRELLIS_IO" and (cell, port) not in found_ends
            else:
                missed = (cell, port, "pins" if launch == "async" else launch) not in found
            if missed:
                errors.append(f"report: {launch} -> {capture} arrival into {cell}.{port} (from {driver}) is a "
                              "crossing that the netlist analysis did not find")

    # bounds
    rows = collections.OrderedDict()
    buses = []
    for number in sorted(assigned):
        rule = RULES[number]
        row = rule_rows[number]
        source_period = period(families, rule.source_domain)
        dest_period = period(families, rule.dest_domain)
        if rule.kind in ("gray", "held"):
            bound = min(value for value in (source_period, dest_period) if value)
        elif rule.kind == "control":
            bound = source_period
        elif rule.kind == "memory":
            bound = None
        else:
            bound = dest_period
        groups = collections.defaultdict(list)
        for path, match in assigned[number]:
            if rule.kind in ("gray", "held"):
                key = match.group("base") + (" <- " + base_name(path.source) if rule.source else "")
            else:
                key = path.dest + "." + path.dest_port
            groups[key].append(path)
        summary = rows.setdefault(row, {"paths": 0, "max": None, "skew": None, "bound": None, "fail": 0,
                                        "untimed": 0, "memory": 0})
        for key, members in sorted(groups.items()):
            summary["paths"] += len(members)
            if rule.kind == "memory":
                summary["memory"] += len(members)
                continue
            delays = [measured.get(path_key(path)) for path in members]
            timed = [delay for delay in delays if delay]
            summary["untimed"] += len(delays) - len(timed)
            if not timed:
                continue
            high = max(delay[1] for delay in timed)
            skew = high - min(delay[0] for delay in timed) if rule.kind in ("gray", "held") else None
            ok = high < bound and (skew is None or skew < bound)
            if not ok:
                summary["fail"] += 1
                errors.append(f"bound exceeded: {KIND_TEXT[rule.kind]} {key}: max {high:.3f} ns"
                              + (f", skew {skew:.3f} ns" if skew is not None else "") + f" against {bound:.3f} ns")
            summary["max"] = high if summary["max"] is None else max(summary["max"], high)
            if skew is not None:
                summary["skew"] = skew if summary["skew"] is None else max(summary["skew"], skew)
            summary["bound"] = bound if summary["bound"] is None else min(summary["bound"], bound)
            if rule.kind in ("gray", "held"):
                buses.append((key, rule.kind, len(members), high, skew, bound, ok))

    # every listed row must have paths
    for number, row in enumerate(crossings):
        if number in rule_rows and number in in_unit and (number not in rows or not rows[number]["paths"]):
            errors.append(f"crossing table row '{row['source']} -> {row['dest']}: {row['content']}' has no path "
                          "in the routed design")

    # output
    def number_text(value):
        return "" if value is None else f"{value:.3f}"

    print(f"routed design {routed_path}")
    print(f"report {report_path}")
    print(f"{len(paths)} crossing paths, {interface} pin captures in I/O registers (interfaces, not checked here), "
          f"{outputs} output pad pins not checked")
    related = [entry for entries in index.values() for entry in entries
               if entry.launch == entry.capture and entry.two_nets]
    if related:
        print(f"{len(related)} paths between two clock nets of one Clocks row (not crossings, not checked here), "
              f"max {max(entry.high for entry in related):.3f} ns")
    print()
    print("| From | To | Content | Paths | Max (ns) | Skew (ns) | Bound (ns) | Result |")
    print("|---|---|---|---|---|---|---|---|")
    for number, row in enumerate(crossings):
        summary = rows.get(number)
        if (summary is None or not summary["paths"]) and number not in in_unit:
            print(f"| {row['source']} | {row['dest']} | {row['content']} | 0 | | | | not in {unit} |")
            continue
        if summary is None:
            print(f"| {row['source']} | {row['dest']} | {row['content']} | 0 | | | | FAIL |")
            continue
        notes = []
        if summary["memory"]:
            notes.append(f"{summary['memory']} memory")
        if summary["untimed"]:
            notes.append(f"{summary['untimed']} untimed")
        if summary["fail"] or not summary["paths"]:
            result = "FAIL"
        elif summary["max"] is None:
            result = "no bound" if summary["untimed"] else "memory only"
        else:
            result = "pass"
        paths_text = str(summary["paths"]) + (f" ({', '.join(notes)})" if notes else "")
        print(f"| {row['source']} | {row['dest']} | {row['content']} | {paths_text} | "
              f"{number_text(summary['max'])} | {number_text(summary['skew'])} | {number_text(summary['bound'])} | "
              f"{result} |")
    for (source, dest, name), group in sorted(unlisted.items()):
        print(f"| {source} | {dest} | not listed: {name} | {len(group)} | | | | FAIL |")
    print()
    print("| Bus | Kind | Bits | Max (ns) | Skew (ns) | Bound (ns) | Result |")
    print("|---|---|---|---|---|---|---|")
    for key, kind, bits, high, skew, bound, ok in buses:
        print(f"| {key} | {KIND_TEXT[kind]} | {bits} | {high:.3f} | {skew:.3f} | {bound:.3f} | "
              f"{'pass' if ok else 'FAIL'} |")
    if listing:
        print()
        for number in sorted(assigned):
            for path, _ in assigned[number]:
                delay = measured.get(path_key(path))
                print(f"{KIND_TEXT[RULES[number].kind]}: {path.source_domain} -> {path.dest_domain} "
                      f"{path.source}.{path.source_port} -> {path.dest}.{path.dest_port} "
                      + (f"{delay[0]:.3f}..{delay[1]:.3f} ns" if delay else "no routed delay"))
    return errors


def reset_synchronizer(netlist, name):
    cell = netlist.cells[name]
    if cell["type"] != "TRELLIS_FF" or cell["parameters"].get("SRMODE", "").strip() != "ASYNC":
        return False
    reset = netlist.bit(name, "LSR")
    for port in ("DI", "M"):
        bit = netlist.bit(name, port)
        if bit is None:
            continue
        driver, driver_port = netlist.driver.get(bit, (None, None))
        if driver is None:
            return False
        # the packer ties constants to a LUT with no inputs
        constant = netlist.cells[driver]["type"] == "TRELLIS_COMB" and all(
            netlist.bit(driver, port) is None for port in ("A", "B", "C", "D"))
        if not constant and (driver_port != "Q" or netlist.bit(driver, "LSR") != reset):
            return False
    return True


def path_key(path):
    return (path.source, path.source_port, path.dest, path.dest_port)


def group_name(cell):
    return re.sub(r"\[\d+\]", "[*]", base_name(cell))


def base_name(cell):
    return re.sub(r"((\.\d+)*_TRELLIS_FF_Q(_\d+)?|(\.\d+)*\$.*|_LUT4.*|(\.\d+)+)$", "", cell)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("routed", help="routed design written by nextpnr --write")
    parser.add_argument("report", help="nextpnr --report output with --detailed-timing-report")
    parser.add_argument("--spec", default=SPEC_DEFAULT, help="specification with the Clocks and Crossings tables")
    parser.add_argument("--plan", default=PLAN_DEFAULT, help="clock and reset plan with its Crossings table")
    parser.add_argument("--unit", help="instance path of an out-of-context unit (ingress.core); rows "
                        "without a rule in the unit are not checked, and input ports other than clocks start nothing")
    parser.add_argument("--list", action="store_true", help="print every crossing path and its delay")
    arguments = parser.parse_args()
    try:
        errors = check(arguments.routed, arguments.report, arguments.spec, arguments.plan, arguments.list,
                       arguments.unit)
    except CheckError as error:
        print(f"cdc_delays: error: {error}", file=sys.stderr)
        return 1
    if errors:
        print()
        for error in errors:
            print(f"cdc_delays: error: {error}")
        print(f"cdc_delays: FAIL, {len(errors)} error(s)")
        return 1
    print()
    print("cdc_delays: pass, every crossing is listed and within its bound")
    return 0


if __name__ == "__main__":
    sys.exit(main())
