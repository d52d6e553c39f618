#!/usr/bin/env python3
import argparse
import collections
import os
import re
import shutil
import subprocess
import sys

RESULT = re.compile(r"(\d+) passed, (\d+) failed")
POINT = re.compile(r"C '(.*)' (\d+)")
PROCEDURAL = re.compile(r"^\s*(always|always_ff|always_comb|initial)\b", re.M)


class CoverageError(Exception):
    pass


def read_misses(path):
    misses = {}
    if not path:
        return misses
    with open(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0].strip()
            if line:
                name, _, reason = line.partition(" ")
                misses[name] = reason.strip()
    return misses


def test_result(run_dir):
    log = os.path.join(run_dir, "result.log")
    if not os.path.exists(log):
        raise CoverageError("%s has no result.log" % run_dir)
    with open(log, errors="replace") as handle:
        lines = [line.strip() for line in handle if line.strip()]
    for line in reversed(lines):
        match = RESULT.fullmatch(line)
        if match:
            return int(match.group(1)), int(match.group(2))
    raise CoverageError("%s has no result line" % log)


def line_span(text):
    lines = set()
    for part in text.split(","):
        first, _, last = part.partition("-")
        lines.update(range(int(first), int(last or first) + 1))
    return lines


def read_points(path):
    # instances and parameter sets of one module share a point, so their counts add
    points = collections.Counter()
    spans = {}
    with open(path, errors="replace") as handle:
        header = handle.readline()
        if not header.startswith("# SystemC::Coverage"):
            raise CoverageError("%s is not a Verilator coverage file" % path)
        for number, line in enumerate(handle, 2):
            line = line.rstrip("\n")
            if not line:
                continue
            match = POINT.fullmatch(line)
            if not match:
                raise CoverageError("%s:%d cannot be parsed" % (path, number))
            try:
                fields = dict(item.split("\x02", 1) for item in match.group(1).split("\x01")[1:])
                key = (fields["t"], fields["f"], int(fields["l"]), fields.get("n", ""), fields.get("o", ""),
                       fields.get("S", fields["l"]))
            except (KeyError, ValueError):
                raise CoverageError("%s:%d lacks a file, line or type" % (path, number))
            points[key] += int(match.group(2))
            spans[key] = line_span(key[5])
    return points, spans


def summarize(points, spans, rtl_dir):
    # a line is covered when every line point that spans it was hit
    lines = collections.defaultdict(dict)
    branches = collections.defaultdict(lambda: [0, 0])
    for key, count in points.items():
        kind, source = key[0], os.path.normpath(key[1])
        if os.path.dirname(source) != os.path.normpath(rtl_dir):
            continue
        if kind == "line":
            for line in spans[key]:
                lines[source][line] = lines[source].get(line, True) and count > 0
        elif kind == "branch":
            branches[source][0] += 1
            branches[source][1] += count > 0
    return lines, branches


def ranges(numbers):
    numbers = sorted(numbers)
    groups = []
    for number in numbers:
        if groups and number == groups[-1][1] + 1:
            groups[-1][1] = number
        else:
            groups.append([number, number])
    return groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="one folder a test, holding result.log and coverage.dat")
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--min", type=float, default=90.0, help="least total line coverage of the rtl, percent")
    parser.add_argument("--misses", help="listed misses of the smoke set")
    parser.add_argument("--out", required=True, help="folder for the merged data and the report")
    parser.add_argument("--least", type=int, default=6, help="uncovered line ranges listed a file")
    args = parser.parse_args()

    try:
        return report(args)
    except (CoverageError, OSError, subprocess.CalledProcessError) as error:
        print("coverage: %s" % error)
        print("coverage check FAILED")
        return 1


def report(args):
    tool = shutil.which("verilator_coverage")
    if tool is None:
        raise CoverageError("verilator_coverage is not installed")
    misses = read_misses(args.misses)

    # tests
    merged_inputs = []
    for run_dir in args.runs:
        name = os.path.basename(os.path.normpath(run_dir))
        passed, failed = test_result(run_dir)
        data = os.path.join(run_dir, "coverage.dat")
        if failed and name in misses:
            print("%-22s listed miss, %d failed, not merged" % (name, failed))
            continue
        if failed:
            raise CoverageError("test %s failed (%d passed, %d failed)" % (name, passed, failed))
        if not os.path.exists(data):
            raise CoverageError("test %s passed but wrote no coverage.dat" % name)
        if not read_points(data)[0]:
            raise CoverageError("%s holds no coverage points" % data)
        print("%-22s %d passed, merged" % (name, passed))
        merged_inputs.append(data)
    if not merged_inputs:
        raise CoverageError("no coverage data to merge")

    # merge
    os.makedirs(args.out, exist_ok=True)
    merged = os.path.join(args.out, "merged.dat")
    subprocess.run([tool, "--write", merged, "--write-info", os.path.join(args.out, "merged.info")]
                   + merged_inputs, check=True, stdout=subprocess.DEVNULL)
    points, spans = read_points(merged)
    lines, branches = summarize(points, spans, args.rtl)

    # every rtl file with procedural code must have points
    sources = sorted(os.path.join(args.rtl, name) for name in os.listdir(args.rtl) if name.endswith(".v"))
    structural = []
    for source in sources:
        source = os.path.normpath(source)
        if source in lines:
            continue
        with open(source) as handle:
            if PROCEDURAL.search(handle.read()):
                raise CoverageError("%s has procedural code but no line points" % source)
        structural.append(source)

    # per file
    total_lines = total_hit = 0
    rows = []
    for source in sorted(lines):
        hit = sum(lines[source].values())
        found = len(lines[source])
        total_lines += found
        total_hit += hit
        rows.append((source, hit, found))
    print()
    print("%-26s %7s %7s %8s %9s" % ("file", "lines", "hit", "line %", "branch %"))
    for source, hit, found in rows:
        branch_found, branch_hit = branches[source]
        print("%-26s %7d %7d %8.1f %9s" % (source, found, hit, 100.0 * hit / found,
                                           "%.1f" % (100.0 * branch_hit / branch_found) if branch_found else "-"))
    for source in structural:
        print("%-26s %7s %7s %8s %9s  no procedural code" % (source, "-", "-", "-", "-"))
    branch_found = sum(value[0] for value in branches.values())
    branch_hit = sum(value[1] for value in branches.values())
    total = 100.0 * total_hit / total_lines if total_lines else 0.0
    print("%-26s %7d %7d %8.1f %9.1f" % ("total", total_lines, total_hit, total,
                                        100.0 * branch_hit / branch_found if branch_found else 0.0))

    # least covered
    print()
    print("largest uncovered ranges, least covered file first")
    for source, hit, found in sorted(rows, key=lambda row: row[1] / row[2]):
        missed = [line for line, covered in lines[source].items() if not covered]
        if not missed:
            continue
        with open(source, errors="replace") as handle:
            text = handle.read().split("\n")
        groups = sorted(ranges(missed), key=lambda group: group[0] - group[1])[:args.least]
        print("%s: %d lines" % (source, len(missed)))
        for first, last in sorted(groups):
            label = "%d" % first if first == last else "%d-%d" % (first, last)
            print("    %-9s %s" % (label, text[first - 1].strip()[:90] if first <= len(text) else "?"))

    print()
    print("rtl line coverage %.1f%% (%d of %d lines), limit %.1f%%" % (total, total_hit, total_lines, args.min))
    if total < args.min:
        print("coverage check FAILED")
        return 1
    print("coverage check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
