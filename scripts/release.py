#!/usr/bin/env python3
"""Run every full-size check of a release from a clean checkout and summarize them.

Each check is a make target run with its own output folder and log. The summary fails on any
missed target, any listed miss and any check that did not run to its end.
"""
import argparse
import json
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

CLOCKS = {"core_clk": 90.0, "sdram_clk": 125.0, "rx_clk": 150.0, "tx_clk": 150.0}
COVERAGE_LIMIT = 90.0


def run_step(out, name, command):
    log = os.path.join(out, "logs", name + ".log")
    status = os.path.join(out, "logs", name + ".rc")
    if os.path.exists(status):
        os.remove(status)
    began = time.monotonic()
    with open(log, "w") as handle:
        handle.write("$ " + " ".join(command) + "\n")
        handle.flush()
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    with open(status, "w") as handle:
        handle.write(f"{result.returncode}\n")
    print(f"release: {name} ended with exit code {result.returncode} after {time.monotonic() - began:.0f} s",
          flush=True)
    return read_step(out, name)


def read_step(out, name):
    log = os.path.join(out, "logs", name + ".log")
    status = os.path.join(out, "logs", name + ".rc")
    if not os.path.isfile(log) or not os.path.isfile(status):
        return {"name": name, "rc": None, "log": log, "text": ""}
    with open(status) as handle:
        rc = int(handle.read().strip())
    with open(log, errors="replace") as handle:
        text = handle.read()
    return {"name": name, "rc": rc, "log": log, "text": text}


def clock_name(net):
    for clock in CLOCKS:
        if net.endswith(clock):
            return clock
    return None


def record_problem(path, missing, failed):
    if not os.path.isfile(path):
        return missing
    with open(path) as handle:
        code = handle.read().strip()
    if not re.fullmatch(r"-?\d+", code):
        return f"{os.path.basename(path)} holds no exit code"
    if int(code) != 0:
        return failed.format(code=int(code))
    return None


def seed_result(flow, seed, steps):
    folder = os.path.join(flow, f"seed{seed}")
    result = {"seed": seed, "problems": [], "clocks": {}}
    log = os.path.join(folder, "route.log")
    if not os.path.isfile(log):
        result["problems"].append("no route log")
        return result
    with open(log, errors="replace") as handle:
        text = handle.read()
    final = {}
    for net, mhz, verdict, target in re.findall(
            r"Max frequency for clock\s+'([^']+)': ([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)", text):
        clock = clock_name(net)
        if clock:
            final[clock] = (float(mhz), verdict)
    for clock, target in CLOCKS.items():
        if clock not in final:
            result["problems"].append(f"{clock} not reported")
            continue
        mhz, verdict = final[clock]
        result["clocks"][clock] = mhz
        if verdict != "PASS" or mhz < target:
            result["problems"].append(f"{clock} {mhz:.2f} MHz against {target:.0f}")
    for problem in (record_problem(os.path.join(folder, "route.rc"), "routing did not end (no route.rc)",
                                   "nextpnr exit code {code}"),
                    record_problem(os.path.join(folder, "sites.rc"), "clock sites not checked (no sites.rc)",
                                   "clock sites check exit code {code} (see sites.log)")):
        if problem:
            result["problems"].append(problem)
    if not os.path.isfile(os.path.join(folder, "irbid_top.bit")):
        result["problems"].append("no bitstream")
    if not os.path.isfile(os.path.join(folder, "placement.png")):
        result["problems"].append("no placement picture")
    report = os.path.join(folder, "report.json")
    if os.path.isfile(report):
        with open(report) as handle:
            use = json.load(handle).get("utilization", {})
        result["utilization"] = {name: use[name]["used"] for name in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD")
                                 if name in use}
    for check in ("hold", "crossings", "reset"):
        step = steps.get(f"{check}_seed{seed}")
        if step is None or step["rc"] == -1:
            result["problems"].append(f"{check} check did not run")
        elif step["rc"] != 0:
            result["problems"].append(f"{check} check failed (see {step['log']})")
    return result


