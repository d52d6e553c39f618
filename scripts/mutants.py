#!/usr/bin/env python3
"""Planted faults: draw rows into the mutant table, and run each against its check.

A row names a file, the text of the line it changes (the anchor, so that the
fault follows the line when it moves), which occurrence of that text, an
operator from the fixed list below and the make target that must fail.
"""
import argparse
import os
import random
import re
import shutil
import subprocess
import sys

TABLE = "tests/mutants/table.tsv"
COLUMNS = ["id", "file", "occurrence", "operator", "check", "anchor"]


def replace_first(pattern, replacement):
    def apply(line):
        changed, count = re.subn(pattern, replacement, line, count=1)
        return changed if count else None
    return apply


def invert_condition(line):
    match = re.search(r"\bif \((.*)\)", line)
    if not match:
        return None
    return line[:match.start(1)] + "!(" + match.group(1) + ")" + line[match.end(1):]


OPERATORS = {
    "eq_to_ne": replace_first(r"==", "!="),
    "ne_to_eq": replace_first(r"!=", "=="),
    "lt_to_le": replace_first(r"(?<![<=])<(?![<=])", "<="),
    "gt_to_ge": replace_first(r"(?<![>=-])>(?![>=])", ">="),
    "and_to_or": replace_first(r"&&", "||"),
    "or_to_and": replace_first(r"\|\|", "&&"),
    "plus_to_minus": replace_first(r" \+ ", " - "),
    "one_to_zero": replace_first(r"1'b1", "1'b0"),
    "zero_to_one": replace_first(r"1'b0", "1'b1"),
    "invert_if": invert_condition,
    "lvds_to_lvcmos25": replace_first(r"IO_TYPE=LVDS\b", "IO_TYPE=LVCMOS25"),
    "lvcmos33_to_lvcmos25": replace_first(r"IO_TYPE=LVCMOS33\b", "IO_TYPE=LVCMOS25"),
    "site_next_ball": replace_first(r'SITE "([A-Z]+)(\d+)"',
                                    lambda m: f'SITE "{m.group(1)}{int(m.group(2)) + 1}"'),
}


def read_table():
    rows = []
    if not os.path.exists(TABLE):
        return rows
    with open(TABLE) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                sys.exit(f"mutants: {TABLE}:{number}: expected {len(COLUMNS)} fields")
            rows.append(dict(zip(COLUMNS, fields)))
    return rows


def mutate(text, row):
    lines = text.split("\n")
    wanted = int(row["occurrence"])
    seen = 0
    for index, line in enumerate(lines):
        if line.strip() == row["anchor"]:
            if seen == wanted:
                changed = OPERATORS[row["operator"]](line)
                if changed is None or changed == line:
                    return None, "operator does not apply to the anchor line"
                lines[index] = changed
                return "\n".join(lines), None
            seen += 1
    return None, "anchor line not found"


def draw(args):
    rows = read_table()
    taken = {(row["file"], row["anchor"], row["occurrence"], row["operator"]) for row in rows}
    generator = random.Random(args.seed)
    next_id = max([int(row["id"]) for row in rows] + [0]) + 1
    added = 0
    attempts = 0
    with open(args.file) as handle:
        lines = handle.read().split("\n")
    candidates = []
    for line in lines:
        stripped = line.strip()
        if not stripped or stripped.startswith(("//", "#")):
            continue
        for name in args.operators:
            if OPERATORS[name](line) not in (None, line):
                candidates.append((stripped, name))
    while added < args.count and attempts < 10000 and candidates:
        attempts += 1
        anchor, operator = generator.choice(candidates)
        occurrence = "0"
        key = (args.file, anchor, occurrence, operator)
        if key in taken:
            continue
        taken.add(key)
        rows.append({"id": str(next_id), "file": args.file, "occurrence": occurrence,
                     "operator": operator, "check": args.check, "anchor": anchor})
        next_id += 1
        added += 1
    os.makedirs(os.path.dirname(TABLE), exist_ok=True)
    new_file = not os.path.exists(TABLE)
    with open(TABLE, "a") as handle:
        if new_file:
            handle.write("# " + "\t".join(COLUMNS) + "\n")
        for row in rows[-added:] if added else []:
            handle.write("\t".join(row[column] for column in COLUMNS) + "\n")
    print(f"mutants: drew {added} rows from {args.file}")


