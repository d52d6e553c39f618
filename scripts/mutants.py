#!/usr/bin/env python3
"""Planted faults: draw rows into the mutant table, and run each against its check.

A row names a file, the text of the line it changes (the anchor, so that the
fault follows the line when it moves), which occurrence of that text, an
operator from the fixed list below and the make target that must fail.
"""
import argparse
import concurrent.futures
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


def find_line(lines, row):
    wanted = int(row["occurrence"])
    seen = 0
    for index, line in enumerate(lines):
        if line.strip() == row["anchor"]:
            if seen == wanted:
                return index
            seen += 1
    return None


def mutate_line(lines, row):
    index = find_line(lines, row)
    if index is None:
        return None, None, "anchor line not found"
    changed = OPERATORS[row["operator"]](lines[index])
    if changed is None or changed == lines[index]:
        return None, None, "operator does not apply to the anchor line"
    return index, changed, None


def mutate(text, row):
    lines = text.split("\n")
    index, changed, problem = mutate_line(lines, row)
    if problem:
        return None, problem
    lines[index] = changed
    return "\n".join(lines), None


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


def copy_tree(work, files):
    shutil.rmtree(work, ignore_errors=True)
    for path in files:
        if os.path.isfile(path):
            target = os.path.join(work, path)
            os.makedirs(os.path.dirname(target), exist_ok=True)
            shutil.copy2(path, target)


def run_check(row, work, command, log, results_folder):
    with open(log, "w") as handle:
        result = subprocess.run(["make", "-C", work] + command, stdout=handle, stderr=subprocess.STDOUT)
    logs = [log]
    for folder, _, names in os.walk(results_folder):
        logs += [os.path.join(folder, name) for name in names if name.endswith(".log")]
    reported = None
    for path in logs:
        with open(path, errors="replace") as handle:
            reported = reported or CAUGHT.search(handle.read())
    return result.returncode, reported, logs


def verdict(row, returncode, reported, log):
    if returncode != 0 and reported:
        return True, f"mutant {row['id']}: caught by {row['check']} ({row['operator']} in {row['file']}): {reported.group(0)}"
    if returncode != 0:
        return False, f"mutant {row['id']}: FAIL: {row['check']} stopped without reporting a failed check, see {log}"
    return False, (f"mutant {row['id']}: FAIL: {row['check']} passed with {row['operator']} "
                   f"in {row['file']}: {row['anchor']}")


# a smoke-set check need not run on once a test has caught the fault, nor build the probes
# of the boundary tests
SMOKE_SETTINGS = ["TB_STOP_ON_FAIL=1", "TB_PROBES=0"]


def run_one(row, work_root, files):
    work = os.path.join(work_root, f"mutant{row['id']}")
    copy_tree(work, files)
    with open(os.path.join(work, row["file"])) as handle:
        changed, problem = mutate(handle.read(), row)
    if problem:
        return False, f"mutant {row['id']}: FAIL: {problem} ({row['file']}: {row['anchor']})"
    with open(os.path.join(work, row["file"]), "w") as handle:
        handle.write(changed)
    log = os.path.join(work, "check.log")
    returncode, reported, _ = run_check(row, work, [row["check"]] + SMOKE_SETTINGS, log,
                                        os.path.join(work, "build"))
    return verdict(row, returncode, reported, log)


# The tb-smoke rows share one testbench build. In its copy of the design each row's line
# chooses between its fault and the original text by the row number given as +plant=N, so a
# run with +plant=N plants exactly that row's fault and a run without it is the design.
SHARED_CHECK = "tb-smoke"
PLANT_PACKAGE = "tb/top/plant_select.sv"
PLANT_SOURCE = """`timescale 1ps/1ps

package plant_select;
  function automatic int chosen();
    int value;
    if ($value$plusargs("plant=%d", value)) begin
      $display("plant: row %0d", value);
      $fflush();
      return value;
    end
    return 0;
  endfunction
  int row = chosen();
endpackage
"""
IF_CONDITION = re.compile(r"\bif\s*\(")
ASSIGNMENT = re.compile(r"^\s*(?:assign\s+|(?:wire|reg|logic)\b[^=;]*?)?[A-Za-z_][\w.]*(?:\s*\[[^\]]*\])*\s*<?=(?!=)\s*")


def selectable_span(line):
    # an if's condition, or the right side of an assignment that ends the line
    code = line.split("//")[0].rstrip()
    match = IF_CONDITION.search(code)
    if match:
        depth = 0
        for index in range(match.end() - 1, len(code)):
            depth += {"(": 1, ")": -1}.get(code[index], 0)
            if depth == 0:
                return match.end(), index
        return None
    match = ASSIGNMENT.match(code)
    if match and code.endswith(";") and len(code) - 1 > match.end():
        return match.end(), len(code) - 1
    return None


