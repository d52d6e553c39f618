#!/usr/bin/env python3
"""Plant faults in copies of a routed design and its report; cdc_delays.py must reject each one."""
import copy
import json
import os
import subprocess
import sys

REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
CHECK = os.path.join(REPOSITORY, "scripts", "cdc_delays.py")


def run(routed, report):
    result = subprocess.run([sys.executable, CHECK, routed, report], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def write(path, data):
    with open(path, "w") as handle:
        json.dump(data, handle)


def cell_by_prefix(cells, prefix, kind="TRELLIS_FF"):
    names = sorted(name for name, cell in cells.items() if name.startswith(prefix) and cell["type"] == kind)
    if not names:
        sys.exit(f"plant: no {kind} named {prefix}* in the routed design")
    return names[0]


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: plant.py ROUTED.json REPORT.json OUTPUT_DIR")
    routed_path, report_path, out = sys.argv[1:]
    os.makedirs(out, exist_ok=True)
    with open(routed_path) as handle:
        design = json.load(handle)
    with open(report_path) as handle:
        report = json.load(handle)
    cells = design["modules"]["top"]["cells"]
    next_bit = 1 + max(bit for cell in cells.values() for bits in cell["connections"].values()
                       for bit in bits if not isinstance(bit, str))

    baseline_code, baseline = run(routed_path, report_path)
    plants = []

    # a register of the batch manager samples an rx_clk register directly
    planted = copy.deepcopy(design)
    planted_cells = planted["modules"]["top"]["cells"]
    source = cell_by_prefix(planted_cells, "ingress.core.credit_base")
    victim = next(name for name in sorted(planted_cells)
                  if name.startswith("core.manager.registers.") and planted_cells[name]["type"] == "TRELLIS_FF"
                  and "M" in planted_cells[name]["connections"])
    planted_cells[victim]["connections"]["M"] = list(planted_cells[source]["connections"]["Q"])
    path = os.path.join(out, "unlisted_routed.json")
    write(path, planted)
    plants.append(("unlisted crossing", path, report_path,
                   "unlisted crossing rx_clk -> core_clk: 1 path(s) into core.manager.registers."))
    del planted, planted_cells

    # the reset pin cleared asynchronously into an ordinary register
    planted = copy.deepcopy(design)
    planted_cells = planted["modules"]["top"]["cells"]
    pad = planted_cells["rst_n$tr_io"]["connections"]["O"]
    planted_cells[victim]["parameters"]["SRMODE"] = "ASYNC"
    planted_cells[victim]["connections"]["LSR"] = list(pad)
    path = os.path.join(out, "async_reset_routed.json")
    write(path, planted)
    plants.append(("asynchronous reset of a register that is no synchronizer", path, report_path,
                   "does not reach a reset synchronizer"))
    del planted, planted_cells

    # a LUT between a Gray pointer and its synchronizer
    planted = copy.deepcopy(design)
    planted_cells = planted["modules"]["top"]["cells"]
    stage = cell_by_prefix(planted_cells, "egress.core.line_fifo.write_pointer_sync.stage0")
    port = "M" if "M" in planted_cells[stage]["connections"] else "DI"
    planted_cells["planted_lut"] = {"hide_name": 0, "type": "TRELLIS_COMB", "parameters": {}, "attributes": {},
                                    "port_directions": {"A": "input", "F": "output"},
                                    "connections": {"A": list(planted_cells[stage]["connections"][port]),
                                                    "F": [next_bit]}}
    planted_cells[stage]["connections"][port] = [next_bit]
    path = os.path.join(out, "gray_lut_routed.json")
    write(path, planted)
    plants.append(("Gray pointer through a LUT", path, report_path, "Gray code must go flop to flop"))
    del planted, planted_cells

    # the status pin synchronizer renamed, so its row has no path
    old = cell_by_prefix(cells, "egress.core.status_rx.pin_sync.stage0")
    new = old.replace("pin_sync.stage0", "pin_sample")
    planted = copy.deepcopy(design)
    planted_cells = planted["modules"]["top"]["cells"]
    planted_cells[new] = planted_cells.pop(old)
    planted_report = copy.deepcopy(report)
    for entry in planted_report["detailed_net_timings"]:
        if entry["driver"] == old:
            entry["driver"] = new
        for endpoint in entry["endpoints"]:
            if endpoint["cell"] == old:
                endpoint["cell"] = new
    routed_copy = os.path.join(out, "empty_row_routed.json")
    report_copy = os.path.join(out, "empty_row_report.json")
    write(routed_copy, planted)
    write(report_copy, planted_report)
    plants.append(("listed crossing with no path", routed_copy, report_copy,
                   "row 'pin -> tx_clk: egress status pair' has no path"))
    del planted, planted_cells, planted_report

    # one bit of the frame buffer's write pointer routed far too slow
    planted_report = copy.deepcopy(report)
    raised = None
    for entry in planted_report["detailed_net_timings"]:
        for endpoint in entry["endpoints"]:
            if raised is None and endpoint["cell"].startswith("ingress.core.buffer.write_pointer_sync.stage0"):
                endpoint["delay"] = [9.0, 9.1]
                raised = endpoint["cell"]
    if raised is None:
        sys.exit("plant: no write pointer synchronizer of the frame buffer in the report")
    path = os.path.join(out, "slow_report.json")
    write(path, planted_report)
    plants.append(("delay over its bound", routed_path, path,
                   "bound exceeded: Gray code ingress.core.buffer.write_pointer_sync.stage0"))
    del planted_report

    # the per-sink delays missing, the report cut short, the design missing
    planted_report = {key: value for key, value in report.items() if key != "detailed_net_timings"}
    path = os.path.join(out, "no_section_report.json")
    write(path, planted_report)
    plants.append(("report section missing", routed_path, path, "no detailed_net_timings section"))

    path = os.path.join(out, "cut_report.json")
    with open(report_path) as handle:
        text = handle.read()
    with open(path, "w") as handle:
        handle.write(text[:len(text) // 2])
    plants.append(("report cut short", routed_path, path, "cannot read report"))

    plants.append(("routed design missing", os.path.join(out, "missing_routed.json"), report_path,
                   "cannot read routed design"))

    print(f"baseline: exit {baseline_code}")
    failures = 0
    for name, routed_copy, report_copy, expected in plants:
        code, output = run(routed_copy, report_copy)
        caught = code != 0 and expected in output and expected not in baseline
        failures += not caught
        line = next((line for line in output.splitlines() if expected in line), "")
        print(f"{'caught' if caught else 'MISSED'}: {name}: exit {code}: {line.strip()[:160]}")
    if failures:
        print(f"plant: {failures} of {len(plants)} planted faults were not caught")
        return 1
    print(f"plant: all {len(plants)} planted faults caught")
    return 0


if __name__ == "__main__":
    sys.exit(main())
