#!/usr/bin/env python3
"""Planted hold cases and planted inputs; hold_check.py must give each its own verdict."""
import json
import os
import subprocess
import sys

REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
CHECK = os.path.join(REPOSITORY, "scripts", "hold_check.py")
DATABASE = "/usr/local/share/trellis/database/ECP5/timing/speed_8/cells.json"


def case_files(out, case):
    folder = os.path.join(out, case)
    return {name: os.path.join(folder, file) for name, file in
            (("routed", "routed.json"), ("report", "report.json"), ("log", "route.log"), ("sdf", "routed.sdf"))}


def run(files, database=DATABASE):
    command = [sys.executable, CHECK, files["routed"], files["report"], files["log"], files["sdf"],
               "--database", database]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def read(path):
    with open(path) as handle:
        return handle.read()


def write(path, text):
    with open(path, "w") as handle:
        handle.write(text)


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

    # nextpnr's own verdict on the three cases
    expected_status = {"register_pair": 0, "late_capture": 0, "late_launch": 1}
    for case, status in expected_status.items():
        with open(os.path.join(out, case, "route.status")) as handle:
            found = int(handle.read().strip())
        ok = found == status
        print(f"{'as recorded' if ok else 'CHANGED'}: nextpnr exits {found} on {case}")
        missed += not ok

    clean = case_files(out, "register_pair")
    code, baseline = run(clean)
    expect("register pair on one clock passes", code, baseline, 0, "hold_check: pass")

    code, output = run(case_files(out, "late_capture"))
    expect("capture clock late through eight LUTs", code, output, 1,
           "hold violated at 1 endpoint(s), worst capture_TRELLIS_FF_Q.M")

    code, output = run(case_files(out, "late_launch"))
    expect("launch clock late, flagged only by nextpnr", code, output, 1,
           "nextpnr reports 1 hold violation(s)", absent="hold violated at")

    # a clock LUT whose output also depends on an unconnected input
    design = json.loads(read(case_files(out, "late_capture")["routed"]))
    design["modules"]["top"]["cells"]["delay[3].buffer"]["parameters"]["INITVAL"] = "0110011001100110"
    files = dict(case_files(out, "late_capture"), routed=os.path.join(plants_dir, "gated_clock_routed.json"))
    write(files["routed"], json.dumps(design))
    code, output = run(files)
    expect("clock through a LUT that is no buffer", code, output, 1, "which is no buffer or inverter")

    sdf = read(clean["sdf"])
    planted = {
        "sdf missing": (dict(clean, sdf=os.path.join(plants_dir, "absent.sdf")), None, "cannot read sdf"),
        "sdf with a line of unknown form": (dict(clean, sdf=os.path.join(plants_dir, "unknown_line.sdf")),
                                            sdf.replace("(CELL\n", "(CELL\n    (INSTANCE_PATH x)\n", 1),
                                            "cannot parse '(INSTANCE_PATH x)'"),
        "sdf cut short": (dict(clean, sdf=os.path.join(plants_dir, "cut.sdf")),
                          "\n".join(sdf.splitlines()[:len(sdf.splitlines()) // 2]) + "\n",
                          "parentheses do not balance"),
        "sdf without the data net's delay": (
            dict(clean, sdf=os.path.join(plants_dir, "no_data_delay.sdf")),
            "\n".join(line for line in sdf.splitlines()
                      if "launch_TRELLIS_FF_Q/Q capture_TRELLIS_FF_Q/M" not in line) + "\n",
            "no routed delay from launch_TRELLIS_FF_Q.Q to capture_TRELLIS_FF_Q.M"),
    }
    log = read(clean["log"])
    planted["route log missing"] = (dict(clean, log=os.path.join(plants_dir, "absent.log")), None,
                                    "cannot read route log")
    planted["route log without the timing report"] = (
        dict(clean, log=os.path.join(plants_dir, "no_timing.log")),
        log[:log.index("Info: Routing complete.")] + "Info: Routing complete.\n",
        "no timing report after routing")
    report = json.loads(read(clean["report"]))
    planted["report without detailed_net_timings"] = (
        dict(clean, report=os.path.join(plants_dir, "no_details.json")),
        json.dumps({key: value for key, value in report.items() if key != "detailed_net_timings"}),
        "no detailed_net_timings section")
    extra = json.loads(read(clean["report"]))
    for entry in extra["detailed_net_timings"]:
        if entry["net"] == "launch":
            entry["endpoints"].append({"cell": "launch_TRELLIS_FF_Q", "port": "M", "event": entry["event"],
                                       "delay": [0.0, 0.0]})
    planted["report timing an endpoint the walk does not reach"] = (
        dict(clean, report=os.path.join(plants_dir, "extra_endpoint.json")), json.dumps(extra),
        "have no checked path, e.g. launch_TRELLIS_FF_Q.M")
    planted["routed design missing"] = (dict(clean, routed=os.path.join(plants_dir, "absent.json")), None,
                                        "cannot read routed design")
    for title, (files, text, message) in planted.items():
        for key, path in files.items():
            if path.startswith(plants_dir) and text is not None:
                write(path, text)
        code, output = run(files)
        expect(title, code, output, 1, message)

    database = json.loads(read(DATABASE))
    database["SLOGICB"] = [entry for entry in database["SLOGICB"]
                           if not (entry["type"] == "SetupHold" and entry["pin"] in ("M0", "M1"))]
    path = os.path.join(plants_dir, "cells_without_m.json")
    write(path, json.dumps(database))
    code, output = run(clean, database=path)
    expect("database without the hold of the M input", code, output, 1, "no hold figure for SLOGICB pin M")
    code, output = run(clean, database=os.path.join(plants_dir, "absent_cells.json"))
    expect("database missing", code, output, 1, "cannot read Trellis cell database")

    if missed:
        print(f"hold self-test: FAIL, {missed} plant(s) not caught or cases changed")
        return 1
    print("hold self-test: pass, every plant caught")
    return 0


if __name__ == "__main__":
    sys.exit(main())