def tracked_files():
    listing = subprocess.run(["git", "ls-files", "-z"], capture_output=True, check=True)
    return [path for path in listing.stdout.decode().split("\0") if path]


# a check counts as catching the fault only when it ran and reported a failure,
# so a mutant that does not build is not taken for a caught one
CAUGHT = re.compile(r"(\b\d+ passed, [1-9]\d* failed\b|check_pins: FAIL)")


def run_one(row, work_root, files):
    work = os.path.join(work_root, f"mutant{row['id']}")
    shutil.rmtree(work, ignore_errors=True)
    for path in files:
        if os.path.isfile(path):
            target = os.path.join(work, path)
            os.makedirs(os.path.dirname(target), exist_ok=True)
            shutil.copy2(path, target)
    with open(os.path.join(work, row["file"])) as handle:
        changed, problem = mutate(handle.read(), row)
    if problem:
        return False, f"mutant {row['id']}: FAIL: {problem} ({row['file']}: {row['anchor']})"
    with open(os.path.join(work, row["file"]), "w") as handle:
        handle.write(changed)
    log = os.path.join(work, "check.log")
    with open(log, "w") as handle:
        # a smoke-set check need not run on once a test has caught the fault, nor build the probes
        # of the five boundary tests
        result = subprocess.run(["make", "-C", work, row["check"], "TB_STOP_ON_FAIL=1", "TB_PROBES=0"], stdout=handle,
                                stderr=subprocess.STDOUT)
    logs = [log]
    for folder, _, names in os.walk(os.path.join(work, "build")):
        logs += [os.path.join(folder, name) for name in names if name.endswith(".log")]
    reported = None
    for path in logs:
        with open(path, errors="replace") as handle:
            reported = reported or CAUGHT.search(handle.read())
    if result.returncode != 0 and reported:
        return True, f"mutant {row['id']}: caught by {row['check']} ({row['operator']} in {row['file']}): {reported.group(0)}"
    if result.returncode != 0:
        return False, f"mutant {row['id']}: FAIL: {row['check']} stopped without reporting a failed check, see {log}"
    return False, (f"mutant {row['id']}: FAIL: {row['check']} passed with {row['operator']} "
                   f"in {row['file']}: {row['anchor']}")


def run(args):
    import concurrent.futures
    rows = read_table()
    if args.only:
        rows = [row for row in rows if row["id"] in args.only]
    if not rows:
        sys.exit("mutants: no rows to run")
    files = tracked_files()
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda row: run_one(row, args.work, files), rows))
    for _, message in results:
        print(message)
    caught = sum(1 for ok, _ in results if ok)
    escaped = len(results) - caught
    print(f"{caught} passed, {escaped} failed")
    if escaped:
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    drawing = commands.add_parser("draw")
    drawing.add_argument("--file", required=True)
    drawing.add_argument("--check", required=True)
    drawing.add_argument("--seed", type=int, required=True)
    drawing.add_argument("--count", type=int, default=1)
    drawing.add_argument("--operators", nargs="+", default=sorted(OPERATORS))
    running = commands.add_parser("run")
    running.add_argument("--work", default="build/mutants")
    running.add_argument("--only", nargs="*")
    running.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    if args.command == "draw":
        unknown = set(args.operators) - set(OPERATORS)
        if unknown:
            sys.exit(f"mutants: unknown operators {sorted(unknown)}")
        draw(args)
    else:
        run(args)


if __name__ == "__main__":
    main()