def run_all(out, flow, seeds, smoke):
    steps = {}
    make = ["make", "--no-print-directory"]
    with ThreadPoolExecutor(max_workers=8) as pool:
        # long runs first: the seeds, the full-length set and the protocol models
        pnr = pool.submit(run_step, out, "pnr", make + ["-k", "pnr-seeds", f"FLOW_OUT={flow}"])
        full = pool.submit(run_step, out, "full_length", make + ["tb-full", f"TB_FULL_OUT={out}/tb-full", "TB_BUILD_JOBS=8"])
        model = pool.submit(run_step, out, "models", make + ["model"])
        pins = pool.submit(run_step, out, "pins", make + ["pins-check"])
        steps["pnr"] = pnr.result()

        # after routing: per-seed checks, then the netlist and coverage runs
        # the reset timing check reads the sdf that the hold check writes, so it runs after it
        later = {}
        for seed in seeds:
            later[f"hold_seed{seed}"] = pool.submit(
                run_step, out, f"hold_seed{seed}", make + ["hold-check", f"FLOW_OUT={flow}", f"FLOW_SEED={seed}"])
            later[f"crossings_seed{seed}"] = pool.submit(
                run_step, out, f"crossings_seed{seed}", make + ["cdc-delays", f"FLOW_OUT={flow}", f"FLOW_SEED={seed}"])
        later["gate"] = pool.submit(run_step, out, "gate", make + ["gate-smoke", f"GATE_OUT={out}/gate", "TB_BUILD_JOBS=8",
                                                                    f"GATE_TESTS={smoke}"])
        later["coverage"] = pool.submit(run_step, out, "coverage", make + ["coverage", f"COV_OUT={out}/coverage", "TB_BUILD_JOBS=8"])
        later["reset_run"] = pool.submit(run_step, out, "reset_run", make + ["tb-icarus-reset", f"TB_OUT={out}/tb"])
        for name, future in later.items():
            steps[name] = future.result()
        resets = {seed: pool.submit(run_step, out, f"reset_seed{seed}",
                                    make + ["reset-timing", f"FLOW_OUT={flow}", f"FLOW_SEED={seed}"])
                  for seed in seeds}
        steps["parser_size"] = pool.submit(run_step, out, "parser_size", make + ["parser-size"]).result()
        steps["frozen_ports"] = pool.submit(run_step, out, "frozen_ports", make + ["frozen-ports"]).result()
        for seed, future in resets.items():
            steps[f"reset_seed{seed}"] = future.result()
        steps["full_length"] = full.result()
        steps["models"] = model.result()
        steps["pins"] = pins.result()
    return steps


def step_verdict(step, label, misses):
    if step["rc"] == 0:
        return f"{label}: passed"
    if step["rc"] == -1:
        misses.append(f"{label} did not run")
        return f"{label}: did not run"
    misses.append(f"{label} failed with exit code {step['rc']}")
    return f"{label}: FAILED with exit code {step['rc']} (see {step['log']})"


