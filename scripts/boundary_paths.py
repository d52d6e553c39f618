#!/usr/bin/env python3
"""Combinational paths across unit boundaries in an unflattened yosys netlist."""
import argparse
import collections
import json
import re
import sys


class CheckError(Exception):
    pass


# primitive timing arcs

CLOCK_PINS = {"CLK", "WCK", "CLKA", "CLKB", "CLKW", "CLKR", "SCLK", "ECLK", "ECLKI", "CLKI", "CLKFB",
              "CLK0", "CLK1", "CLK2", "CLK3"}

# hard blocks whose outputs come from their own registers, pads or clock trees
HARD_BLOCKS = {"DP16KD", "PDPW16KD", "EHXPLLL", "CLKDIVF", "ECLKSYNCB", "ECLKBRIDGECS", "DCCA", "DCSC",
               "ODDRX1F", "ODDRX2F", "IDDRX1F", "IDDRX2F", "OSHX2A", "TSHX2DQA", "TSHX2DQSA",
               "ODDRX2DQA", "ODDRX2DQSB", "IDDRX2DQA", "DQSBUFM", "DDRDLLA", "DLLDELD", "GSR", "SGSR",
               "PUR", "OSCG", "USRMCLK", "JTAGG", "DTR", "EXTREFB", "DCUA", "VHI", "VLO"}


class Model:
    def __init__(self):
        self.arcs = []
        self.sinks = set()
        self.clocks = set()
        self.sources = set()


def pin_group(name):
    return re.sub(r"\d+$", "", name)


def multiplier_model(cell, model, inputs, outputs):
    params = cell.get("parameters", {})

    def registered(name):
        return str(params.get(name, "NONE")).strip() not in ("NONE", "")

    output_registered = registered("REG_OUTPUT_CLK") or registered("REG_PIPELINE_CLK")
    groups = {"A": registered("REG_INPUTA_CLK"), "B": registered("REG_INPUTB_CLK"),
              "C": registered("REG_INPUTC_CLK")}
    for pin in inputs:
        group = pin_group(pin)
        if pin in CLOCK_PINS:
            model.clocks.add(pin)
        elif group in ("CE", "RST", "SRIA", "SRIB"):
            model.sinks.add(pin)
        elif output_registered:
            model.sinks.add(pin)
        else:
            side = {"SIGNEDA": "A", "SOURCEA": "A", "SIGNEDB": "B", "SOURCEB": "B"}.get(pin, group)
            if groups.get(side):
                model.sinks.add(pin)
            else:
                model.arcs.extend((pin, out, 1) for out in outputs)
    if output_registered or any(groups.values()):
        model.sources.update(outputs)


def primitive_model(kind, cell):
    directions = cell.get("port_directions")
    if not directions:
        raise CheckError(f"cell type {kind} has no port directions in the netlist")
    inputs = [pin for pin, direction in directions.items() if direction == "input"]
    outputs = [pin for pin, direction in directions.items() if direction == "output"]
    if any(direction not in ("input", "output") for direction in directions.values()):
        raise CheckError(f"cell type {kind} has an inout pin")
    model = Model()

    if kind == "LUT4":
        model.arcs = [(pin, "Z", 1) for pin in "ABCD"]
    elif kind == "CCU2C":
        # carry ripple adds no level, a chain counts once
        for pin in inputs:
            model.arcs.extend((pin, out, 0 if pin == "CIN" else 1) for out in ("S0", "S1", "COUT"))
    elif kind in ("PFUMX", "L6MUX21"):
        model.arcs = [(pin, "Z", 1) for pin in inputs]
    elif kind == "TRELLIS_FF":
        model.clocks = {"CLK"}
        model.sinks = {"DI", "M", "CE", "LSR"}
        model.sources = {"Q"}
    elif kind in ("TRELLIS_DPR16X4", "DPR16X4C"):
        # asynchronous read, the address reaches DO through the LUT
        model.clocks = {"WCK"}
        model.sinks = {pin for pin in inputs if pin_group(pin) in ("DI", "WAD", "WRE")}
        model.arcs = [(pin, out, 1) for pin in inputs if pin_group(pin) == "RAD" for out in outputs]
        model.sources = set(outputs)
    elif kind in ("MULT18X18D", "ALU54B"):
        multiplier_model(cell, model, inputs, outputs)
    elif kind in ("DELAYF", "DELAYG"):
        model.arcs = [("A", "Z", 0)]
        model.sinks = {pin for pin in inputs if pin != "A"}
        model.sources = {pin for pin in outputs if pin != "Z"}
    elif kind in ("$_TBUF_", "$_BUF_"):
        model.arcs = [(pin, "Y", 0) for pin in inputs]
    elif kind == "$_NOT_":
        model.arcs = [("A", "Y", 1)]
    elif kind in HARD_BLOCKS:
        model.clocks = {pin for pin in inputs if pin in CLOCK_PINS}
        model.sinks = {pin for pin in inputs if pin not in CLOCK_PINS}
        model.sources = set(outputs)
    else:
        raise CheckError(f"unknown cell type {kind}")

    for pin in inputs + outputs:
        known = (pin in model.sinks or pin in model.clocks or pin in model.sources
                 or any(pin in (arc[0], arc[1]) for arc in model.arcs))
        if not known and pin in (cell.get("connections") or {}):
            raise CheckError(f"cell type {kind}: pin {pin} has no timing class")
    return model


