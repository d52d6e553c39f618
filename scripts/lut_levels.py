#!/usr/bin/env python3
"""LUT levels ahead of every flip-flop input of a flattened synth_ecp5 netlist.

A LUT4, a carry cell entered from outside its chain and a LUT RAM read each count one
level. PFUMX and L6MUX21 count none because they widen a LUT, and a carry-in counts none.
"""

import argparse
import json
import sys
from collections import defaultdict

LEVEL = {"LUT4": 1, "PFUMX": 0, "L6MUX21": 0, "CCU2C": 1, "TRELLIS_DPR16X4": 1}
ENDPOINT_PINS = {"TRELLIS_FF": ("DI", "M", "CE", "LSR")}


def fail(message):
    print(f"lut_levels: {message}", file=sys.stderr)
    sys.exit(2)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--show", type=int, default=10, help="deepest endpoints to list")
    parser.add_argument("--max", type=int, help="fail when any endpoint is deeper")
    parser.add_argument("--clock", help="only flip-flops clocked by this net")
    parser.add_argument("--source", action="append", default=[],
                        help="further cell type whose outputs start a path, such as an I/O register")
    parser.add_argument("--under", help="count only flip-flops whose cell name begins with this")
    args = parser.parse_args()

    try:
        with open(args.netlist) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {args.netlist}: {error}")
    module = design.get("modules", {}).get(args.top)
    if module is None:
        fail(f"no module {args.top} in {args.netlist}")

    clock_bit = None
    if args.clock is not None:
        net = module.get("netnames", {}).get(args.clock)
        if net is None or not isinstance(net["bits"][0], int):
            fail(f"no clock net {args.clock} in {args.top}")
        clock_bit = net["bits"][0]

    # driver of every net bit
    sources = {"DP16KD", "MULT18X18D"} | set(args.source)
    driver = {}
    sinks = []
    for name, cell in module["cells"].items():
        kind = cell["type"]
        if kind == "$scopeinfo":
            continue
        if kind not in LEVEL and kind not in ENDPOINT_PINS and kind not in sources:
            fail(f"cell {name} has unsupported type {kind}")
        directions = cell.get("port_directions")
        if directions is None:
            fail(f"cell {name} has no port directions")
        for port, bits in cell["connections"].items():
            if directions.get(port) == "output":
                for bit in bits:
                    if isinstance(bit, int):
                        driver[bit] = (name, port)
        if kind in ENDPOINT_PINS and (clock_bit is None or cell["connections"].get("CLK") == [clock_bit]) \
                and (args.under is None or name.startswith(args.under)):
            for port in ENDPOINT_PINS[kind]:
                for bit in cell["connections"].get(port, []):
                    if isinstance(bit, int):
                        sinks.append((name, port, bit))

    cells = module["cells"]
    memo = {}
    trace = {}

    def depth(bit, stack):
        if bit in memo:
            return memo[bit]
        source = driver.get(bit)
        if source is None:
            memo[bit] = 0
            trace[bit] = None
            return 0
        name, port = source
        cell = cells[name]
        kind = cell["type"]
        if kind not in LEVEL:
            memo[bit] = 0
            trace[bit] = None
            return 0
        if bit in stack:
            fail(f"combinational loop through {name}")
        stack.add(bit)
        best, best_bit = 0, None
        directions = cell["port_directions"]
        for in_port, bits in cell["connections"].items():
            if directions.get(in_port) != "input":
                continue
            if kind == "TRELLIS_DPR16X4" and in_port != "RAD":
                continue
            step = 0 if (kind == "CCU2C" and in_port == "CIN") else LEVEL[kind]
            if kind == "CCU2C" and port == "S0" and in_port.endswith("1"):
                continue
            for in_bit in bits:
                if not isinstance(in_bit, int):
                    continue
                value = depth(in_bit, stack) + step
                if value > best:
                    best, best_bit = value, in_bit
        stack.discard(bit)
        if best_bit is None:
            best = LEVEL[kind]
        memo[bit] = best
        trace[bit] = best_bit
        return best

    sys.setrecursionlimit(100000)
    results = []
    for name, port, bit in sinks:
        results.append((depth(bit, set()), name, port, bit))
    if not results:
        fail("no flip-flop inputs found" + (f" under {args.under}" if args.under else ""))
    results.sort(key=lambda item: -item[0])

    histogram = defaultdict(int)
    for level, _, _, _ in results:
        histogram[level] += 1
    print("levels  endpoints")
    for level in sorted(histogram, reverse=True):
        print(f"{level:6d}  {histogram[level]}")

    print()
    for level, name, port, bit in results[:args.show]:
        path = []
        current = bit
        while current is not None and current in driver:
            cell_name, _ = driver[current]
            if cells[cell_name]["type"] not in LEVEL:
                path.append(cell_name)
                break
            path.append(cell_name)
            current = trace.get(current)
        print(f"{level} levels to {name}.{port}")
        for cell_name in reversed(path):
            print(f"    {cells[cell_name]['type']:16s} {cell_name}")

    worst = results[0][0]
    if args.max is not None and worst > args.max:
        print(f"lut_levels: {worst} levels, limit {args.max}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