def summarize(commit, dirty, flow, seed_numbers, committed_seed, steps, rtl_only):
    misses = []
    lines = [f"release summary, commit {commit}" + (" with uncommitted changes" if dirty else "")]
    if dirty:
        misses.append("uncommitted changes in the checkout")

    seeds = [seed_result(flow, seed, steps) for seed in seed_numbers]
    lines.append("")
    lines.append("| Seed | " + " | ".join(f"{clock} ({target:.0f})" for clock, target in CLOCKS.items())
                 + " | LUT | FF | EBR | Result |")
    lines.append("|---" * (len(CLOCKS) + 5) + "|")
    for seed in seeds:
        clocks = " | ".join(f"{seed['clocks'][clock]:.2f}" if clock in seed["clocks"] else "-" for clock in CLOCKS)
        use = seed.get("utilization", {})
        verdict = "met" if not seed["problems"] else "; ".join(seed["problems"])
        lines.append(f"| {seed['seed']} | {clocks} | {use.get('TRELLIS_COMB', '-')} | {use.get('TRELLIS_FF', '-')} "
                     f"| {use.get('DP16KD', '-')} | {verdict} |")
    lines.append("")
    lines.append(step_verdict(steps["pnr"], "place and route of every seed", misses))
    met = [seed["seed"] for seed in seeds if not seed["problems"]]
    if committed_seed not in met:
        misses.append(f"committed seed {committed_seed} does not meet every clock, hold, crossing and reset check")
    if not [seed for seed in met if seed != committed_seed]:
        misses.append("no other seed meets every clock, hold, crossing and reset check")

    lines.append("")
    full_text = steps["full_length"]["text"]
    total = re.findall(r"^(\d+) passed, (\d+) failed$", full_text, re.M)
    listed = re.findall(r"^(\S+)\s+MISS\b", full_text, re.M)
    if steps["full_length"]["rc"] != 0 or not total or total[-1][1] != "0":
        misses.append("full-length set failed or did not end")
    if listed:
        misses.append("full-length listed misses: " + ", ".join(listed))
    lines.append("full-length set: " + (f"{total[-1][0]} passed, {total[-1][1]} failed" if total else "no result")
                 + (", listed misses " + ", ".join(listed) if listed else ""))

    gate_total = re.findall(r"^(\d+) passed, (\d+) failed$", steps["gate"]["text"], re.M)
    if steps["gate"]["rc"] != 0 or not gate_total or gate_total[-1][1] != "0":
        misses.append("netlist smoke set failed or did not end")
    lines.append("netlist smoke set, without the RTL-only tests " + ", ".join(sorted(rtl_only)) + ": " + (f"{gate_total[-1][0]} passed, {gate_total[-1][1]} failed"
                                           if gate_total else "no result"))

    coverage = re.findall(r"rtl line coverage ([\d.]+)%", steps["coverage"]["text"])
    if steps["coverage"]["rc"] != 0 or not coverage or float(coverage[-1]) < COVERAGE_LIMIT:
        misses.append("line coverage below 90% or not measured")
    lines.append("line coverage: " + (coverage[-1] + "%" if coverage else "no result"))

    for name, label in (("reset_run", "four-state reset run"), ("models", "protocol models"),
                        ("pins", "pin check"), ("parser_size", "parser growth within a tenth"),
                        ("frozen_ports", "port sites and I/O settings of release 1.1")):
        lines.append(step_verdict(steps[name], label, misses))

    growth = re.findall(r"^All parsers: .*$", steps["parser_size"]["text"], re.M)
    lines.append("parser size: " + (growth[-1] if growth else "no result"))

    lines.append("")
    for miss in misses:
        lines.append("miss: " + miss)
    lines.append("release: " + ("PASS" if not misses else f"FAIL, {len(misses)} misses"))
    return "\n".join(lines) + "\n", misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/release")
    parser.add_argument("--seeds", type=int, nargs="+", required=True)
    parser.add_argument("--committed-seed", type=int, required=True)
    parser.add_argument("--summarize-only", action="store_true",
                        help="run nothing and summarize the logs of an earlier run in OUT")
    parser.add_argument("--allow-dirty", action="store_true",
                        help="run in a tree with uncommitted changes; the summary then says so and fails")
    args = parser.parse_args()
    if args.committed_seed not in args.seeds:
        sys.exit("release: the committed seed is not among the seeds")
    out = os.path.abspath(args.out)
    os.makedirs(os.path.join(out, "logs"), exist_ok=True)
    flow = os.path.join(out, "flow")

    commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True).stdout.strip()
    dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                           text=True).stdout.strip()
    if not commit:
        sys.exit("release: not a git checkout")
    if dirty and not args.allow_dirty:
        sys.exit("release: the checkout has uncommitted changes")

    sys.path.insert(0, "tests/top")
    import run_tb
    smoke = " ".join(test[0] for test in run_tb.SMOKE if test[0] not in run_tb.RTL_ONLY)
    run_tb_rtl_only = run_tb.RTL_ONLY
    if not smoke:
        sys.exit("release: no smoke tests read from tests/top/run_tb.py")

    names = ["pnr", "full_length", "models", "pins", "gate", "coverage", "reset_run", "parser_size", "frozen_ports"]
    names += [f"{check}_seed{seed}" for seed in args.seeds for check in ("hold", "crossings", "reset")]
    if args.summarize_only:
        steps = {name: read_step(out, name) for name in names}
    else:
        steps = run_all(out, flow, args.seeds, smoke)
    for name in names:
        if steps[name]["rc"] is None:
            steps[name]["rc"] = -1
            steps[name]["text"] += "\nrelease: this check did not run\n"

    text, misses = summarize(commit, dirty, flow, args.seeds, args.committed_seed, steps, run_tb_rtl_only)
    with open(os.path.join(out, "summary.md"), "w") as handle:
        handle.write(text)
    print(text, end="")
    return 0 if not misses else 1


if __name__ == "__main__":
    sys.exit(main())
