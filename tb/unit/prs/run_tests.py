#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

CASES = "build/prs/cases"

# (bench, cases in one simulation, extra plusargs)
RUNS = [
    ("pass1", ["rows8_p512"], []),
    ("pass1", ["minlen_key16"], []),
    ("pass1", ["minlen_key9"], []),
    ("pass1", ["key16_end4095"], []),
    ("pass1", ["lane0_rows4096"], []),
    ("pass1", ["odd_lengths_p7"], []),
    ("pass1", ["mixed_p1", "mixed_p7", "mixed_p512", "skew_p512"], []),
    ("pass1", ["bad_length_0", "bad_length_7", "bad_length_4097", "key_beyond_row"], []),
    ("pass1", ["truncated_row", "empty_p7", "mixed_p7"], []),
    ("pass1", ["odd_lengths_p7", "minlen_key16"], ["+gap=30"]),
    ("pass1", ["mixed_p7", "rows8_p512", "empty_p7"], ["+reset_after=100"]),
    ("pass2", ["rows8_p512"], []),
    ("pass2", ["minlen_key16"], []),
    ("pass2", ["minlen_key9"], []),
    ("pass2", ["key16_end4095"], []),
    ("pass2", ["lane0_rows4096"], []),
    ("pass2", ["odd_lengths_p7"], []),
    ("pass2", ["rows4096_p64"], ["+latency=9"]),
    ("pass2", ["mixed_p1", "mixed_p7", "mixed_p512", "skew_p512"], []),
    ("pass2", ["bad_length_0", "bad_length_7", "bad_length_4097", "key_beyond_row"], []),
    ("pass2", ["truncated_row", "empty_p7", "mixed_p7"], []),
    ("pass2", ["odd_lengths_p7", "key16_end4095"], ["+ready=30", "+latency=2"]),
    ("pass2", ["mixed_p512", "truncated_row"], ["+gap=30", "+ready=70", "+latency=1"]),
    ("pass2", ["rows8_p512", "mixed_p7"], ["+shrink=1", "+ready=50"]),
    ("pass2", ["mixed_p7", "rows8_p512", "empty_p7"], ["+reset_after=100"]),
]

# string keys: case directories under --cases, or batches built in the bench (@name)
VECTORS = ["@vector%dp%d" % (number, size) for number in range(1, 7) for size in (1, 7, 512)]
BUILT_IN = ["@order", "@both", "@length", "@long", "@fixed_beyond", "@truncated", "str_len3"]
STRING_ERRORS = ["str_too_long", "str_past_end", "str_lenbyte_beyond", "str_truncated_bad", "str_len1"]
# a last row that starts in the last word: legal rows whose string runs past that word, rows whose
# string passes the row's end, and last words of fewer than 8 bytes
CUT_SHAPES = ((20, 3), (20, 12), (23, 7), (167, 6), (300, 3), (300, 12))
CUT_LEGAL = ["@cut-p%d-l%d-n%d-s%d" % (position, length, n, 8 - position)
             for position in (0, 1, 2) for length, n in CUT_SHAPES]
CUT_OTHER = ["@cut-p0-l8-n3-s8", "@cut-p0-l8-n12-s8", "@cut-p0-l8-n2-s8", "@cut-p1-l12-n7-s7",
             "@cut-p2-l9-n3-s6", "@cut-p2-l9-n4-s6", "@cut-p0-l40-n4-s7", "@cut-p1-l100-n5-s6", "@cut-p2-l64-n12-s6",
             "@cut-p3-l20-n3-s5"]
STRING_RUNS = []
for bench in ("string1", "string2"):
    STRING_RUNS += [
        (bench, ["str_len0", "str_len1", "str_len3", "str_len4"], []),
        (bench, ["str_len31", "str_len32", "str_fixed_p512"], []),
        (bench, ["str_rows8_p512"], ["+rate"]),
        (bench, ["str_len32_end", "str_end_mixed", "str_key16_p7", "str_lenbyte_last"], ["+rate"]),
        (bench, ["str_k1_p512"], ["+rate"]),
        (bench, ["str_worst_p512"], ["+rate"]),
        (bench, STRING_ERRORS, []),
        (bench, BUILT_IN, []),
        (bench, CUT_LEGAL + ["str_len3"], []),
        (bench, CUT_OTHER + ["str_len3"], []),
        (bench, VECTORS, []),
        (bench, ["str_seq1_fixed", "str_seq2_string", "str_seq1_fixed"], []),
        (bench, ["str_rows8_p512", "str_len3"], ["+hold_after=200", "+hold_clocks=8"]),
        (bench, ["str_k1_p512", "str_len3"], ["+hold_after=200", "+hold_clocks=64"]),
        (bench, ["str_k1_p512", "str_too_long", "str_len4"], ["+gap=30"]),
        (bench, ["str_len32", "str_k1_p512"], ["+reset_after=100"]),
    ]
STRING_RUNS += [
    ("string2", ["str_len31", "str_end_mixed"], ["+ready=50", "+latency=9"]),
    ("string2", ["str_worst_p512", "str_truncated_bad", "str_lenbyte_last"], ["+gap=20", "+ready=70", "+latency=2"]),
]

RESULT = re.compile(r"^(\d+) passed, (\d+) failed$")
RATE = re.compile(r"^rate: ")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build/prs")
    parser.add_argument("--timeout", type=int, default=120)
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--set", choices=("release", "string"), default="release")
    parser.add_argument("--cases", default=CASES)
    args = parser.parse_args()
    runs = STRING_RUNS if args.set == "string" else RUNS
    prefix = "string" if args.set == "string" else "run"

    def case_path(name):
        return name if name.startswith("@") else os.path.join(args.cases, name)

    def simulate(number):
        bench, cases, extra = runs[number]
        image = os.path.join(args.build, "tb_%s.vvp" % bench)
        command = ["vvp", "-n", image]
        command += ["+case%d=%s" % (k, case_path(name)) for k, name in enumerate(cases)]
        command += extra
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
            return result.stdout + result.stderr, result.returncode
        except subprocess.TimeoutExpired:
            return "time-out after %d s\n" % args.timeout, -1

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        outcomes = list(pool.map(simulate, range(len(runs))))

    passed = failed = 0
    for number, (output, status) in enumerate(outcomes):
        bench, cases, extra = runs[number]
        label = " ".join([bench] + cases + extra)
        if len(label) > 100:
            label = label[:97] + "..."
        log = os.path.join(args.build, "%s%02d.log" % (prefix, number))
        with open(log, "w") as handle:
            handle.write(output)

        lines = output.splitlines()
        summary = [RESULT.match(line) for line in lines if RESULT.match(line)]
        if len(summary) != 1 or status != 0:
            print("FAIL %s: exit %d, see %s" % (label, status, log))
            failed += 1
            continue
        # an assertion of the RTL ($error) fails the run, whatever the bench counted
        errors = [line for line in lines if line.startswith("ERROR")]
        if errors:
            print("FAIL %s: %s, see %s" % (label, errors[0], log))
            failed += 1
            continue
        run_passed, run_failed = int(summary[0].group(1)), int(summary[0].group(2))
        if run_failed or not run_passed:
            print("FAIL %s: %d passed, %d failed, see %s" % (label, run_passed, run_failed, log))
            failed += 1
            continue
        for line in lines:
            if RATE.match(line):
                print("  %s: %s" % (label, line[6:]))
        passed += 1

    print("%d passed, %d failed" % (passed, failed))
    return 0 if failed == 0 and passed == len(runs) else 1


if __name__ == "__main__":
    sys.exit(main())
