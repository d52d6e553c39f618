#!/usr/bin/env python3
"""Summarize a nextpnr report and log as Markdown: utilization, clocks, worst paths."""
import json
import re
import sys

KEEP = ["TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "EHXPLLL",
        "TRELLIS_IO", "IOLOGIC", "SIOLOGIC", "CLKDIVF", "ECLKSYNCB", "DCCA"]


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: pnr_summary.py REPORT.json NEXTPNR.log")
    with open(sys.argv[1]) as handle:
        report = json.load(handle)
    with open(sys.argv[2], errors="replace") as handle:
        log = handle.read()
    if "fmax" not in report or not report["fmax"]:
        sys.exit("pnr_summary: no clock results in " + sys.argv[1])

    print("| Resource | Used | Device |")
    print("|---|---|---|")
    for name in KEEP:
        if name in report.get("utilization", {}):
            entry = report["utilization"][name]
            print(f"| {name} | {entry['used']:,} | {entry['available']:,} |")
    print()

    print("| Clock | Achieved (MHz) | Constraint (MHz) | Met |")
    print("|---|---|---|---|")
    for clock, entry in sorted(report["fmax"].items()):
        met = "yes" if entry["achieved"] >= entry["constraint"] else "no"
        print(f"| {clock} | {entry['achieved']:.2f} | {entry['constraint']:.2f} | {met} |")
    print()

    final = re.findall(r"^(?:Info|ERROR): Max frequency for clock.*$", log, re.M)
    if final:
        print("```")
        for line in final[-len(report["fmax"]):]:
            print(line)
        print("```")
        print()

    for path in report.get("critical_paths", []):
        segments = path["path"]
        total = sum(segment["delay"] for segment in segments)
        logic = total - sum(segment["delay"] for segment in segments if segment["type"] == "routing")
        routing = sum(segment["delay"] for segment in segments if segment["type"] == "routing")
        start = segments[0]["from"]["cell"] if segments else "?"
        end = segments[-1]["to"]["cell"] if segments else "?"
        print(f"- {path['from']} to {path['to']}: {total:.2f} ns ({logic:.2f} logic, "
              f"{routing:.2f} routing), from `{start[:90]}` to `{end[:90]}`")


if __name__ == "__main__":
    main()
