#!/usr/bin/env python3
"""Compare the synthesized top level's ports with the frozen port list."""
import json
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_top_ports.py NETLIST.json PORTS.txt")
    netlist_path, ports_path = sys.argv[1:]
    with open(netlist_path) as handle:
        modules = json.load(handle)["modules"]
    tops = [name for name, module in modules.items()
            if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        sys.exit(f"check_top_ports: FAIL: expected one top module, found {tops}")
    actual = {name: (port["direction"], len(port["bits"]))
              for name, port in modules[tops[0]]["ports"].items()}

    expected = {}
    with open(ports_path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            fields = line.split()
            if len(fields) != 6:
                sys.exit(f"check_top_ports: FAIL: {ports_path}:{number}: cannot parse")
            direction = {"in": "input", "out": "output", "inout": "inout"}.get(fields[1])
            if direction is None:
                sys.exit(f"check_top_ports: FAIL: {ports_path}:{number}: bad direction")
            expected[fields[0]] = (direction, int(fields[2]))

    faults = []
    for name in sorted(set(expected) | set(actual)):
        if name not in actual:
            faults.append(f"port {name} missing from {tops[0]}")
        elif name not in expected:
            faults.append(f"port {name} of {tops[0]} is not in the port list")
        elif actual[name] != expected[name]:
            faults.append(f"port {name} is {actual[name]}, the port list says {expected[name]}")
    for fault in faults:
        print(f"check_top_ports: FAIL: {fault}")
    if faults:
        sys.exit(1)
    print(f"check_top_ports: PASS, {len(actual)} ports of {tops[0]} match {ports_path}")


if __name__ == "__main__":
    main()