# one module, its ports seen from outside

def base_name(module):
    if module.startswith("$paramod"):
        return module.split("\\")[1] if "\\" in module else module
    return module


def bit_keys(ports, directions):
    keys = []
    for name, port in ports.items():
        if port.get("direction") in directions:
            offset = port.get("offset", 0)
            for index, bit in enumerate(port["bits"]):
                keys.append(((name, index + offset), bit))
    return keys


def port_net(connections, ports, port, index):
    """Net on one bit of an instance port, None where the port is left open."""
    bits = connections.get(port)
    if not bits:
        return None
    if len(bits) != len(ports[port]["bits"]):
        raise CheckError(f"port {port} is connected with {len(bits)} of {len(ports[port]['bits'])} bits")
    return bits[index - ports[port].get("offset", 0)]


class Summary:
    def __init__(self):
        self.out_level = {}
        self.through = {}
        self.out_via = {}
        self.in_depth = {}
        self.in_clock = set()
        self.in_via = {}
        self.out_constant = set()


class Netlist:
    def __init__(self, data):
        if not isinstance(data, dict) or not isinstance(data.get("modules"), dict):
            raise CheckError("netlist has no modules")
        self.modules = {name: module for name, module in data["modules"].items()
                        if not module.get("attributes", {}).get("blackbox")}
        self.summaries = {}

    def is_unit(self, kind):
        return kind in self.modules

    def module(self, name):
        if name not in self.modules:
            raise CheckError(f"module {name} is not in the netlist")
        return self.modules[name]

    def graph(self, name, with_units=True):
        """Edges, sources, sinks and clock loads of one module's nets."""
        module = self.module(name)
        edges = collections.defaultdict(dict)
        source = {}
        sink = {}
        clock = set()
        driver = {}
        loads = collections.defaultdict(set)
        primitive_edges = collections.defaultdict(dict)

        def add_edge(table, start, end, weight):
            if isinstance(start, int) and isinstance(end, int):
                if table[start].get(end, -1) < weight:
                    table[start][end] = weight

        def raise_level(table, net, level):
            if isinstance(net, int) and (table.get(net) is None or table[net] < level):
                table[net] = level

        for cell_name, cell in module.get("cells", {}).items():
            kind = cell["type"]
            connections = cell.get("connections", {})
            if kind == "$scopeinfo":
                continue
            if self.is_unit(kind):
                summary = self.summary(kind)
                sub_ports = self.module(kind)["ports"]
                for (port, index), _ in bit_keys(sub_ports, ("output", "inout")):
                    net = port_net(connections, sub_ports, port, index)
                    if not isinstance(net, int):
                        continue
                    driver[net] = (cell_name, (port, index))
                    if summary.out_level.get((port, index)) is not None:
                        raise_level(source, net, summary.out_level[(port, index)])
                    if (port, index) in summary.out_constant:
                        raise_level(source, net, 0)
                for (port, index), _ in bit_keys(sub_ports, ("input", "inout")):
                    net = port_net(connections, sub_ports, port, index)
                    if not isinstance(net, int):
                        continue
                    loads[net].add((cell_name, (port, index)))
                    if summary.in_depth.get((port, index)) is not None:
                        raise_level(sink, net, summary.in_depth[(port, index)])
                    if (port, index) in summary.in_clock:
                        clock.add(net)
                if with_units:
                    for out_key, inputs in summary.through.items():
                        out_net = port_net(connections, sub_ports, *out_key)
                        for in_key, level in inputs.items():
                            add_edge(edges, port_net(connections, sub_ports, *in_key), out_net, level)
                continue

            model = primitive_model(base_name(kind), cell)
            for pin, bits in connections.items():
                for net in bits:
                    if pin in model.sources:
                        raise_level(source, net, 0)
                        driver.setdefault(net, (cell_name, None))
                    if pin in model.sinks:
                        raise_level(sink, net, 0)
                    if pin in model.clocks and isinstance(net, int):
                        clock.add(net)
            for start, end, weight in model.arcs:
                for start_net in connections.get(start, []):
                    for end_net in connections.get(end, []):
                        add_edge(edges, start_net, end_net, weight)
                        add_edge(primitive_edges, start_net, end_net, weight)
                        if isinstance(end_net, int):
                            driver.setdefault(end_net, (cell_name, None))
        return edges, primitive_edges, source, sink, clock, driver, loads

    def order(self, name, edges, nets):
        indegree = collections.Counter()
        for start in edges:
            for end in edges[start]:
                indegree[end] += 1
        nodes = set(nets) | set(edges) | set(indegree)
        ready = [net for net in nodes if indegree[net] == 0]
        ordered = []
        while ready:
            net = ready.pop()
            ordered.append(net)
            for end in edges.get(net, {}):
                indegree[end] -= 1
                if indegree[end] == 0:
                    ready.append(end)
        if len(ordered) != len(nodes):
            stuck = sorted(net for net in nodes if indegree[net] > 0)[:5]
            names = [self.net_name(name, net) for net in stuck]
            raise CheckError(f"{name}: combinational loop through nets {', '.join(names)}")
        return ordered

    def net_name(self, module_name, net):
        for net_name, entry in self.module(module_name).get("netnames", {}).items():
            if net in entry["bits"]:
                return f"{net_name}[{entry['bits'].index(net)}]"
        return str(net)

    def summary(self, name):
        if name in self.summaries:
            return self.summaries[name]
        self.summaries[name] = None
        module = self.module(name)
        ports = module.get("ports", {})
        edges, _, source, sink, clock, driver, loads = self.graph(name)
        inputs = bit_keys(ports, ("input", "inout"))
        outputs = bit_keys(ports, ("output", "inout"))
        nets = {net for _, net in inputs + outputs if isinstance(net, int)} | set(source) | set(sink)
        ordered = self.order(name, edges, nets)
        reverse = collections.defaultdict(dict)
        for start, ends in edges.items():
            for end, weight in ends.items():
                reverse[end][start] = weight

        # levels from the last register
        arrival = dict(source)
        for net in ordered:
            for start, weight in reverse.get(net, {}).items():
                if arrival.get(start) is not None:
                    level = arrival[start] + weight
                    if arrival.get(net) is None or arrival[net] < level:
                        arrival[net] = level

        # levels to the first register, clock loads and units reached
        depth = dict(sink)
        clocked = set(clock)
        reached = collections.defaultdict(set)
        for net, cells in loads.items():
            reached[net].update(cell for cell, _ in cells)
        for net in reversed(ordered):
            for end, weight in edges.get(net, {}).items():
                if depth.get(end) is not None:
                    level = depth[end] + weight
                    if depth.get(net) is None or depth[net] < level:
                        depth[net] = level
                if end in clocked:
                    clocked.add(net)
                if reached.get(end):
                    reached[net].update(reached[end])

        # input to output paths, only in the cone of the outputs
        cone = {net for _, net in outputs if isinstance(net, int)}
        stack = list(cone)
        while stack:
            net = stack.pop()
            for start in reverse.get(net, {}):
                if start not in cone:
                    cone.add(start)
                    stack.append(start)
        paths = {}
        for key, net in inputs:
            if isinstance(net, int) and net in cone:
                paths.setdefault(net, {})[key] = 0
        for net in ordered:
            if net not in cone:
                continue
            merged = dict(paths.get(net, {}))
            for start, weight in reverse.get(net, {}).items():
                for key, level in paths.get(start, {}).items():
                    if merged.get(key, -1) < level + weight:
                        merged[key] = level + weight
            if merged:
                paths[net] = merged

        result = Summary()
        for key, net in outputs:
            if not isinstance(net, int):
                result.out_constant.add(key)
                continue
            result.out_level[key] = arrival.get(net)
            if paths.get(net):
                result.through[key] = dict(paths[net])
            if net in driver:
                cell, sub_key = driver[net]
                kind = module["cells"][cell]["type"]
                if self.is_unit(kind):
                    inner = self.summaries[kind].out_via.get(sub_key)
                    result.out_via[key] = cell + ("." + inner if inner else "")
        for key, net in inputs:
            if not isinstance(net, int):
                continue
            result.in_depth[key] = depth.get(net)
            if net in clocked:
                result.in_clock.add(key)
            if reached.get(net):
                result.in_via[key] = sorted(reached[net])
        self.summaries[name] = result
        return result


