#!/usr/bin/env python3
"""Checks an out-of-context nextpnr run of sdr_stage against its clock targets and budget."""
import json
import re
import sys

TARGETS = {"core_clk": 120.0, "sdram_clk": 166.67}
BUDGET = {"comb": 6000, "ebr": 16}


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: ooc_check.py NEXTPNR_LOG REPORT_JSON")
    log = open(sys.argv[1]).read()
    found = {}
    for name, fmax in re.findall(r"Max frequency for clock\s+'([^']+)': ([0-9.]+) MHz", log):
        found[name] = float(fmax)
    failures = 0
    for name, target in TARGETS.items():
        if name not in found:
            print(f"{name}: no Max frequency line in the log")
            failures += 1
            continue
        ok = found[name] >= target
        failures += not ok
        print(f"{name}: {found[name]:.2f} MHz against {target:.2f} MHz, {'met' if ok else 'missed'}")

    report = json.load(open(sys.argv[2]))
    used = {key: value["used"] for key, value in report["utilization"].items()}
    for key in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D", "TRELLIS_RAMW"):
        if key not in used:
            print(f"{key}: missing from the report")
            failures += 1
    if failures == 0:
        print(f"TRELLIS_COMB {used['TRELLIS_COMB']}, TRELLIS_FF {used['TRELLIS_FF']}, DP16KD {used['DP16KD']}, "
              f"MULT18X18D {used['MULT18X18D']}, TRELLIS_RAMW {used['TRELLIS_RAMW']}")
        if used["TRELLIS_COMB"] > BUDGET["comb"]:
            print(f"TRELLIS_COMB over the budget of {BUDGET['comb']}")
            failures += 1
        if used["DP16KD"] > BUDGET["ebr"]:
            print(f"DP16KD over the budget of {BUDGET['ebr']}")
            failures += 1
    print(f"{0 if failures else 1} passed, {failures} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
