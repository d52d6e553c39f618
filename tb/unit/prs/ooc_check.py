#!/usr/bin/env python3
import argparse
import json
import re
import sys

FREQUENCY = re.compile(r"Max frequency for clock '([^']+)': ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)")


def cell_count(log, cell):
    # the last statistics block of the synthesis log is the final netlist
    blocks = log.split("Printing statistics")
    if len(blocks) < 2:
        raise ValueError("no statistics in the synthesis log")
    match = re.findall(r"^\s+(\d+)\s+%s\s*$" % cell, blocks[-1], re.M)
    return int(match[-1]) if match else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("unit")
    parser.add_argument("--yosys-log", required=True)
    parser.add_argument("--nextpnr-log", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--target", type=float, required=True)
    parser.add_argument("--mult", type=int, required=True)
    parser.add_argument("--ebr", type=int, required=True)
    args = parser.parse_args()

    problems = []
    with open(args.yosys_log) as handle:
        synthesis = handle.read()
    with open(args.nextpnr_log) as handle:
        placement = handle.read()
    with open(args.report) as handle:
        report = json.load(handle)

    mult = cell_count(synthesis, "MULT18X18D")
    ebr = cell_count(synthesis, "DP16KD") + cell_count(synthesis, "PDPW16KD")
    if mult != args.mult:
        problems.append("%d MULT18X18D mapped, expected %d" % (mult, args.mult))
    if ebr != args.ebr:
        problems.append("%d EBR mapped, expected %d" % (ebr, args.ebr))

    # the last line for each clock is the one after routing
    found = {}
    for clock, achieved, verdict, target in FREQUENCY.findall(placement):
        found[clock] = (float(achieved), verdict, float(target))
    if not found:
        problems.append("no Max frequency line in the nextpnr log")
    for clock, (achieved, verdict, target) in sorted(found.items()):
        print("%s: clock %s %.2f MHz at a %.2f MHz target" % (args.unit, clock, achieved, target))
        if verdict != "PASS" or achieved < args.target or target < args.target:
            problems.append("clock %s reaches %.2f MHz, needs %.2f" % (clock, achieved, args.target))

    utilisation = report.get("utilization")
    if not utilisation:
        problems.append("no utilization section in the report")
    else:
        for cell in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D"):
            if cell not in utilisation:
                problems.append("report lacks %s" % cell)
            else:
                print("%s: %s %d" % (args.unit, cell, utilisation[cell]["used"]))
    print("%s: LUT4 %d in synthesis" % (args.unit, cell_count(synthesis, "LUT4")))

    for problem in problems:
        print("FAIL %s: %s" % (args.unit, problem))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