# connections between the units of one parent

def resolve(netlist, top, path):
    kind = top
    if path in ("", "."):
        return kind
    # instance names of generate blocks hold dots themselves, so the longest name that exists is taken
    parts = path.split(".")
    while parts:
        cells = netlist.module(kind).get("cells", {})
        for count in range(len(parts), 0, -1):
            name = ".".join(parts[:count])
            if name in cells and netlist.is_unit(cells[name]["type"]):
                kind = cells[name]["type"]
                parts = parts[count:]
                break
        else:
            raise CheckError(f"instance {path} is not in the netlist")
    return kind


def join(prefix, name):
    return name if prefix in ("", ".") else prefix + "." + name


def connections(netlist, top, parent_path):
    kind = resolve(netlist, top, parent_path)
    module = netlist.module(kind)
    units = {name: cell for name, cell in module.get("cells", {}).items() if netlist.is_unit(cell["type"])}
    _, primitive_edges, _, _, _, _, loads = netlist.graph(kind, with_units=False)
    netlist.order(kind, primitive_edges, set())
    memo = {}

    def receivers(net):
        if net in memo:
            return memo[net]
        found = {}
        for cell, key in loads.get(net, ()):
            found[(cell, key)] = 0
        for end, weight in primitive_edges.get(net, {}).items():
            for target, level in receivers(end).items():
                if found.get(target, -1) < level + weight:
                    found[target] = level + weight
        memo[net] = found
        return found

    rows = []
    for sender, cell in sorted(units.items()):
        summary = netlist.summary(cell["type"])
        sub_ports = netlist.module(cell["type"])["ports"]
        for key, _ in bit_keys(sub_ports, ("output", "inout")):
            net = port_net(cell["connections"], sub_ports, *key)
            if not isinstance(net, int):
                continue
            for (receiver, receiver_key), glue in receivers(net).items():
                receiver_summary = netlist.summary(units[receiver]["type"])
                depth = receiver_summary.in_depth.get(receiver_key)
                through = [out for out, inputs in receiver_summary.through.items() if receiver_key in inputs]
                if depth is None and not through:
                    continue
                rows.append({
                    "sender": join(parent_path, sender), "sender_port": key[0], "sender_bit": key[1],
                    "sender_level": summary.out_level.get(key),
                    "sender_through": sorted({port for port, _ in summary.through.get(key, {})}),
                    "sender_via": join(join(parent_path, sender), summary.out_via[key]) if key in summary.out_via else None,
                    "glue": glue,
                    "receiver": join(parent_path, receiver), "receiver_port": receiver_key[0],
                    "receiver_bit": receiver_key[1], "receiver_level": depth,
                    "receiver_through": sorted({port for port, _ in through}),
                    "receiver_via": [join(join(parent_path, receiver), unit)
                                     for unit in receiver_summary.in_via.get(receiver_key, [])],
                })
    return units, rows


