#!/usr/bin/env python3
"""Proves with yosys (equiv_make, equiv_simple, equiv_induct) that a parser module of this tree
gives the outputs of the same module at a reference commit on every clock where the registers
that both name alike hold the same values, and that the proof fails once a planted change makes
the two differ.

    equiv_check.py MODULE --commit REF --out DIR [--plant OLD NEW]

The module is read from rtl/MODULE.v and from `git show REF:rtl/MODULE.v`. With --plant, OLD
is replaced by NEW in this tree's copy first, and the check passes only where the proof fails.
"""

import argparse
import os
import re
import subprocess
import sys


def fail(message):
    print(f"equiv_check: {message}", file=sys.stderr)
    sys.exit(2)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("module")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--plant", nargs=2, metavar=("OLD", "NEW"))
    parser.add_argument("--seq", type=int, default=3, help="clocks that equiv_simple looks back")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    path = f"rtl/{args.module}.v"
    try:
        with open(path) as handle:
            current = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    shown = subprocess.run(["git", "show", f"{args.commit}:{path}"], capture_output=True, text=True)
    if shown.returncode != 0:
        fail(f"git show {args.commit}:{path} failed: {shown.stderr.strip()}")
    reference = shown.stdout

    if args.plant:
        if current.count(args.plant[0]) != 1:
            fail(f"the planted text occurs {current.count(args.plant[0])} times in {path}, not once")
        current = current.replace(args.plant[0], args.plant[1])

    declaration = re.compile(r"^module\s+%s\b" % re.escape(args.module), re.M)
    for name, text in (("reference", reference), ("current", current)):
        if len(declaration.findall(text)) != 1:
            fail(f"the {name} text does not declare module {args.module} once")
    gold = os.path.join(args.out, "gold.v")
    gate = os.path.join(args.out, "gate.v")
    with open(gold, "w") as handle:
        handle.write(declaration.sub("module gold", reference))
    with open(gate, "w") as handle:
        handle.write(declaration.sub("module gate", current))

    script = (f"read_verilog {gold} {gate}; proc; async2sync; opt_clean; memory -nomap; memory_map; "
              f"flatten; equiv_make gold gate equiv; hierarchy -top equiv; "
              f"equiv_simple -seq {args.seq}; equiv_induct -seq {args.seq}; equiv_status")
    log = os.path.join(args.out, "yosys.log")
    try:
        run = subprocess.run(["yosys", "-l", log, "-p", script], capture_output=True, text=True,
                             timeout=900)
    except FileNotFoundError:
        fail("yosys is not on PATH")
    except subprocess.TimeoutExpired:
        fail("yosys ran past 900 s")
    if run.returncode != 0:
        fail(f"yosys ended with code {run.returncode}; see {log}")

    proven = re.findall(r"Of those cells (\d+) are proven and (\d+) are unproven", run.stdout)
    if not proven:
        fail(f"no equiv_status count in {log}")
    good, open_cells = (int(x) for x in proven[-1])
    if good + open_cells == 0:
        fail("the proof compared no bit")
    same = open_cells == 0 and "Equivalence successfully proven!" in run.stdout
    what = f"{args.module} against {args.commit}: {good} compared bits proven, {open_cells} unproven"

    if args.plant:
        if same:
            print(f"equiv_check: FAIL: the planted change was not found; {what}")
            return 1
        print(f"equiv_check: the planted change is found; {what}")
        return 0
    if not same:
        print(f"equiv_check: FAIL: {what}")
        return 1
    print(f"equiv_check: {what}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
