#!/usr/bin/env python3
"""Planted seed folders and step records; release.py must pass the good ones and count every other as a miss."""
import json
import os
import shutil
import subprocess
import sys

REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(REPOSITORY, "scripts"))
import release  # noqa: E402

GOOD_NETLIST = os.path.join(REPOSITORY, "tests", "cases", "pins", "netlist_good.json")
MOVED_DIVIDER = ("egress.divider", "X126/Y46/CLKDIV1")

CLOCK_FIGURES = {"core_clk": 100.64, "sdram_clk": 154.44, "rx_clk": 168.98, "tx_clk": 167.03}


def write(path, text):
    with open(path, "w") as handle:
        handle.write(text)


def route_log():
    return "".join(f"Info: Max frequency for clock '$glbnet$clocks.{clock}': {mhz:.2f} MHz "
                   f"(PASS at {release.CLOCKS[clock]:.2f} MHz)\n" for clock, mhz in CLOCK_FIGURES.items())


def site_check(folder, netlist):
    # the routed-site step of make pnr, on a netlist in place of routed.json
    with open(os.path.join(folder, "sites.log"), "w") as log:
        result = subprocess.run([sys.executable, os.path.join(REPOSITORY, "scripts", "check_pins.py"),
                                 os.path.join(REPOSITORY, "constraints", "irbid.lpf"), "--netlist", netlist],
                                cwd=REPOSITORY, stdout=log, stderr=subprocess.STDOUT)
    write(os.path.join(folder, "sites.rc"), f"{result.returncode}\n")
    return result.returncode


def seed_folder(flow, seed, route_rc="0\n", sites="good"):
    folder = os.path.join(flow, f"seed{seed}")
    os.makedirs(folder)
    write(os.path.join(folder, "route.log"), route_log())
    if route_rc is not None:
        write(os.path.join(folder, "route.rc"), route_rc)
    write(os.path.join(folder, "irbid_top.bit"), "")
    write(os.path.join(folder, "placement.png"), "")
    if sites == "good":
        return site_check(folder, GOOD_NETLIST)
    if sites == "moved":
        with open(GOOD_NETLIST) as handle:
            design = json.load(handle)
        name, site = MOVED_DIVIDER
        design["modules"]["top"]["cells"][name]["attributes"]["NEXTPNR_BEL"] = site
        planted = os.path.join(folder, "routed.json")
        write(planted, json.dumps(design, indent=1))
        return site_check(folder, planted)
    if sites == "unreadable":
        write(os.path.join(folder, "sites.rc"), "\n")
    return None


def step(name, rc=0, text=""):
    return {"name": name, "rc": rc, "log": f"logs/{name}.log", "text": text}


def good_steps(seeds):
    steps = {
        "pnr": step("pnr"),
        "full_length": step("full_length", text="93 passed, 0 failed\n"),
        "gate": step("gate", text="162 passed, 0 failed\n"),
        "coverage": step("coverage", text="rtl line coverage 96.7%\n"),
        "parser_size": step("parser_size", text="All parsers: 19,684 LUT cells\n"),
    }
    for name in ("models", "pins", "reset_run", "frozen_ports"):
        steps[name] = step(name)
    for seed in seeds:
        for check in ("hold", "crossings", "reset"):
            steps[f"{check}_seed{seed}"] = step(f"{check}_seed{seed}")
    return steps


def seed_line(text, seed):
    for line in text.splitlines():
        if line.startswith(f"| {seed} |"):
            return line
    return ""


def verdicts(text):
    return "\n".join(line for line in text.splitlines()
                     if line.startswith(("| ", "place and route", "miss:", "release:")))


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: selftest.py SELFTEST_DIR")
    out = sys.argv[1]
    shutil.rmtree(out, ignore_errors=True)
    flow = os.path.join(out, "flow")
    failures = 0
    passes = 0

    def expect(title, ok, detail=""):
        nonlocal failures, passes
        print(f"{'caught' if ok else 'MISSED'}: {title}")
        if ok:
            passes += 1
        else:
            failures += 1
            if detail:
                print("    " + "\n    ".join(detail.strip().splitlines()))

    # planted seed folders
    good_code = seed_folder(flow, 1)
    seed_folder(flow, 2)
    moved_code = seed_folder(flow, 3, sites="moved")
    seed_folder(flow, 4, route_rc="1\n")
    seed_folder(flow, 5, route_rc=None)
    seed_folder(flow, 6, route_rc="\n")
    seed_folder(flow, 7, sites=None)
    seed_folder(flow, 8, sites="unreadable")
    expect("check_pins.py passes the good routed netlist", good_code == 0)
    with open(os.path.join(flow, "seed3", "sites.log")) as handle:
        expect(f"check_pins.py rejects {MOVED_DIVIDER[0]} moved to {MOVED_DIVIDER[1]}", moved_code == 1, handle.read())

    # each seed on its own
    plants = {
        3: "clock sites check exit code 1",
        4: "nextpnr exit code 1",
        5: "routing did not end (no route.rc)",
        6: "route.rc holds no exit code",
        7: "clock sites not checked (no sites.rc)",
        8: "sites.rc holds no exit code",
    }
    steps = good_steps(range(1, 9))
    for seed in (1, 2):
        result = release.seed_result(flow, seed, steps)
        expect(f"seed {seed} with every record good is met", not result["problems"], "; ".join(result["problems"]))
    for seed, message in plants.items():
        result = release.seed_result(flow, seed, steps)
        found = "; ".join(result["problems"])
        expect(f"seed {seed}: {message}", message in found, found or "met")

    # whole summaries
    def summary(seeds, committed, steps):
        return release.summarize("0" * 40, "", flow, seeds, committed, steps, {"boundary_core"})

    text, misses = summary([1, 2], 1, good_steps([1, 2]))
    expect("good seeds and steps give release: PASS", not misses and "release: PASS" in text, verdicts(text))

    for code, verdict in ((2, "exit code 2"), (-1, "did not run")):
        steps = good_steps([1, 2])
        steps["pnr"]["rc"] = code
        text, misses = summary([1, 2], 1, steps)
        expect(f"place and route step {verdict} is a miss",
               any("place and route" in miss for miss in misses) and "release: FAIL" in text, verdicts(text))

    text, misses = summary(list(range(1, 9)), 1, good_steps(range(1, 9)))
    for seed, message in plants.items():
        line = seed_line(text, seed)
        expect(f"summary line of seed {seed} names '{message}'", message in line and "| met |" not in line, line)

    for seed, message in plants.items():
        text, misses = summary([seed, 1], seed, good_steps([seed, 1]))
        expect(f"committed seed {seed} ({message}) fails the release",
               any(f"committed seed {seed}" in miss for miss in misses) and "release: FAIL" in text, verdicts(text))
        text, misses = summary([1, seed], 1, good_steps([1, seed]))
        expect(f"seed {seed} ({message}) is not the other met seed",
               any("no other seed" in miss for miss in misses) and "release: FAIL" in text, verdicts(text))

    print(f"release selftest: {passes} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