def is_crossing(row):
    return bool((row["sender_level"] or 0) > 0 or row["sender_through"] or row["glue"] > 0)


def bit_ranges(bits):
    bits = sorted(set(bits))
    spans = []
    for bit in bits:
        if spans and bit == spans[-1][1] + 1:
            spans[-1][1] = bit
        else:
            spans.append([bit, bit])
    return ",".join(f"{high}:{low}" if high != low else f"{low}" for low, high in reversed(spans))


def group(rows):
    groups = collections.OrderedDict()
    for row in rows:
        key = (row["sender"] + "." + row["sender_port"], row["receiver"] + "." + row["receiver_port"])
        groups.setdefault(key, []).append(row)
    result = []
    for (sender, receiver), members in groups.items():
        levels = [row["sender_level"] for row in members if row["sender_level"] is not None]
        depths = [row["receiver_level"] for row in members if row["receiver_level"] is not None]
        result.append({
            "sender": sender, "receiver": receiver,
            "sender_bits": bit_ranges(row["sender_bit"] for row in members),
            "receiver_bits": bit_ranges(row["receiver_bit"] for row in members),
            "width": len(members),
            "sender_level": max(levels) if levels else None,
            "glue": max(row["glue"] for row in members),
            "receiver_level": max(depths) if depths else None,
            "sender_through": sorted({port for row in members for port in row["sender_through"]}),
            "receiver_through": sorted({port for row in members for port in row["receiver_through"]}),
            "sender_via": members[0]["sender_via"],
            "receiver_via": sorted({unit for row in members for unit in (row["receiver_via"] or [])}),
        })
    result.sort(key=lambda item: (-((item["sender_level"] or 0) + item["glue"] + (item["receiver_level"] or 0)),
                                  item["sender"], item["receiver"]))
    return result


