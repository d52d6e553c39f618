#!/usr/bin/env python3
"""Count LUT cells, LUT4, FF, MULT18X18D and DP16KD of kept parser instances and of the card."""
import argparse
import collections
import json
import re
import sys

LOGIC = {"LUT4", "CCU2C", "TRELLIS_FF", "TRELLIS_DPR16X4", "MULT18X18D", "DP16KD"}
NO_HARDWARE = {"$scopeinfo"}
PERIPHERY = {
    "$_TBUF_", "IB", "OB", "BB", "OBZ", "TRELLIS_IO", "IDDRX1F", "IDDRX2F", "ODDRX1F", "ODDRX2F",
    "DELAYF", "DELAYG", "EHXPLLL", "CLKDIVF", "ECLKSYNCB", "ECLKBRIDGECS", "DCCA", "DCSC",
    "DQSBUFM", "DDRDLLA", "GSR", "SGSR", "OSCG", "USRMCLK", "JTAGG",
}

# nextpnr splits longer carry chains, which this count does not model
MAX_CHAIN = 486


class Failure(Exception):
    pass


def flag(attributes, name):
    value = attributes.get(name)
    if value is None:
        return False
    if isinstance(value, str) and re.fullmatch(r"[01]+", value):
        return int(value, 2) != 0
    return bool(value)


def base_type(cell_type, modules):
    # parameterized primitives come out as $paramod$<hash>\NAME blackboxes
    if cell_type in modules and flag(modules[cell_type].get("attributes", {}), "blackbox"):
        return cell_type.rsplit("\\", 1)[-1]
    return cell_type


def is_submodule(cell_type, modules):
    return cell_type in modules and not flag(modules[cell_type].get("attributes", {}), "blackbox")


def carry_feeds(name, module):
    """Feed-in and feed-out CCU2C that nextpnr adds at the ends of every carry chain."""
    driver = {}
    users = collections.defaultdict(list)
    for cell_name, cell in module["cells"].items():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            for bit in bits:
                if isinstance(bit, str):
                    continue
                if directions.get(port) == "output":
                    driver[bit] = (cell_name, port)
                else:
                    users[bit].append((cell_name, port))
    for port_name, port in module.get("ports", {}).items():
        for bit in port["bits"]:
            if not isinstance(bit, str) and port["direction"] != "input":
                users[bit].append(("", port_name))

    cells = module["cells"]
    carries = [cell_name for cell_name, cell in cells.items() if cell["type"] == "CCU2C"]
    following = {}
    feeds = 0
    for cell_name in carries:
        carry_in = cells[cell_name]["connections"].get("CIN", [])
        if carry_in:
            source = driver.get(carry_in[0]) if not isinstance(carry_in[0], str) else None
            if not (source and source[1] == "COUT" and cells[source[0]]["type"] == "CCU2C"):
                feeds += 1
        carry_out = cells[cell_name]["connections"].get("COUT", [])
        if not carry_out or isinstance(carry_out[0], str):
            continue
        loads = users.get(carry_out[0], [])
        chained = [user for user in loads if user[1] == "CIN" and user[0] and cells[user[0]]["type"] == "CCU2C"]
        if chained:
            following[cell_name] = chained[0][0]
        if len(loads) != 1 or not chained:
            feeds += 1

    preceded = set(following.values())
    for start in carries:
        if start in preceded:
            continue
        length, cell_name = 1, start
        while cell_name in following:
            cell_name = following[cell_name]
            length += 1
        if length > MAX_CHAIN:
            raise Failure("carry chain of %d cells at %s in %s is longer than %d, not counted"
                          % (length, start, name, MAX_CHAIN))
    return feeds


def local_counts(name, modules):
    module = modules[name]
    counts = collections.Counter()
    types = collections.Counter()
    children = []
    for cell_name, cell in module["cells"].items():
        if is_submodule(cell["type"], modules):
            children.append((cell_name, cell["type"]))
            continue
        kind = base_type(cell["type"], modules)
        types[kind] += 1
        if kind == "LUT4":
            counts["lut4"] += 1
        elif kind == "CCU2C":
            counts["ccu2c"] += 1
        elif kind == "TRELLIS_FF":
            counts["ff"] += 1
            if flag(cell.get("attributes", {}), "syn_useioff"):
                counts["ioff"] += 1
        elif kind == "TRELLIS_DPR16X4":
            counts["dpram"] += 1
        elif kind == "MULT18X18D":
            counts["mult"] += 1
        elif kind == "DP16KD":
            counts["ebr"] += 1
        elif kind == "$_TBUF_":
            counts["tbuf"] += 1
    if counts["ccu2c"]:
        counts["carry_feed"] = carry_feeds(name, module)
    return counts, types, children


