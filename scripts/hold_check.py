#!/usr/bin/env python3
"""Hold check of a routed design: every register-to-register path within one clock and edge, at the fast and slow
delays of nextpnr's SDF and the register figures of the Trellis timing database."""
import argparse
import collections
import json
import re
import sys

DATABASE_DEFAULT = "/usr/local/share/trellis/database/ECP5/timing/speed_8/cells.json"

# clock pins by cell type, and the parameter that inverts each one
CLOCK_PINS = {
    "TRELLIS_FF": {"CLK": "CLKMUX"},
    "DP16KD": {"CLKA": "CLKAMUX", "CLKB": "CLKBMUX"},
    "TRELLIS_COMB": {"WCK": "WCKMUX"},
    "MULT18X18D": {"CLK0": None, "CLK1": None, "CLK2": None, "CLK3": None},
    "IOLOGIC": {"CLK": None, "ECLK": None},
    "SIOLOGIC": {"CLK": None},
}
INTERFACE_TYPES = {"IOLOGIC", "SIOLOGIC"}
CLOCK_BUFFERS = {"DCCA": ("CLKO", "CLKI"), "TRELLIS_ECLKBUF": ("ECLKO", "ECLKI"), "ECLKSYNCB": ("ECLKO", "ECLKI")}
LUT_INPUTS = ("A", "B", "C", "D")


class CheckError(Exception):
    pass


def read_json(path, what):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        raise CheckError(f"cannot read {what} {path}: {error}")


# trellis cell database

def database_figures(path):
    data = read_json(path, "Trellis cell database")
    if not isinstance(data, dict) or "SLOGICB" not in data:
        raise CheckError(f"Trellis cell database {path}: no SLOGICB entry")
    holds, outputs = {}, {}
    for key, entries in data.items():
        for entry in entries:
            if entry.get("type") == "SetupHold" and isinstance(entry["pin"], str):
                holds.setdefault(key, {}).setdefault(entry["pin"], []).append(entry["hold"])
            elif entry.get("type") == "IOPath" and entry["from_pin"] in ("CLK", "CLKA", "CLKB", "WCK"):
                pair = [min(entry["rising"][0], entry["falling"][0]), max(entry["rising"][2], entry["falling"][2])]
                outputs.setdefault(key, {}).setdefault(entry["to_pin"], []).append(pair)
    return holds, outputs


def database_key(cell):
    kind = cell["type"]
    if kind == "TRELLIS_FF":
        return "SLOGICB"
    if kind == "TRELLIS_COMB" and cell["parameters"].get("MODE") == "DPRAM":
        return "SDPRAME"
    if kind == "DP16KD":
        modes = [cell["parameters"].get(name, "NOREG").strip() for name in ("REGMODE_A", "REGMODE_B")]
        return f"DP16KD:REGMODE_A={modes[0]},REGMODE_B={modes[1]}"
    return None


def pin_figures(table, key, pin, what):
    """Figures of a pin, or of its numbered copies in the slice (DI for DI0 and DI1)."""
    pins = table.get(key, {})
    if pin in pins:
        return pins[pin]
    copies = [figure for name, figures in pins.items() if re.fullmatch(re.escape(pin) + r"\d", name)
              for figure in figures]
    if not copies:
        raise CheckError(f"Trellis cell database: no {what} for {key} pin {pin}")
    return copies


# nextpnr sdf

def unescape(text):
    return re.sub(r"\\(.)", r"\1", text)


def split_pin(text):
    # nextpnr leaves a slash inside a cell name unescaped, and no pin name has one
    match = re.fullmatch(r"(.*)/([A-Za-z0-9_]+)", text)
    if not match:
        raise CheckError(f"sdf: cannot split instance and pin in {text}")
    return unescape(match.group(1)), unescape(match.group(2))


def triple(text):
    values = text.split(":")
    if len(values) != 3:
        raise CheckError(f"sdf: delay '{text}' is no min:typ:max triple")
    return [int(value) for value in values]