# waivers

def read_waivers(path):
    waivers = []
    if path is None:
        return waivers
    try:
        with open(path, encoding="utf-8") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read waivers {path}: {error}")
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        match = re.fullmatch(r"(\S+)\s+->\s+(\S+)\s+(\S.*)", text)
        if not match:
            raise CheckError(f"{path}:{number}: expected 'sender -> receiver reason'")
        sender, receiver, reason = match.groups()
        waivers.append({"line": number, "sender": sender, "receiver": receiver, "reason": reason,
                        "pattern": (pattern(sender), pattern(receiver)), "used": 0})
    return waivers


def pattern(text):
    return re.compile(".*".join(re.escape(part) for part in text.split("*")))


def waiver_for(waivers, crossing):
    for waiver in waivers:
        if waiver["pattern"][0].fullmatch(crossing["sender"]) and waiver["pattern"][1].fullmatch(crossing["receiver"]):
            waiver["used"] += 1
            return waiver
    return None


# report

def level_text(level):
    return "-" if level is None else str(level)


def describe(item):
    sender = f"{item['sender']}[{item['sender_bits']}]"
    if item["sender_via"]:
        sender += f" ({item['sender_via']})"
    receiver = f"{item['receiver']}[{item['receiver_bits']}]"
    if item["receiver_via"]:
        receiver += f" ({', '.join(item['receiver_via'])})"
    notes = []
    if item["sender_through"]:
        notes.append("through from " + ", ".join(item["sender_through"]))
    if item["glue"]:
        notes.append(f"{item['glue']} levels between the units")
    if item["receiver_through"]:
        notes.append("receiver passes it on to " + ", ".join(item["receiver_through"]))
    return sender, receiver, notes


