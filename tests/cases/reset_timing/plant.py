#!/usr/bin/env python3
"""Planted reset and gearbox cases and planted inputs; reset_timing.py must give each its own verdict."""
import json
import os
import re
import subprocess
import sys

REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
CHECK = os.path.join(REPOSITORY, "scripts", "reset_timing.py")
DATABASE = "/usr/local/share/trellis/database/ECP5/timing/speed_8/cells.json"


def case_files(out, case):
    folder = os.path.join(out, case)
    return {name: os.path.join(folder, file) for name, file in
            (("routed", "routed.json"), ("report", "report.json"), ("sdf", "routed.sdf"))}


def run(files, database=DATABASE):
    command = [sys.executable, CHECK, files["routed"], files["report"], files["sdf"], "--database", database]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def read(path):
    with open(path) as handle:
        return handle.read()


def write(path, text):
    with open(path, "w") as handle:
        handle.write(text)


def escape(name):
    # nextpnr escapes every character of a name but letters, digits, underscores, dots and slashes
    return re.sub(r"([^A-Za-z0-9_./])", r"\\\1", name)


def raise_delay(sdf, source, sink, extra):
    """The sdf with the routed delay from source to sink (cell, pin) raised by extra ps."""
    pattern = re.compile(r"(\(INTERCONNECT " + re.escape(f"{escape(source[0])}/{source[1]}") + " "
                         + re.escape(f"{escape(sink[0])}/{sink[1]}") + r")((?: \([\d:]+\))+)\)")
    match = pattern.search(sdf)
    if not match:
        raise SystemExit(f"plant: no routed delay from {source} to {sink} in the sdf")
    delays = re.sub(r"\d+", lambda value: str(int(value.group(0)) + extra), match.group(2))
    return sdf[:match.start()] + match.group(1) + delays + ")" + sdf[match.end():]


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: plant.py SELFTEST_DIR")
    out = sys.argv[1]
    plants_dir = os.path.join(out, "plants")
    os.makedirs(plants_dir, exist_ok=True)
    missed = 0

    def expect(title, code, output, status, message, absent=None):
        nonlocal missed
        ok = code == status and message in output and (absent is None or absent not in output)
        print(f"{'caught' if ok else 'MISSED'}: {title} (exit {code})")
        if not ok:
            missed += 1
            print("    " + "\n    ".join(output.strip().splitlines()[-12:]))

    # nextpnr's own verdict: it times LSR as a synchronous input, so it sees the late release as a missed
    # clock and misses the early one
    expected_status = {"reset_pair": 0, "late_release": 1, "late_clock": 0}
    for case, status in expected_status.items():
        with open(os.path.join(out, case, "route.status")) as handle:
            found = int(handle.read().strip())
        ok = found == status
        print(f"{'as recorded' if ok else 'CHANGED'}: nextpnr exits {found} on {case}")
        missed += not ok

    clean = case_files(out, "reset_pair")
    code, output = run(clean)
    expect("synchronized reset and one gearbox lane pass", code, output, 0, "reset_timing: pass")

    code, output = run(case_files(out, "late_release"))
    expect("release taken through forty LUTs", code, output, 1, "recovery violated at 4 register(s)",
           absent="removal violated")

    code, output = run(case_files(out, "late_clock"))
    expect("reset register clocked through eight LUTs", code, output, 1, "removal violated at 4 register(s)",
           absent="recovery violated")

    # names in the clean case
    design = json.loads(read(clean["routed"]))
    cells = design["modules"]["top"]["cells"]

    def bit(name, port):
        return cells[name]["connections"][port][0]

    synchronizer = sorted(name for name, cell in cells.items() if cell["type"] == "TRELLIS_FF"
                          and cell["parameters"].get("SRMODE") == "ASYNC" and name.startswith("sync"))
    first = [name for name in synchronizer if [bit("$PACKER_GND", "F")] in
             (cells[name]["connections"].get("DI"), cells[name]["connections"].get("M"))]
    later = [name for name in synchronizer if name not in first]
    counter = sorted(name for name, cell in cells.items() if cell["type"] == "TRELLIS_FF"
                     and cell["parameters"].get("SRMODE") == "ASYNC" and name not in synchronizer)
    captures = sorted(name for name, cell in cells.items() if name.startswith("lane.bits"))
    if len(first) != 1 or len(later) != 1 or len(counter) != 4 or len(captures) != 4:
        sys.exit("plant: the clean case no longer has a two-flop synchronizer, four reset registers and four "
                 "gearbox captures")
    first, later = first[0], later[0]

    sdf = read(clean["sdf"])
    gearbox = next(name for name, cell in cells.items() if cell["type"] == "IOLOGIC")
    capture = next(name for name in captures
                   if any(bit(name, "M") == bit(gearbox, f"RXDATA{index}") for index in range(4)))
    clock_buffer = next(name for name, cell in cells.items() if cell["type"] == "DCCA"
                        and cell["connections"]["CLKO"] == cells[capture]["connections"]["CLK"])
    files = dict(clean, sdf=os.path.join(plants_dir, "late_gearbox_capture.sdf"))
    write(files["sdf"], raise_delay(sdf, (clock_buffer, "CLKO"), (capture, "CLK"), 2500))
    code, output = run(files)
    expect("gearbox capture clock 2.5 ns late", code, output, 1, "IDDRX2F hold violated at 1 transfer(s)",
           absent="removal violated")

    source = next((name, port) for name, cell in cells.items() for port, bits in cell["connections"].items()
                  if bits == cells[later]["connections"]["LSR"] and cell["port_directions"].get(port) == "output")
    files = dict(clean, sdf=os.path.join(plants_dir, "late_stage_release.sdf"))
    write(files["sdf"], raise_delay(sdf, source, (later, "LSR"), 10000))
    code, output = run(files)
    expect("second synchronizer stage released 10 ns after the first", code, output, 1,
           "release spread of", absent="recovery violated")

    planted = json.loads(read(clean["routed"]))
    data_pin = "DI" if cells[later]["connections"].get("DI") else "M"
    planted["modules"]["top"]["cells"][later]["connections"][data_pin] = [bit(counter[0], "Q")]
    files = dict(clean, routed=os.path.join(plants_dir, "stage_from_logic.json"))
    write(files["routed"], json.dumps(planted))
    code, output = run(files)
    expect("second stage fed from logic", code, output, 1, f"{later} is released asynchronously")

    planted = json.loads(read(clean["routed"]))
    data_pin = "DI" if cells[counter[0]]["connections"].get("DI") else "M"
    planted["modules"]["top"]["cells"][counter[0]]["connections"][data_pin] = [bit(first, "Q")]
    files = dict(clean, routed=os.path.join(plants_dir, "first_stage_to_logic.json"))
    write(files["routed"], json.dumps(planted))
    code, output = run(files)
    expect("first stage feeding a counter register", code, output, 1,
           f"{first} is the first stage of a reset synchronizer and also drives {counter[0]}")

    planted = json.loads(read(clean["routed"]))
    for cell in planted["modules"]["top"]["cells"].values():
        if cell["parameters"].get("SRMODE") == "ASYNC":
            cell["parameters"]["SRMODE"] = "LSR_OVER_CE"
    files = dict(clean, routed=os.path.join(plants_dir, "no_async_reset.json"))
    write(files["routed"], json.dumps(planted))
    code, output = run(files)
    expect("no register with an asynchronous reset", code, output, 1, "no register with an asynchronous reset")

    planted = json.loads(read(clean["routed"]))
    planted["modules"]["top"]["cells"][gearbox]["parameters"]["IDDRXN.MODE"] = "NONE"
    files = dict(clean, routed=os.path.join(plants_dir, "no_gearbox.json"))
    write(files["routed"], json.dumps(planted))
    code, output = run(files)
    expect("no IDDRX2F", code, output, 1, "no IDDRX2F was found")

    report = json.loads(read(clean["report"]))
    files = dict(clean, report=os.path.join(plants_dir, "no_fmax.json"))
    write(files["report"], json.dumps({key: value for key, value in report.items() if key != "fmax"}))
    code, output = run(files)
    expect("report without fmax", code, output, 1, "no fmax section")

    files = dict(clean, sdf=os.path.join(plants_dir, "unknown_line.sdf"))
    write(files["sdf"], sdf.replace("(CELL\n", "(CELL\n    (RECREM x)\n", 1))
    code, output = run(files)
    expect("sdf with a line of unknown form", code, output, 1, "cannot parse '(RECREM x)'")

    files = dict(clean, sdf=os.path.join(plants_dir, "no_reset_delay.sdf"))
    write(files["sdf"], "\n".join(line for line in sdf.splitlines()
                                  if f"{escape(counter[0])}/LSR" not in line) + "\n")
    code, output = run(files)
    expect("sdf without the delay of the reset net", code, output, 1, f"to {counter[0]}.LSR")

    for title, path, message in (("sdf missing", "sdf", "cannot read sdf"),
                                 ("routed design missing", "routed", "cannot read routed design"),
                                 ("report missing", "report", "cannot read report")):
        code, output = run(dict(clean, **{path: os.path.join(plants_dir, "absent")}))
        expect(title, code, output, 1, message)

    database = json.loads(read(DATABASE))
    database["SLOGICB"] = [entry for entry in database["SLOGICB"]
                           if not (entry["type"] == "SetupHold" and entry["pin"] == "LSR")]
    path = os.path.join(plants_dir, "cells_without_lsr.json")
    write(path, json.dumps(database))
    code, output = run(clean, database=path)
    expect("database without the LSR figures", code, output, 1, "no setup and hold of SLOGICB pin LSR")

    database = json.loads(read(DATABASE))
    del database["IOLOGIC:MODE=IDDRX2F"]
    path = os.path.join(plants_dir, "cells_without_iddrx2f.json")
    write(path, json.dumps(database))
    code, output = run(clean, database=path)
    expect("database without the IDDRX2F figures", code, output, 1, "no CLK to RXDATA0..3 figures")

    if missed:
        print(f"reset timing self-test: FAIL, {missed} plant(s) not caught or cases changed")
        return 1
    print("reset timing self-test: pass, every plant caught")
    return 0


if __name__ == "__main__":
    sys.exit(main())