def delay_pair(texts):
    values = [triple(text) for text in texts]
    return min(value[0] for value in values), max(value[2] for value in values)


INTERCONNECT = re.compile(r"\(INTERCONNECT (\S+) (\S+)((?: \([\d:]+\)){1,2})\)")
IOPATH = re.compile(r"\(IOPATH (\S+) (\S+)((?: \([\d:]+\)){1,2})\)")
SETUPHOLD = re.compile(r"\(SETUPHOLD \((posedge|negedge) (\S+)\) \((posedge|negedge) (\S+)\)"
                       r" \(([\d:]+)\) \(([\d:]+)\)\)")
FRAMING = re.compile(r'\(DELAYFILE|\(SDFVERSION "[^"]*"\)|\(DESIGN "[^"]*"\)|\(VENDOR "[^"]*"\)|\(PROGRAM "[^"]*"\)'
                     r'|\(DIVIDER /\)|\(TIMESCALE 1ps\)|\(CELL|\(DELAY|\(ABSOLUTE|\(TIMINGCHECK|\)+')


def read_sdf(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read sdf {path}: {error}")
    if not lines or lines[0].strip() != "(DELAYFILE":
        raise CheckError(f"sdf {path}: no DELAYFILE header")
    interconnect, iopaths, checks = {}, collections.defaultdict(list), collections.defaultdict(list)
    instance, depth = None, 0
    for number, raw in enumerate(lines, 1):
        line = raw.strip()
        depth += line.count("(") - line.count(")")
        match = re.fullmatch(r'\(CELLTYPE "([^"]+)"\)', line)
        if match:
            instance = None
            continue
        match = re.fullmatch(r"\(INSTANCE (.*)\)", line)
        if match:
            instance = unescape(match.group(1))
            continue
        match = INTERCONNECT.fullmatch(line)
        if match:
            source, sink = split_pin(match.group(1)), split_pin(match.group(2))
            interconnect[source, sink] = delay_pair(re.findall(r"\(([\d:]+)\)", match.group(3)))
            continue
        match = IOPATH.fullmatch(line)
        if match:
            if not instance:
                raise CheckError(f"sdf line {number}: IOPATH outside a cell instance")
            iopaths[instance].append((match.group(1), match.group(2),
                                      delay_pair(re.findall(r"\(([\d:]+)\)", match.group(3)))))
            continue
        match = SETUPHOLD.fullmatch(line)
        if match:
            if not instance:
                raise CheckError(f"sdf line {number}: SETUPHOLD outside a cell instance")
            checks[instance].append((match.group(2), match.group(3), match.group(4), triple(match.group(6))[2]))
            continue
        if FRAMING.fullmatch(line) or not line:
            continue
        raise CheckError(f"sdf line {number}: cannot parse '{line}'")
    if depth != 0:
        raise CheckError(f"sdf {path}: parentheses do not balance, the file is cut short")
    if not interconnect:
        raise CheckError(f"sdf {path}: no INTERCONNECT delays")
    return interconnect, iopaths, checks


# nextpnr route log

def route_log_verdict(path):
    try:
        with open(path, errors="replace") as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError(f"cannot read route log {path}: {error}")
    done = text.rfind("Info: Routing complete.")
    if done < 0:
        raise CheckError(f"route log {path}: routing did not complete")
    tail = text[done:]
    if not re.search(r"^(Info|ERROR|Warning): (Critical path report|Max frequency for clock|No Fmax available)", tail,
                     re.M):
        raise CheckError(f"route log {path}: no timing report after routing")
    counts = [int(value) for value in re.findall(r"^Info: (\d+) Hold/min time violations", tail, re.M)]
    reported = re.findall(r"^(?:ERROR|Warning): Hold/min time violation for (.*):$", tail, re.M)
    if counts and not reported:
        raise CheckError(f"route log {path}: hold violation count without the violations")
    return sum(counts), reported


# routed design

class Design:
    def __init__(self, path):
        data = read_json(path, "routed design")
        try:
            module = data["modules"]["top"]
            self.cells = module["cells"]
            netnames = module["netnames"]
        except (KeyError, TypeError):
            raise CheckError(f"routed design {path}: no top module with cells and nets")
        self.driver, self.users, self.bit = {}, collections.defaultdict(list), {}
        for name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                if len(bits) > 1:
                    raise CheckError(f"routed design: {name}.{port} has {len(bits)} bits, expected one")
                if not bits or isinstance(bits[0], str):
                    continue
                self.bit[name, port] = bits[0]
                if cell["port_directions"].get(port) == "output":
                    self.driver[bits[0]] = (name, port)
                else:
                    self.users[bits[0]].append((name, port))
        self.net = {}
        for name, net in netnames.items():
            for bit in net["bits"]:
                if not isinstance(bit, str) and (bit not in self.net or name.startswith("$glbnet$")):
                    self.net[bit] = name

    def net_name(self, node):
        return self.net.get(self.bit.get(node), f"{node[0]}.{node[1]}")


def lut_follower(cell):
    """The one input a LUT passes on, and whether it inverts; None if the LUT is no buffer or inverter."""
    init = cell["parameters"].get("INITVAL", "")
    if cell["parameters"].get("MODE") or not re.fullmatch(r"[01]{16}", init):
        return None
    used = [pin for pin in LUT_INPUTS if cell["connections"].get(pin)]
    if len(used) != 1:
        return None
    index = LUT_INPUTS.index(used[0])
    table = [int(init[15 - entry]) for entry in range(16)]
    low = {table[entry] for entry in range(16) if not entry >> index & 1}
    high = {table[entry] for entry in range(16) if entry >> index & 1}
    if len(low) != 1 or len(high) != 1 or low == high:
        return None
    return used[0], high == {0}


def clock_tree(design, interconnect, iopaths):
    """Root, inversion and fast and slow arrival of every clock pin, traced back through buffers and LUTs."""
    cache = {}

    def trace(node):
        if node in cache:
            return cache[node]
        bit = design.bit.get(node)
        if bit is None or bit not in design.driver:
            raise CheckError(f"clock pin {node[0]}.{node[1]} has no driver")
        source = design.driver[bit]
        if (source, node) not in interconnect:
            raise CheckError(f"sdf: no routed delay from {source[0]}.{source[1]} to clock pin {node[0]}.{node[1]}")
        wire = interconnect[source, node]
        cell = design.cells[source[0]]
        upstream = None
        if cell["type"] in CLOCK_BUFFERS and source[1] == CLOCK_BUFFERS[cell["type"]][0]:
            upstream, inverts = CLOCK_BUFFERS[cell["type"]][1], False
        elif cell["type"] == "TRELLIS_COMB" and source[1] == "F":
            follower = lut_follower(cell)
            if follower is None:
                raise CheckError(f"clock pin {node[0]}.{node[1]} is driven by LUT {source[0]}, which is no buffer "
                                 "or inverter")
            upstream, inverts = follower
        if upstream is None:
            result = (source, False, wire[0], wire[1])
        else:
            arcs = [arc[2] for arc in iopaths.get(source[0], []) if arc[0] == upstream and arc[1] == source[1]]
            if cell["type"] == "TRELLIS_COMB" and not arcs:
                raise CheckError(f"sdf: no delay through clock LUT {source[0]}")
            through = arcs[0] if arcs else (0, 0)
            root, inverted, fast, slow = trace((source[0], upstream))
            result = (root, inverted != inverts, fast + through[0] + wire[0], slow + through[1] + wire[1])
        cache[node] = result
        return result

    return trace


def edge_of(cell, pin, inverted):
    option = CLOCK_PINS.get(cell["type"], {}).get(pin)
    if option and cell["parameters"].get(option, pin).strip() == "INV":
        inverted = not inverted
    return "negedge" if inverted else "posedge"


def check(routed_path, report_path, log_path, sdf_path, database_path, list_count):
    holds, outputs = database_figures(database_path)
    interconnect, iopaths, checks = read_sdf(sdf_path)
    nextpnr_count, nextpnr_paths = route_log_verdict(log_path)
    report = read_json(report_path, "report")
    if "detailed_net_timings" not in report:
        raise CheckError(f"report {report_path}: no detailed_net_timings section")
    design = Design(routed_path)
    for instance in list(iopaths) + list(checks):
        if instance and instance not in design.cells:
            raise CheckError(f"sdf names instance {instance}, which the routed design lacks")
    trace = clock_tree(design, interconnect, iopaths)

    # clock domains of every clocked pin
    domains, clock_of, registers = {}, {}, collections.Counter()
    for name, cell in design.cells.items():
        for pin in CLOCK_PINS.get(cell["type"], {}):
            if (name, pin) not in design.bit:
                continue
            root, inverted, fast, slow = trace((name, pin))
            domain = (root, edge_of(cell, pin, inverted))
            clock_of[name, pin] = (domain, fast, slow)
            registers[domain] += 1
            domains.setdefault(domain, collections.Counter())[design.net_name((name, pin))] += 1

    def domain_name(domain):
        nets = domains[domain]
        net = sorted(nets, key=lambda name: (-nets[name], name))[0]
        net = net.replace("$glbnet$", "")
        return net if domain[1] == "posedge" else f"{net} (negedge)"

    # timing graph
    edges = collections.defaultdict(list)
    for bit, source in design.driver.items():
        for sink in design.users[bit]:
            edges[source].append((sink, interconnect.get((source, sink))))
    starts = []
    for name, arcs in iopaths.items():
        if not name:
            continue
        cell = design.cells[name]
        for source, sink, delay in arcs:
            if source in CLOCK_PINS.get(cell["type"], {}):
                if cell["type"] in INTERFACE_TYPES:
                    continue
                key = database_key(cell)
                if key is None:
                    raise CheckError(f"no database figures for the {cell['type']} register {name}")
                figures = pin_figures(outputs, key, sink, "clock-to-output figure")
                starts.append(((name, sink), (name, source),
                               (min([delay[0]] + [pair[0] for pair in figures]),
                                min([delay[1]] + [pair[1] for pair in figures]))))
            else:
                edges[name, source].append(((name, sink), delay))
    for name, cell in design.cells.items():
        if cell["type"] == "TRELLIS_COMB" and cell["parameters"].get("MODE") == "DPRAM" and (name, "WCK") in design.bit:
            # a lut ram read port also changes when its own write clock writes the word it reads
            figures = pin_figures(outputs, "SDPRAME", "F", "clock-to-output figure")
            starts.append(((name, "F"), (name, "WCK"),
                           (min(pair[0] for pair in figures), min(pair[1] for pair in figures))))
        if cell["type"] in INTERFACE_TYPES and (name, "CLK") in clock_of:
            for port, direction in cell["port_directions"].items():
                if direction == "output" and (name, port) in design.bit:
                    starts.append(((name, port), (name, "CLK"), None))

    indegree = collections.Counter()
    for source, targets in edges.items():
        for sink, _ in targets:
            indegree[sink] += 1
    nodes = set(edges) | set(indegree)
    ready = collections.deque(node for node in nodes if not indegree[node])
    order = []
    while ready:
        node = ready.popleft()
        order.append(node)
        for sink, _ in edges.get(node, ()):
            indegree[sink] -= 1
            if not indegree[sink]:
                ready.append(sink)
    if len(order) != len(nodes):
        stuck = sorted(node for node in nodes if indegree[node])[0]
        raise CheckError(f"combinational loop through {stuck[0]}.{stuck[1]}")

    # earliest arrivals, fast and slow, by launching domain
    arrival = collections.defaultdict(dict)
    for node, clock_pin, clock_to_out in starts:
        domain, fast, slow = clock_of[clock_pin]
        if clock_to_out is None:
            arrival[node][("interface", domain)] = [0, 0, None, None]
        else:
            arrival[node][domain] = [fast + clock_to_out[0], slow + clock_to_out[1], clock_pin, clock_pin]
    for node in order:
        here = arrival.get(node)
        if not here:
            continue
        for sink, delay in edges.get(node, ()):
            if delay is None:
                raise CheckError(f"sdf: no routed delay from {node[0]}.{node[1]} to {sink[0]}.{sink[1]}")
            there = arrival[sink]
            for domain, (fast, slow, _, _) in here.items():
                value = there.setdefault(domain, [float("inf"), float("inf"), None, None])
                if fast + delay[0] < value[0]:
                    value[0], value[2] = fast + delay[0], node
                if slow + delay[1] < value[1]:
                    value[1], value[3] = slow + delay[1], node

    # endpoints
    summary = {domain: collections.Counter() for domain in domains}
    worst = {}
    results = []
    covered = set()
    for name, entries in checks.items():
        if not name:
            continue
        cell = design.cells[name]
        # the sdf checks each data pin once for a rising and once for a falling input
        merged = {}
        for data_pin, edge, clock_pin, sdf_hold in entries:
            merged[data_pin, edge, clock_pin] = max(sdf_hold, merged.get((data_pin, edge, clock_pin), 0))
        if len({(data_pin, clock_pin) for data_pin, _, clock_pin in merged}) != len(merged):
            raise CheckError(f"sdf checks a pin of {name} on both edges of its clock")
        for (data_pin, edge, clock_pin), sdf_hold in sorted(merged.items()):
            if (name, clock_pin) not in clock_of:
                raise CheckError(f"sdf checks {name}.{data_pin} against {clock_pin}, which has no clock")
            if (name, data_pin) not in design.bit:
                continue
            domain, clock_fast, clock_slow = clock_of[name, clock_pin]
            if edge != edge_of(cell, clock_pin, False):
                raise CheckError(f"sdf checks {name}.{data_pin} on the {edge} of {clock_pin}, the cell's "
                                 "parameters say otherwise")
            counts = summary[domain]
            node = (name, data_pin)
            if cell["type"] in INTERFACE_TYPES:
                counts["interface endpoint"] += 1
                covered.add(node)
                continue
            key = database_key(cell)
            if key is None:
                raise CheckError(f"no database figures for the {cell['type']} register {name}")
            hold = max([sdf_hold] + [figure[2] for figure in pin_figures(holds, key, data_pin, "hold figure")])
            arrivals = arrival.get(node, {})
            if domain in arrivals:
                fast, slow = arrivals[domain][:2]
                slack = (fast - clock_fast - hold, slow - clock_slow - hold)
                counts["checked"] += 1
                covered.add(node)
                if min(slack) < 0:
                    counts["violations"] += 1
                results.append((min(slack), slack, domain, node, hold))
                for corner in (0, 1):
                    best = worst.setdefault(domain, [(float("inf"), None), (float("inf"), None)])
                    if slack[corner] < best[corner][0]:
                        best[corner] = (slack[corner], node)
            elif ("interface", domain) in arrivals:
                counts["from an interface register"] += 1
                covered.add(node)
            elif any(other[0] == domain[0] for other in arrivals if other[0] != "interface"):
                counts["opposite edge"] += 1
            elif arrivals:
                counts["crossing only"] += 1
            else:
                counts["no register start"] += 1

    # nextpnr's own same-clock endpoints must all be accounted for
    errors = []
    missed = []
    for entry in report["detailed_net_timings"]:
        for endpoint in entry.get("endpoints", []):
            if endpoint.get("event") != entry.get("event") or entry.get("event") == "<async>":
                continue
            node = (endpoint["cell"], endpoint["port"])
            if node[0] not in design.cells:
                raise CheckError(f"report names cell {node[0]}, which the routed design lacks")
            if node not in covered:
                missed.append(f"{node[0]}.{node[1]} ({entry['event']})")
    if missed:
        errors.append(f"{len(missed)} endpoint(s) that nextpnr times within one clock have no checked path, "
                      f"e.g. {missed[0]}")

    # results
    print("| Clock | Clock pins | Endpoints checked | Worst slack fast (ns) | Worst slack slow (ns) | Violations |")
    print("|---|---|---|---|---|---|")
    for domain in sorted(domains, key=domain_name):
        counts = summary[domain]
        if domain in worst:
            fast, slow = (f"{worst[domain][corner][0] / 1000:.3f}" for corner in (0, 1))
        else:
            fast = slow = "no path"
        print(f"| {domain_name(domain)} | {registers[domain]} | {counts['checked']} | {fast} | {slow} | "
              f"{counts['violations']} |")
    print()
    for domain in sorted(domains, key=domain_name):
        counts = summary[domain]
        left = [f"{counts[kind]} {kind}" for kind in ("interface endpoint", "from an interface register",
                                                      "crossing only", "opposite edge", "no register start")
                if counts[kind]]
        if left:
            print(f"{domain_name(domain)}: not checked here: {', '.join(left)}")
    print()

    results.sort(key=lambda item: item[0])
    for index, (_, slack, domain, node, hold) in enumerate(results[:list_count]):
        corner = 0 if slack[0] <= slack[1] else 1
        print(f"path {index + 1}: {domain_name(domain)}, {('fast', 'slow')[corner]} delays, "
              f"slack {slack[corner] / 1000:.3f} ns")
        chain, cursor = [node], node
        while cursor not in clock_of:
            cursor = arrival[cursor][domain][2 + corner]
            chain.append(cursor)
        for step in reversed(chain):
            time = clock_of[step][1 + corner] if step in clock_of else arrival[step][domain][corner]
            print(f"    {time / 1000:7.3f}  {step[0]}.{step[1]}")
        capture = clock_of[node[0], next(entry[2] for entry in checks[node[0]] if entry[0] == node[1])]
        print(f"    capture clock {capture[1 + corner] / 1000:.3f} ns, hold {hold / 1000:.3f} ns")
    if list_count:
        print()

    if nextpnr_count:
        errors.append(f"nextpnr reports {nextpnr_count} hold violation(s) in the route log, "
                      f"e.g. {nextpnr_paths[0]}")
    else:
        print("hold_check: nextpnr route log: no hold violation reported")
    violations = sum(counts["violations"] for counts in summary.values())
    if violations:
        first = results[0]
        errors.append(f"hold violated at {violations} endpoint(s), worst {first[3][0]}.{first[3][1]} on "
                      f"{domain_name(first[2])}, slack {first[0] / 1000:.3f} ns")
    if not any(counts["checked"] for counts in summary.values()):
        errors.append("no register-to-register path within one clock was found")
    return errors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("routed", help="routed design written by nextpnr --write")
    parser.add_argument("report", help="nextpnr --report output with --detailed-timing-report")
    parser.add_argument("log", help="nextpnr log of the routing run")
    parser.add_argument("sdf", help="nextpnr --sdf of the same routed design")
    parser.add_argument("--database", default=DATABASE_DEFAULT, help="Trellis cells.json of the speed grade")
    parser.add_argument("--list", type=int, default=1, metavar="N", help="print the N worst paths")
    arguments = parser.parse_args()
    try:
        errors = check(arguments.routed, arguments.report, arguments.log, arguments.sdf, arguments.database,
                       arguments.list)
    except CheckError as error:
        print(f"hold_check: error: {error}", file=sys.stderr)
        return 1
    except (KeyError, TypeError, IndexError) as error:
        print(f"hold_check: error: an input has an unexpected form ({error!r})", file=sys.stderr)
        return 1
    if errors:
        for error in errors:
            print(f"hold_check: error: {error}")
        print(f"hold_check: FAIL, {len(errors)} error(s)")
        return 1
    print("hold_check: pass, hold is met on every register-to-register path within one clock")
    return 0


if __name__ == "__main__":
    sys.exit(main())