def selected_line(line, variants):
    span = selectable_span(line)
    if span is None:
        return None
    start, end = span
    tail = line[end:]
    choices = []
    for row_id, changed in variants:
        if not changed.startswith(line[:start]) or not changed.endswith(tail) or len(changed) - len(tail) < start:
            return None
        choices.append(f"plant_select::row == {row_id} ? ({changed[start:len(changed) - len(tail)]}) : ")
    return line[:start] + "(" + "".join(choices) + "(" + line[start:end] + "))" + tail


def run_shared(rows, work_root, files, row_jobs, test_jobs):
    work = os.path.join(work_root, "smoke")
    copy_tree(work, files)
    results = {}
    texts = {}
    variants = {}
    for row in rows:
        if row["file"] not in texts:
            with open(os.path.join(work, row["file"])) as handle:
                texts[row["file"]] = handle.read().split("\n")
        index, changed, problem = mutate_line(texts[row["file"]], row)
        if problem:
            results[row["id"]] = (False, f"mutant {row['id']}: FAIL: {problem} ({row['file']}: {row['anchor']})")
        else:
            variants.setdefault((row["file"], index), []).append((row, changed))
    apart = []
    for (path, index), planted in variants.items():
        line = selected_line(texts[path][index], [(row["id"], changed) for row, changed in planted])
        if line is None:
            apart += [row for row, _ in planted]
        else:
            texts[path][index] = line
    shared = [row for planted in variants.values() for row, _ in planted if row not in apart]
    for path, lines in texts.items():
        with open(os.path.join(work, path), "w") as handle:
            handle.write("\n".join(lines))
    with open(os.path.join(work, PLANT_PACKAGE), "w") as handle:
        handle.write(PLANT_SOURCE)

    # a row whose line has no condition or right side to choose in gets a build of its own
    alone = concurrent.futures.ThreadPoolExecutor(max_workers=max(1, len(apart)))
    alone_results = {row["id"]: alone.submit(run_one, row, work_root, files) for row in apart}

    if shared:
        log = os.path.join(work, "build.log")
        with open(log, "w") as handle:
            built = subprocess.run(["make", "-C", work, "tb-build-main", f"TB_PLANTS={PLANT_PACKAGE}"],
                                   stdout=handle, stderr=subprocess.STDOUT).returncode == 0
        if not built:
            for row in shared:
                results[row["id"]] = (False, f"mutant {row['id']}: FAIL: shared testbench build failed, see {log}")
        else:
            def smoke(row):
                out = os.path.join("build", f"plant{row['id']}")
                log = os.path.join(work, f"plant{row['id']}.log")
                command = [SHARED_CHECK, "TB_SMOKE_BUILD=0", f"TB_PLANTS={PLANT_PACKAGE}", f"TB_PLUSARGS=+plant={row['id']}",
                           f"TB_OUT={out}", "TB_OBJ=build/tb/obj", f"TB_RUN_JOBS={test_jobs}"] + SMOKE_SETTINGS
                returncode, reported, logs = run_check(row, work, command, log, os.path.join(work, out))
                selected = False
                for path in logs:
                    with open(path, errors="replace") as handle:
                        selected = selected or f"plant: row {row['id']}\n" in handle.read()
                if returncode != 0 and not selected:
                    return False, f"mutant {row['id']}: FAIL: {SHARED_CHECK} failed without the plant selected, see {log}"
                return verdict(row, returncode, reported, log)
            with concurrent.futures.ThreadPoolExecutor(max_workers=row_jobs) as pool:
                for row, result in zip(shared, pool.map(smoke, shared)):
                    results[row["id"]] = result
    results.update({key: future.result() for key, future in alone_results.items()})
    alone.shutdown()
    return results


def run(args):
    rows = read_table()
    if args.only:
        rows = [row for row in rows if row["id"] in args.only]
    if not rows:
        sys.exit("mutants: no rows to run")
    files = tracked_files()
    shared = [row for row in rows if row["check"] == SHARED_CHECK]
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        if shared:
            smoke = pool.submit(run_shared, shared, args.work, files, args.smoke_rows, args.smoke_jobs)
        singles = {row["id"]: pool.submit(run_one, row, args.work, files) for row in rows if row not in shared}
        if shared:
            results.update(smoke.result())
        results.update({key: future.result() for key, future in singles.items()})
    outcomes = [results[row["id"]] for row in rows]
    for _, message in outcomes:
        print(message)
    caught = sum(1 for ok, _ in outcomes if ok)
    escaped = len(outcomes) - caught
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
    running.add_argument("--smoke-rows", type=int, default=4, help="smoke-set rows run at once on the shared build")
    running.add_argument("--smoke-jobs", type=int, default=4, help="tests run at once in each smoke-set row")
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