class Netlist:
    def __init__(self, path, top):
        try:
            with open(path) as handle:
                self.modules = json.load(handle)["modules"]
        except FileNotFoundError:
            raise Failure("netlist %s is missing" % path)
        except (OSError, ValueError, KeyError, TypeError) as error:
            raise Failure("cannot read netlist %s: %s" % (path, error))
        if top not in self.modules:
            raise Failure("top module %s is not in %s" % (top, path))
        self.top = top
        self.local = {}
        self.instances = {}
        self.walk(top, "")

    def walk(self, module, path):
        if module not in self.local:
            self.local[module] = local_counts(module, self.modules)
        self.instances[path] = module
        for cell_name, child in self.local[module][2]:
            self.walk(child, cell_name if not path else path + "." + cell_name)

    def total(self, path, allowed):
        counts = collections.Counter()
        for instance, module in self.instances.items():
            if instance != path and not instance.startswith(path + ".") and path:
                continue
            local, types, _ = self.local[module]
            unknown = sorted(kind for kind in types if kind not in allowed)
            if unknown:
                raise Failure("unknown cell type %s in %s (module %s)"
                              % (", ".join(unknown), instance or self.top, module))
            counts.update(local)
        counts["lut_cells"] = (counts["lut4"] + 2 * (counts["ccu2c"] + counts["carry_feed"])
                               + 6 * counts["dpram"] + counts["tbuf"])
        return counts

    def kept_children(self, path):
        module = self.instances[path]
        return [path + "." + cell_name for cell_name, _ in self.local[module][2]]


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def row(label, counts):
    return "| %s | %s | %s | %s | %s | %s |" % (
        label, format(counts["lut_cells"], ","), format(counts["lut4"], ","),
        format(counts["ff"], ","), counts["mult"], counts["ebr"])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--parser", action="append", required=True,
                        help="instance path of a kept parser hierarchy, e.g. core.pass_one")
    parser.add_argument("--baseline", type=int, help="LUT cells of all parsers in the baseline")
    parser.add_argument("--growth", type=float, default=0.10)
    parser.add_argument("--report")
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist, args.top)
        lines = ["| Hierarchy | LUT cells | LUT4 | FF | MULT18X18D | DP16KD |",
                 "|---|---:|---:|---:|---:|---:|"]
        parsers = collections.Counter()
        for path in args.parser:
            if path not in netlist.instances:
                raise Failure("instance %s is not in the netlist as a kept hierarchy "
                              "(synthesized flat, or renamed)" % path)
            total = netlist.total(path, LOGIC | NO_HARDWARE)
            if not any(total[field] for field in ("lut4", "ccu2c", "ff", "mult", "ebr", "dpram")):
                raise Failure("no cells under %s" % path)
            if total["ioff"]:
                raise Failure("%d FFs under %s are marked for I/O registers" % (total["ioff"], path))
            rest = collections.Counter(total)
            for child in sorted(netlist.kept_children(path), key=natural):
                counts = netlist.total(child, LOGIC | NO_HARDWARE)
                lines.append(row("%s (%s)" % (child, netlist.instances[child]), counts))
                rest.subtract(counts)
            if netlist.kept_children(path):
                lines.append(row("%s, own logic" % path, rest))
            lines.append(row("**%s (%s)**" % (path, netlist.instances[path]), total))
            parsers.update(total)
        card = netlist.total("", LOGIC | NO_HARDWARE | PERIPHERY)
        card["lut_cells"] += 2
        lines.append(row("**all parsers**", parsers))
        lines.append(row("**%s (whole card)**" % args.top, card))
    except Failure as error:
        sys.exit("unit_size: FAIL: %s" % error)

    notes = [
        "",
        "LUT cells: LUT4 + 2 x (CCU2C + %d carry feed cells) + 6 x TRELLIS_DPR16X4, "
        "and for the card + %d tristate inverters + 2 constant drivers, as nextpnr packs them."
        % (card["carry_feed"], card["tbuf"]),
        "FF: TRELLIS_FF in the netlist, of which %d of the card go into I/O registers." % card["ioff"],
    ]
    status = 0
    limit_line = "All parsers: %s LUT cells, no baseline given." % format(parsers["lut_cells"], ",")
    if args.baseline:
        allowed = int(args.baseline * (1 + args.growth))
        growth = parsers["lut_cells"] - args.baseline
        limit_line = "All parsers: %s LUT cells against %s in the baseline, growth %+d (%+.1f%%), at most %s allowed." % (
            format(parsers["lut_cells"], ","), format(args.baseline, ","), growth,
            100.0 * growth / args.baseline, format(allowed, ","))
        if parsers["lut_cells"] > allowed:
            status = 1
    notes.append(limit_line)

    text = "\n".join(lines + notes) + "\n"
    print(text, end="")
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    if status:
        sys.exit("unit_size: FAIL: parsers grew past %.0f%%" % (100 * args.growth))


if __name__ == "__main__":
    main()
