#!/usr/bin/env python3
"""Recovery and removal at the asynchronous resets of a routed design, and hold on the transfers from the IDDRX2F
outputs into the fabric, from nextpnr's SDF and the figures of the Trellis timing database."""
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import hold_check  # noqa: E402
from hold_check import CheckError  # noqa: E402

# clock skew that neither nextpnr nor the database models, assumed device
SKEW_DEFAULT = 0.300
IO_SKEW_DEFAULT = 0.500

DATA_PINS = ("DI", "M")
CONSTANT_DRIVERS = ("$PACKER_GND", "$PACKER_VCC")


def database_limits(path):
    """Recovery and removal of a slice register's LSR, and the IDDRX2F clock to output range, in ps."""
    data = hold_check.read_json(path, "Trellis cell database")
    if not isinstance(data, dict):
        raise CheckError(f"Trellis cell database {path}: no cell entries")
    lsr = [entry for entry in data.get("SLOGICB", []) if entry.get("type") == "SetupHold"
           and entry.get("pin") == "LSR" and entry.get("clock") == ["posedge", "CLK"]]
    if not lsr:
        raise CheckError("Trellis cell database: no setup and hold of SLOGICB pin LSR")
    gearbox = [entry for entry in data.get("IOLOGIC:MODE=IDDRX2F", [])
               if entry.get("type") == "IOPath" and entry.get("from_pin") == "CLK"
               and str(entry.get("to_pin", "")).startswith("RXDATA")]
    if len(gearbox) != 4:
        raise CheckError("Trellis cell database: no CLK to RXDATA0..3 figures for IOLOGIC:MODE=IDDRX2F")
    return {
        "recovery": max(entry["setup"][2] for entry in lsr),
        "removal": max(entry["hold"][2] for entry in lsr),
        "gearbox": (min(min(entry["rising"][0], entry["falling"][0]) for entry in gearbox),
                    max(max(entry["rising"][2], entry["falling"][2]) for entry in gearbox)),
    }


def clock_periods(report):
    """Constrained period in ps of every clock net in nextpnr's report."""
    if "fmax" not in report or not isinstance(report["fmax"], dict) or not report["fmax"]:
        raise CheckError("report: no fmax section with the clock constraints")
    return {net: 1e6 / entry["constraint"] for net, entry in report["fmax"].items()}


class Cone:
    """Delays from the sources of a reset net to the pins that it drives, through LUTs."""

    def __init__(self, design, interconnect, iopaths):
        self.design, self.interconnect, self.iopaths = design, interconnect, iopaths
        self.cache = {}

    def constant(self, cell_name):
        cell = self.design.cells[cell_name]
        if cell_name in CONSTANT_DRIVERS:
            return True
        return cell["type"] == "TRELLIS_COMB" and not any(
            (cell_name, pin) in self.design.bit for pin, direction in cell["port_directions"].items()
            if direction == "input")

    def driver(self, node):
        bit = self.design.bit.get(node)
        if bit is None:
            return None
        if bit not in self.design.driver:
            raise CheckError(f"{node[0]}.{node[1]} has no driver")
        return self.design.driver[bit]

    def sources(self, node):
        """Source pin -> [fast min, fast max, slow min, slow max] delay from it to node."""
        if node in self.cache:
            return self.cache[node]
        self.cache[node] = None
        source = self.driver(node)
        result = {}
        if source is not None and not self.constant(source[0]):
            if (source, node) not in self.interconnect:
                raise CheckError(f"sdf: no routed delay from {source[0]}.{source[1]} to {node[0]}.{node[1]}")
            wire = self.interconnect[source, node]
            cell = self.design.cells[source[0]]
            if cell["type"] == "TRELLIS_COMB":
                arcs = [arc for arc in self.iopaths.get(source[0], []) if arc[1] == source[1]
                        and (source[0], arc[0]) in self.design.bit]
                if not arcs:
                    raise CheckError(f"sdf: no delay through {source[0]} to its output {source[1]}")
                for pin, _, through in arcs:
                    upstream = self.sources((source[0], pin))
                    if upstream is None:
                        raise CheckError(f"combinational loop through {source[0]}.{pin}")
                    for origin, (fast_low, fast_high, slow_low, slow_high) in upstream.items():
                        value = result.setdefault(origin, [float("inf"), float("-inf"), float("inf"), float("-inf")])
                        value[0] = min(value[0], fast_low + through[0] + wire[0])
                        value[1] = max(value[1], fast_high + through[0] + wire[0])
                        value[2] = min(value[2], slow_low + through[1] + wire[1])
                        value[3] = max(value[3], slow_high + through[1] + wire[1])
            else:
                result[source] = [wire[0], wire[0], wire[1], wire[1]]
        self.cache[node] = result
        return result


