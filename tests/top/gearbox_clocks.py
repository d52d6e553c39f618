#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

# only the clock path between the pins and the gearboxes matters, so every
# other file is read as a box
OPENED = ("irbid_top.v", "ing_link.v", "egr_link.v")

# (cells, port) that must each be driven by the divider output of their link
GEARBOXES = {"IDDRX2F": 8, "ODDRX2F": 11}

# faults planted in a copy of the RTL: file, text, replacement
PLANTS = [
    ("ing_link.v", ".SCLK    (rx_clk),", ".SCLK    (core_clk),"),
    ("ing_link.v", ".SCLK    (rx_clk),", ".SCLK    (rx_eclk),"),
    ("egr_link.v", ".SCLK (tx_clk),\n                .ECLK (eclk),", ".SCLK (~tx_clk),\n                .ECLK (eclk),"),
    ("egr_link.v", "        .SCLK (tx_clk),\n        .ECLK (eclk),\n        .RST  (divider_reset),\n        .Q    (tx_clk_pin)",
     "        .SCLK (core_clk),\n        .ECLK (eclk),\n        .RST  (divider_reset),\n        .Q    (tx_clk_pin)"),
    ("ing_link.v", ".ECLK    (rx_eclk),", ".ECLK    (rx_clk_pin),"),
]


def netlist(rtl_dir, out_dir):
    json_path = os.path.join(out_dir, "links.json")
    sources = sorted(glob.glob(os.path.join(rtl_dir, "*.v")))
    opened = [path for path in sources if os.path.basename(path) in OPENED]
    if len(opened) != len(OPENED):
        raise RuntimeError("%s not all in %s" % (", ".join(OPENED), rtl_dir))
    text = ""
    for path in opened:
        with open(path) as handle:
            text += handle.read()
    boxed = []
    for path in sources:
        if path in opened:
            continue
        with open(path) as handle:
            names = re.findall(r"^module\s+(\w+)", handle.read(), re.M)
        if any(re.search(r"\b%s\b" % name, text) for name in names):
            boxed.append(path)
    script = ("read_verilog -lib +/ecp5/cells_bb.v; read_verilog -lib %s; read_verilog %s; hierarchy -top irbid_top; "
              "proc; flatten; opt_clean -purge; write_json %s" % (" ".join(boxed), " ".join(opened), json_path))
    result = subprocess.run(["yosys", "-q", "-l", os.path.join(out_dir, "yosys.log"), "-p", script],
                            capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(json_path):
        raise RuntimeError("yosys failed: %s" % (result.stderr.strip() or result.stdout.strip())[-2000:])
    with open(json_path) as handle:
        return json.load(handle)["modules"]["irbid_top"]


def check(module):
    cells = module["cells"]
    dividers = {name: cell for name, cell in cells.items() if cell["type"] == "CLKDIVF"}
    syncs = {name: cell for name, cell in cells.items() if cell["type"] == "ECLKSYNCB"}
    problems = []
    if len(dividers) != 2:
        problems.append("%d CLKDIVF cells, expected 2" % len(dividers))
    counts = dict.fromkeys(GEARBOXES, 0)
    for name, cell in sorted(cells.items()):
        if cell["type"] not in GEARBOXES:
            continue
        counts[cell["type"]] += 1
        sclk = cell["connections"].get("SCLK")
        eclk = cell["connections"].get("ECLK")
        divider = [d for d, c in dividers.items() if c["connections"].get("CLKI") == eclk]
        if len(divider) != 1:
            problems.append("%s: ECLK %s feeds no single CLKDIVF" % (name, eclk))
            continue
        if sclk != dividers[divider[0]]["connections"].get("CDIVX"):
            problems.append("%s: SCLK %s is not the CDIVX output of %s" % (name, sclk, divider[0]))
        if not any(s["connections"].get("ECLKO") == eclk for s in syncs.values()):
            problems.append("%s: ECLK %s does not come from an ECLKSYNCB" % (name, eclk))
    for kind, expected in GEARBOXES.items():
        if counts[kind] != expected:
            problems.append("%d %s cells, expected %d" % (counts[kind], kind, expected))
    return problems, sum(counts.values())


def run(rtl_dir, out_dir):
    os.makedirs(out_dir, exist_ok=True)
    try:
        problems, checked = check(netlist(rtl_dir, out_dir))
    except (RuntimeError, OSError, KeyError, ValueError) as error:
        return ["cannot check: %s" % error], 0
    return problems, checked


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"))
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "gearbox"))
    parser.add_argument("--selftest", action="store_true", help="plant each fault in a copy and expect a failure")
    args = parser.parse_args()

    if not args.selftest:
        problems, checked = run(args.rtl, args.out)
        for line in problems:
            print("FAIL %s" % line)
        if not problems:
            print("PASS %d gearboxes clocked by their CLKDIVF" % checked)
        print("%d passed, %d failed" % (0 if problems else 1, 1 if problems else 0))
        return 1 if problems else 0

    os.makedirs(args.out, exist_ok=True)
    caught = missed = 0
    for index, (name, text, replacement) in enumerate(PLANTS):
        scratch = tempfile.mkdtemp(prefix="plant%d_" % index, dir=os.path.join(args.out))
        shutil.copytree(args.rtl, os.path.join(scratch, "rtl"))
        path = os.path.join(scratch, "rtl", name)
        with open(path) as handle:
            source = handle.read()
        if source.count(text) != 1:
            print("FAIL plant %d: the text to replace occurs %d times in %s" % (index, source.count(text), name))
            missed += 1
            continue
        with open(path, "w") as handle:
            handle.write(source.replace(text, replacement))
        problems, _ = run(os.path.join(scratch, "rtl"), scratch)
        if problems and not problems[0].startswith("cannot check"):
            print("PASS plant %d in %s caught: %s" % (index, name, problems[0]))
            caught += 1
            shutil.rmtree(scratch)
        else:
            print("FAIL plant %d in %s not caught, see %s" % (index, name, scratch))
            missed += 1
    print("%d passed, %d failed" % (caught, missed))
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