def write_report(path, top, parents, units, crossings, through, registered_count):
    lines = [f"# Unit boundary paths of {top}", ""]
    lines.append("Levels count LUTs, muxes, multipliers and LUT RAM reads; a carry chain counts once.")
    lines.append("")
    lines.append("| Parent | Units |")
    lines.append("|---|---|")
    for parent in parents:
        lines.append(f"| {parent if parent not in ('', '.') else top} | {', '.join(sorted(units[parent]))} |")
    lines.append("")
    lines.append(f"Registered connections: {registered_count}. Crossings: {len(crossings)}.")
    lines.append("")
    lines.append("## Crossings")
    lines.append("")
    lines.append("| Sender | Receiver | Bits | Sender levels | Receiver levels | Waiver | Notes |")
    lines.append("|---|---|---|---|---|---|---|")
    for item in crossings:
        sender, receiver, notes = describe(item)
        waiver = f"line {item['waiver']['line']}" if item.get("waiver") else "none"
        lines.append(f"| {sender} | {receiver} | {item['width']} | {level_text(item['sender_level'])} | "
                     f"{level_text(item['receiver_level'])} | {waiver} | {'; '.join(notes)} |")
    lines.append("")
    lines.append("## Through paths")
    lines.append("")
    lines.append("| Unit | Input | Output | Levels |")
    lines.append("|---|---|---|---|")
    for unit, in_port, out_port, level in through:
        lines.append(f"| {unit} | {in_port} | {out_port} | {level} |")
    with open(path, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="yosys JSON netlist, not flattened")
    parser.add_argument("--top", required=True)
    parser.add_argument("--parent", action="append", default=[],
                        help="instance path whose units are checked, '.' for the top")
    parser.add_argument("--require", action="append", default=[], help="instance path that must exist")
    parser.add_argument("--waivers")
    parser.add_argument("--report")
    args = parser.parse_args()

    try:
        try:
            with open(args.netlist, encoding="utf-8") as handle:
                data = json.load(handle)
        except (OSError, ValueError) as error:
            raise CheckError(f"cannot read netlist {args.netlist}: {error}")
        netlist = Netlist(data)
        netlist.module(args.top)
        waivers = read_waivers(args.waivers)
        if not args.parent:
            raise CheckError("no --parent given")

        for path in args.require:
            resolve(netlist, args.top, path)

        units = {}
        rows = []
        for parent in args.parent:
            units[parent], parent_rows = connections(netlist, args.top, parent)
            if not units[parent]:
                raise CheckError(f"no unit instances found under {parent}")
            rows.extend(parent_rows)
        if not rows:
            raise CheckError("no connections found between units")
    except CheckError as error:
        print(f"boundary: FAIL: {error}")
        return 1

    crossings = group([row for row in rows if is_crossing(row)])
    registered = group([row for row in rows if not is_crossing(row)])
    for item in crossings:
        item["waiver"] = waiver_for(waivers, item)

    through = []
    for parent in args.parent:
        for name, cell in sorted(units[parent].items()):
            summary = netlist.summary(cell["type"])
            pairs = collections.defaultdict(int)
            for out_key, inputs in summary.through.items():
                for in_key, level in inputs.items():
                    pairs[(in_key[0], out_key[0])] = max(pairs[(in_key[0], out_key[0])], level)
            for (in_port, out_port), level in sorted(pairs.items()):
                through.append((join(parent, name), in_port, out_port, level))

    unit_count = sum(len(found) for found in units.values())
    print(f"boundary: {unit_count} units under {len(args.parent)} parents, "
          f"{len(registered)} registered connections, {len(crossings)} crossings, "
          f"{len(through)} through paths")
    for item in crossings:
        sender, receiver, notes = describe(item)
        state = f"waived (line {item['waiver']['line']})" if item["waiver"] else "CROSSING"
        print(f"  {state}: {sender} -> {receiver}, {item['width']} bits, sender {level_text(item['sender_level'])}"
              f" levels, receiver {level_text(item['receiver_level'])} levels"
              + (", " + "; ".join(notes) if notes else ""))
    if args.report:
        write_report(args.report, args.top, args.parent, units, crossings, through,
                     len(registered))

    unwaived = [item for item in crossings if not item["waiver"]]
    stale = [waiver for waiver in waivers if not waiver["used"]]
    for waiver in stale:
        print(f"  STALE: waiver line {waiver['line']} ({waiver['sender']} -> {waiver['receiver']}) matches no crossing")
    if unwaived or stale:
        print(f"boundary: FAIL: {len(unwaived)} crossings not waived, {len(stale)} stale waivers")
        return 1
    print("boundary: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