def data_input(design, name):
    pins = [pin for pin in DATA_PINS if (name, pin) in design.bit]
    if len(pins) > 1:
        raise CheckError(f"register {name} has both DI and M connected")
    return (name, pins[0]) if pins else None


def check(routed_path, report_path, sdf_path, database_path, skew, io_skew, list_count):
    limits = database_limits(database_path)
    holds, outputs = hold_check.database_figures(database_path)
    periods = clock_periods(hold_check.read_json(report_path, "report"))
    interconnect, iopaths, checks = hold_check.read_sdf(sdf_path)
    design = hold_check.Design(routed_path)
    trace = hold_check.clock_tree(design, interconnect, iopaths)
    cone = Cone(design, interconnect, iopaths)
    skew, io_skew = round(skew * 1000), round(io_skew * 1000)
    errors = []

    def clock(name, pin="CLK"):
        if (name, pin) not in design.bit:
            raise CheckError(f"register {name} has no clock")
        root, inverted, fast, slow = trace((name, pin))
        domain = (root, hold_check.edge_of(design.cells[name], pin, inverted))
        return domain, fast, slow

    def period(name):
        # the constraint nearest the clock's root, because nextpnr gives a clock taken through a lut its
        # default target instead of the root's
        node, found = (name, "CLK"), None
        while True:
            net = design.net_name(node)
            found = periods.get(net, found)
            source = cone.driver(node)
            cell = design.cells[source[0]]
            if cell["type"] in hold_check.CLOCK_BUFFERS and source[1] == hold_check.CLOCK_BUFFERS[cell["type"]][0]:
                node = (source[0], hold_check.CLOCK_BUFFERS[cell["type"]][1])
            elif cell["type"] == "TRELLIS_COMB" and hold_check.lut_follower(cell):
                node = (source[0], hold_check.lut_follower(cell)[0])
            else:
                break
        if found is None:
            raise CheckError(f"report: no constraint for the clock of {name}")
        return found

    def clock_to_output(name):
        arcs = [arc[2] for arc in iopaths.get(name, []) if arc[0] == "CLK" and arc[1] == "Q"]
        figures = hold_check.pin_figures(outputs, "SLOGICB", "Q", "clock-to-output figure")
        low = min([arc[0] for arc in arcs] + [pair[0] for pair in figures])
        high = max([arc[1] for arc in arcs] + [pair[1] for pair in figures])
        return low, high

    # registers with an asynchronous reset
    resets = sorted(name for name, cell in design.cells.items() if cell["type"] == "TRELLIS_FF"
                    and cell["parameters"].get("SRMODE", "").strip() == "ASYNC" and (name, "LSR") in design.bit
                    and not cone.constant(cone.driver((name, "LSR"))[0]))
    if not resets:
        raise CheckError("no register with an asynchronous reset was found")
    released = {}
    free = {}
    for name in resets:
        domain = clock(name)[0]
        sources = cone.sources((name, "LSR"))
        if not sources:
            raise CheckError(f"reset of {name} has no source")
        foreign = []
        for source in sources:
            cell = design.cells[source[0]]
            if cell["type"] != "TRELLIS_FF" or source[1] != "Q" or clock(source[0])[0] != domain:
                foreign.append(source)
        (free if foreign else released)[name] = (domain, sources, foreign)

    # recovery and removal of every reset released on its own clock
    results = []
    names = {}
    for name, (domain, sources, _) in sorted(released.items()):
        names[domain] = names.get(domain) or design.net_name((name, "CLK")).replace("$glbnet$", "")
        _, capture_fast, capture_slow = clock(name)
        limit = period(name)
        for source, (fast_low, fast_high, slow_low, slow_high) in sources.items():
            _, launch_fast, launch_slow = clock(source[0])
            low, high = clock_to_output(source[0])
            recovery = (limit + capture_fast - skew - limits["recovery"] - (launch_fast + high + fast_high),
                        limit + capture_slow - skew - limits["recovery"] - (launch_slow + high + slow_high))
            removal = (launch_fast + low + fast_low - capture_fast - skew - limits["removal"],
                       launch_slow + low + slow_low - capture_slow - skew - limits["removal"])
            arrival = ((launch_fast + high + fast_high, launch_slow + high + slow_high),
                       (launch_fast + low + fast_low, launch_slow + low + slow_low))
            results.append((domain, name, source, recovery, removal, arrival, (capture_fast, capture_slow), limit))

    print("| Clock | Reset registers | Worst recovery slack fast / slow (ns) | "
          "Worst removal slack fast / slow (ns) | Violations |")
    print("|---|---|---|---|---|")
    failures = {"recovery": [], "removal": []}
    for domain in sorted(names, key=lambda item: names[item]):
        rows = [row for row in results if row[0] == domain]
        recovery = [min(row[3][corner] for row in rows) for corner in (0, 1)]
        removal = [min(row[4][corner] for row in rows) for corner in (0, 1)]
        bad = {row[1] for row in rows if min(row[3]) < 0 or min(row[4]) < 0}
        count = len({row[1] for row in rows})
        print(f"| {names[domain]} | {count} | {recovery[0] / 1000:.3f} / {recovery[1] / 1000:.3f} | "
              f"{removal[0] / 1000:.3f} / {removal[1] / 1000:.3f} | {len(bad)} |")
    for kind, index in (("recovery", 3), ("removal", 4)):
        failures[kind] = sorted((min(row[index]), row) for row in results if min(row[index]) < 0)
    print()

    for kind, index in (("recovery", 3), ("removal", 4)):
        for number, row in enumerate(sorted(results, key=lambda item: min(item[index]))[:list_count]):
            domain, name, source, recovery, removal, arrival, capture, limit = row
            slack = row[index]
            corner = 0 if slack[0] <= slack[1] else 1
            print(f"{kind} {number + 1}: {names[domain]}, {('fast', 'slow')[corner]} delays, "
                  f"slack {slack[corner] / 1000:.3f} ns")
            print(f"    from {source[0]}.{source[1]}")
            if kind == "recovery":
                print(f"    to   {name}.LSR, latest arrival {arrival[0][corner] / 1000:.3f} ns, next edge "
                      f"{(limit + capture[corner]) / 1000:.3f} ns")
            else:
                print(f"    to   {name}.LSR, earliest arrival {arrival[1][corner] / 1000:.3f} ns, edge "
                      f"{capture[corner] / 1000:.3f} ns")
    if list_count:
        print()

    # resets released asynchronously, accepted only as synchronizer stages
    stages = []
    for name, (domain, sources, foreign) in sorted(free.items()):
        data = data_input(design, name)
        driver = cone.driver(data) if data else None
        limit = period(name) - limits["recovery"] - limits["removal"] - skew
        if driver is None or cone.constant(driver[0]):
            role, spread = "first stage, data input constant", None
            users = [user for user in design.users[design.bit[name, "Q"]]
                     if not (user[0] in free and user[1] in DATA_PINS)]
            if users:
                errors.append(f"{name} is the first stage of a reset synchronizer and also drives "
                              f"{users[0][0]}.{users[0][1]}, which is no later stage")
        elif driver[1] == "Q" and driver[0] in free and free[driver[0]][0] == domain:
            before = free[driver[0]][1]
            if set(before) != set(sources):
                errors.append(f"{name} and {driver[0]}, the stage before it, are released from different sources")
                continue
            # the stage may be released late against the one feeding it, by less than a period
            spread = max(sources[origin][3] - before[origin][0] for origin in sources)
            role = f"stage after {driver[0]}"
            if spread > limit:
                errors.append(f"release spread of {spread / 1000:.3f} ns from {driver[0]} to {name} exceeds "
                              f"{limit / 1000:.3f} ns, so its release can meet an edge after the stage before it "
                              "has fallen")
        else:
            errors.append(f"{name} is released asynchronously (from {foreign[0][0]}.{foreign[0][1]}) and is no "
                          "synchronizer stage")
            continue
        stages.append((name, domain, role, spread, limit, foreign))
    print("| Released asynchronously | Clock | Role | Release spread / limit (ns) | Sources on other clocks |")
    print("|---|---|---|---|---|")
    for name, domain, role, spread, limit, foreign in stages:
        clock_net = design.net_name((name, "CLK")).replace("$glbnet$", "")
        shown = "-" if spread is None else f"{spread / 1000:.3f} / {limit / 1000:.3f}"
        origins = sorted({f"{origin[0]}.{origin[1]}" for origin in foreign})
        print(f"| {name} | {clock_net} | {role} | {shown} | {', '.join(origins[:2])}"
              f"{' and others' if len(origins) > 2 else ''} |")
    print()

    # ingress gearbox outputs into the fabric
    gearboxes = sorted(name for name, cell in design.cells.items() if cell["type"] == "IOLOGIC"
                       and cell["parameters"].get("MODE") == "IDDRXN"
                       and cell["parameters"].get("IDDRXN.MODE") == "IDDRX2")
    if not gearboxes:
        raise CheckError("no IDDRX2F was found")
    transfers = []
    for gearbox in gearboxes:
        domain, launch_fast, launch_slow = clock(gearbox)
        for index in range(4):
            output = (gearbox, f"RXDATA{index}")
            if output not in design.bit:
                continue
            sinks = list(design.users[design.bit[output]])
            if not sinks:
                errors.append(f"{gearbox}.{output[1]} drives nothing")
            for sink in sinks:
                cell = design.cells[sink[0]]
                if cell["type"] != "TRELLIS_FF" or sink[1] not in DATA_PINS:
                    errors.append(f"{gearbox}.{output[1]} drives {sink[0]}.{sink[1]}, which is no register data "
                                  "input that this check times")
                    continue
                capture_domain, capture_fast, capture_slow = clock(sink[0])
                if capture_domain != domain:
                    errors.append(f"{gearbox}.{output[1]} is captured by {sink[0]} on another clock")
                    continue
                if (output, sink) not in interconnect:
                    raise CheckError(f"sdf: no routed delay from {gearbox}.{output[1]} to {sink[0]}.{sink[1]}")
                wire = interconnect[output, sink]
                hold = max([entry[3] for entry in checks.get(sink[0], []) if entry[0] == sink[1]]
                           + [figure[2] for figure in hold_check.pin_figures(holds, "SLOGICB", sink[1],
                                                                             "hold figure")])
                low = limits["gearbox"][0]
                slack = (launch_fast + low + wire[0] - capture_fast - hold - io_skew,
                         launch_slow + low + wire[1] - capture_slow - hold - io_skew)
                transfers.append((min(slack), slack, output, sink, wire, hold))
    if not transfers:
        raise CheckError("no IDDRX2F output reaches a register")
    transfers.sort(key=lambda item: item[0])
    fast, slow = (min(item[1][corner] for item in transfers) for corner in (0, 1))
    violations = [item for item in transfers if item[0] < 0]
    print("| IDDRX2F | Transfers | Worst hold slack fast / slow (ns) | Violations |")
    print("|---|---|---|---|")
    print(f"| {len(gearboxes)} | {len(transfers)} | {fast / 1000:.3f} / {slow / 1000:.3f} | {len(violations)} |")
    print()
    for number, (_, slack, output, sink, wire, hold) in enumerate(transfers[:list_count]):
        corner = 0 if slack[0] <= slack[1] else 1
        print(f"gearbox hold {number + 1}: {('fast', 'slow')[corner]} delays, slack {slack[corner] / 1000:.3f} ns")
        print(f"    {output[0]}.{output[1]} to {sink[0]}.{sink[1]}, routed {wire[corner] / 1000:.3f} ns, "
              f"hold {hold / 1000:.3f} ns")
    if list_count:
        print()

    print(f"figures: recovery {limits['recovery'] / 1000:.3f} ns and removal {limits['removal'] / 1000:.3f} ns "
          f"(database LSR setup and hold), IDDRX2F clock to output {limits['gearbox'][0] / 1000:.3f} ns (database), "
          f"skew {skew / 1000:.3f} ns between fabric registers and {io_skew / 1000:.3f} ns from a gearbox "
          "(assumed)")

    for kind in ("recovery", "removal"):
        if failures[kind]:
            slack, row = failures[kind][0]
            count = len({item[1][1] for item in failures[kind]})
            errors.append(f"{kind} violated at {count} register(s), worst {row[1]}.LSR on {names[row[0]]}, "
                          f"slack {slack / 1000:.3f} ns")
    if violations:
        worst = violations[0]
        errors.append(f"IDDRX2F hold violated at {len(violations)} transfer(s), worst {worst[2][0]}.{worst[2][1]} "
                      f"to {worst[3][0]}.{worst[3][1]}, slack {worst[0] / 1000:.3f} ns")
    return errors, len(released), len(stages), len(transfers)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("routed", help="routed design written by nextpnr --write")
    parser.add_argument("report", help="nextpnr --report output of the same run")
    parser.add_argument("sdf", help="nextpnr --sdf of the same routed design")
    parser.add_argument("--database", default=hold_check.DATABASE_DEFAULT, help="Trellis cells.json of the speed grade")
    parser.add_argument("--skew", type=float, default=SKEW_DEFAULT, metavar="NS",
                        help="clock skew between two fabric registers of one clock")
    parser.add_argument("--io-skew", type=float, default=IO_SKEW_DEFAULT, metavar="NS",
                        help="clock skew between a gearbox and a fabric register of its clock")
    parser.add_argument("--list", type=int, default=1, metavar="N", help="print the N worst paths of each check")
    arguments = parser.parse_args()
    try:
        errors, checked, stages, transfers = check(arguments.routed, arguments.report, arguments.sdf,
                                                   arguments.database, arguments.skew, arguments.io_skew,
                                                   arguments.list)
    except CheckError as error:
        print(f"reset_timing: error: {error}", file=sys.stderr)
        return 1
    except (KeyError, TypeError, IndexError, ValueError, ZeroDivisionError) as error:
        print(f"reset_timing: error: an input has an unexpected form ({error!r})", file=sys.stderr)
        return 1
    if errors:
        for error in errors:
            print(f"reset_timing: error: {error}")
        print(f"reset_timing: FAIL, {len(errors)} error(s)")
        return 1
    print(f"reset_timing: pass, recovery and removal met at {checked} reset registers, {stages} synchronizer "
          f"stages released asynchronously, hold met on {transfers} IDDRX2F transfers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
