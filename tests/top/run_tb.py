#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
import threading
import time

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

from partmodel.core import REFUSAL_CODES, Descriptor, DescriptorError
import slot_scripts

CASES = os.path.join(ROOT, "tests", "cases")
LINE_SPACE = 1 << 32
BASE_STEP = 1 << 21

# simulated limit of a smoke test, about twice the longest of them apart from egress_failure and
# egress_failure_table_wait, so that a card that hangs fails in simulated time and not at the
# wall-clock limit
SMOKE_TIMEOUT_US = 3000

# descriptors written only to be refused, each with the code that the model gives: three 5-byte
# columns on bytes 2 to 6 beside a string (K2), two string columns, a string past byte 4,095 and
# a string maximum of 0
STRING_K2 = {"columns": [[2, 5], [2, 5], [2, 5], {"type": "string", "offset": 7, "maximum": 1}],
             "partitions": 512}
STRING_SECOND = {"columns": [{"type": "string", "offset": 2, "maximum": 8},
                             {"type": "string", "offset": 20, "maximum": 8}], "partitions": 7}
STRING_ROW_END = {"columns": [[2, 4], {"type": "string", "offset": 4064, "maximum": 32}],
                  "partitions": 64}
STRING_MAXIMUM_ZERO = {"columns": [{"type": "string", "offset": 2, "maximum": 0}], "partitions": 7}

# name, scenario, cases, settings
SMOKE = [
    ("mixed_stalls", "batches", ["mixed_p7", "mixed_p1", "odd_lengths_p7", "empty_p7", "mixed_p512"], {}),
    ("pass_one_errors", "batches",
     ["bad_length_7", "end_length_short", "key_beyond_row", "truncated_row", "mixed_p7"], {}),
    ("ingress_crc_in_batch", "ingress_crc_in_batch", ["mixed_p7", "odd_lengths_p7", "mixed_p1"], {}),
    ("ingress_crc_between", "ingress_crc_between", ["mixed_p7", "mixed_p1", "mixed_p7"], {}),
    ("ingress_clock_stop", "ingress_clock_stop", ["mixed_p7", "odd_lengths_p7", "mixed_p1"], {}),
    ("egress_replay", "egress_replay", ["mixed_p512", "mixed_p7"], {}),
    ("slot_invalid", "slot_invalid", ["mixed_p7", "mixed_p1", "mixed_p7"], {}),
    ("slot_busy", "slot_busy", ["rows4096_p64", "mixed_p7", "mixed_p1"], {}),
    ("spi_busy_refused", "spi_busy_refused", ["rows4096_p64", "odd_lengths_p7"], {}),
    ("queued_latency", "batches", ["rows4096_p64", "mixed_p7", "mixed_p1", "empty_p7", "mixed_p7"],
     {"stall": 0}),
    ("short_tables", "batches", ["one_row_p512"] * 4, {"stall": 0}),
    ("both_passes", "batches", ["skew_p512", "skew_p512"], {"stall": 0}),
    ("rows8_full_rate", "batches", ["rows8_p512"], {"stall": 0}),
    ("lane0_rows4096", "batches", ["lane0_rows4096"], {"stall": 0}),
    ("minlen_key16", "batches", ["minlen_key16"], {"stall": 0}),
    ("string_cases", "batches",
     ["str_len0", "str_len1", "str_len3", "str_len4", "str_len31", "str_lenbyte_last"], {}),
    ("string_long", "batches",
     ["str_len32", "str_len32_end", "str_end_mixed", "str_fixed_p512", "str_key16_p7"], {}),
    ("string_errors", "batches",
     ["str_too_long", "str_past_end", "str_lenbyte_beyond", "str_truncated_bad", "str_len3"], {}),
    ("string_refused", "descriptor_refused", ["str_len4", "mixed_p7"],
     {"refused": [STRING_K2, STRING_SECOND, STRING_ROW_END, STRING_MAXIMUM_ZERO]}),
    ("string_full_rate", "rate", ["str_worst_p512", "str_rows8_p512", "str_k1_p512"], {"stall": 0}),
    ("string_after_fixed", "batches", ["str_seq1_fixed", "str_seq2_string", "str_seq1_fixed"],
     {"slot": 2, "release_host": 1}),
    ("string_order", "batches", ["str_order_lanes", "str_len3"], {}),
    ("str_lane0_rows4096", "batches", ["str_lane0_rows4096"], {"stall": 0}),
    ("hash_overrun", "hash_overrun", ["str_k1_p512", "str_len3"], {}),
    ("hash_overrun_pass2", "hash_overrun_pass2", ["str_k1_p512", "str_len3"], {}),
    ("reset_rx", "reset_rx", ["mixed_p512", "odd_lengths_p7", "mixed_p7", "mixed_p1"], {}),
    ("reset_tx", "reset_tx", ["mixed_p512", "odd_lengths_p7", "mixed_p7", "mixed_p1"], {}),
    ("reset_sdram", "reset_sdram", ["mixed_p512", "odd_lengths_p7", "mixed_p7", "mixed_p1"], {}),
    ("reset_core", "reset_core", ["mixed_p512", "odd_lengths_p7", "mixed_p7", "mixed_p1"], {}),
    ("board_reset", "board_reset", ["mixed_p512", "odd_lengths_p7", "mixed_p7", "mixed_p1"], {}),
    ("board_glitch", "board_glitch", ["mixed_p7", "odd_lengths_p7", "mixed_p1", "mixed_p7"], {}),
    ("egress_failure", "egress_failure", ["odd_lengths_p7", "mixed_p512", "mixed_p7", "mixed_p1"],
     {"timeout_us": 6000}),
    ("egress_failure_ack_wait", "egress_failure_ack_wait", ["one_row_p512", "one_row_p512", "mixed_p7"],
     {}),
    ("egress_failure_ack_reset", "egress_failure_ack_reset", ["one_row_p512", "mixed_p1"], {}),
    ("egress_failure_table_wait", "egress_failure_table_wait",
     ["mixed_p512", "one_row_p512", "one_row_p512", "mixed_p7"], {"timeout_us": 6000}),
    ("staging_corrupt", "staging_corrupt", ["mixed_p512", "mixed_p7", "mixed_p1", "odd_lengths_p7"], {}),
    ("ingress_skew_bit", "ingress_skew_bit", ["mixed_p7", "odd_lengths_p7", "mixed_p1"], {}),
    ("ingress_skew_word", "ingress_skew_word", ["mixed_p7", "odd_lengths_p7", "mixed_p1"], {}),
    ("boundary_rx", "boundary_rx", ["mixed_p7", "mixed_p1"], {}),
    ("boundary_tx", "boundary_tx", ["mixed_p7", "mixed_p1"], {}),
    ("boundary_sdram", "boundary_sdram", ["mixed_p7", "mixed_p1"], {}),
    ("boundary_core", "boundary_core", ["mixed_p7", "mixed_p1"], {}),
    ("boundary_board", "boundary_board", ["mixed_p7", "mixed_p1"], {}),
    ("egress_link_down_table", "link_down_table", ["mixed_p512", "one_row_p512", "mixed_p7"], {}),
    ("egress_hold_slot_reuse", "hold_slot_reuse", ["skew4k_p512"] + ["one_row_p512"] * 5, {}),
    ("egress_probe_ack_burst", "probe_ack_burst", ["rows4096_p64_64k"], {}),
    ("string_n200", "string_n200", ["str_n200_m8", "str_n8_row300", "str_len3"], {}),
    ("hash_overrun_pass2_port", "hash_overrun_port", ["str_k1_p512", "str_len3"], {}),
    ("identify", "identify", ["mixed_p7", "scope_string_p7"], {}),
    ("string_scope", "slot_script", ["scope_string_p7", "scope_string_p7", "scope_fixed_p7"],
     {"script": 1}),
    ("string_scope_reset", "slot_script",
     ["scope_string_p7", "scope_string_p7", "scope_fixed_p7", "scope_string_p7", "scope_fixed_p7"],
     {"script": 1}),
    ("train_record", "train_record", ["mixed_p7"], {}),
    ("train_shadow", "train_shadow", ["mixed_p7", "mixed_p1"], {}),
    ("base_tx_pass_two", "base_tx_pass_two", ["mixed_p1", "odd_lengths_p7", "mixed_p7"], {}),
    ("base_tx_pass_one", "base_tx_pass_one", ["mixed_p1", "rows4096_p64", "mixed_p7"], {}),
    ("base_core_pass_two", "base_core_pass_two", ["mixed_p1", "odd_lengths_p7", "mixed_p7"], {}),
    ("row_cut_last", "batches",
     ["str_cut_last_p0", "str_cut_last_p1", "str_cut_last_p2", "str_cut_last_l8", "str_len3"], {}),
    ("row_cut_crc", "row_cut_crc", ["str_cut_frame5", "str_len3"], {"stall": 0}),
    ("row_cut_clock_stop", "row_cut_clock_stop", ["str_cut_frame5"] * 3 + ["str_len3"], {"stall": 0}),
    ("row_cut_retrain", "row_cut_retrain", ["str_cut_frame5"] * 3 + ["str_len3"], {"stall": 0}),
    ("row_cut_reset_rx", "row_cut_reset_rx", ["str_cut_frame5"] * 4 + ["str_len3"], {"stall": 0}),
]
SMOKE = [(name, scenario, cases, dict({"timeout_us": SMOKE_TIMEOUT_US}, **settings))
         for name, scenario, cases, settings in SMOKE]

FULL = [
    ("batch_32m", "batches", ["batch_32m"], {"stall": 0, "timeout_us": 200000}),
    ("rate_32m", "rate", ["batch_32m"], {"stall": 0, "timeout_us": 200000}),
    ("alternate_32m_1m", "rate", ["batch_32m", "mixed_1m", "batch_32m", "mixed_1m"],
     {"stall": 0, "timeout_us": 600000}),
    ("line_burst", "batches", ["line_burst_p512"], {"stall": 0, "timeout_us": 20000}),
    ("rate_4m_mixed", "rate", ["mixed_1m"] * 4, {"stall": 0, "timeout_us": 20000}),
    ("min_sustain_p512", "rate", ["min_sustain_p512"] * 16, {"stall": 0, "timeout_us": 100000}),
    ("below_sustain_p512", "rate", ["below_sustain_p512"] * 16, {"stall": 0, "timeout_us": 100000}),
    ("egress_ack_hold", "egress_ack_hold", ["mixed_p512", "mixed_p7"], {}),
    ("egress_ack_hold_two_tables", "egress_ack_hold",
     ["mixed_p512", "minlen_key9", "one_row_p512", "one_row_p512"], {}),
    ("egress_ack_hold_three_tables", "egress_ack_hold_tables", ["mixed_p512"] + ["one_row_p512"] * 2, {}),
    ("egress_ack_hold_four_tables", "egress_ack_hold_tables", ["mixed_p512"] + ["one_row_p512"] * 3, {}),
    ("egress_ack_hold_timer", "egress_ack_hold_timer", ["mixed_p512"] + ["one_row_p512"] * 2, {"stall": 0}),
    ("rate_32m_rows4096", "rate", ["batch_32m_rows4096"], {"stall": 0, "timeout_us": 200000}),
    ("rate_32m_mixed", "rate", ["batch_32m_mixed"], {"stall": 0, "timeout_us": 200000}),
    ("rate_32m_p1", "rate", ["batch_32m_p1"], {"stall": 0, "timeout_us": 200000}),
    ("rate_32m_skew", "rate", ["batch_32m_skew"], {"stall": 0, "timeout_us": 200000}),
    ("str_32m_mixed", "rate", ["str_32m_mixed"], {"stall": 0, "timeout_us": 200000}),
    ("str_32m_k1", "rate", ["str_32m_k1"], {"stall": 0, "timeout_us": 200000}),
    ("str_32m_short", "rate", ["str_32m_short"], {"stall": 0, "timeout_us": 200000}),
    ("str_32m_last_byte", "batches", ["str_32m_last_byte", "str_len3"], {"stall": 0, "timeout_us": 200000}),
    ("egress_ack_hold_two_tables_nak", "table_nak_hold",
     ["mixed_p512", "minlen_key9", "one_row_p512", "one_row_p512"], {}),
    ("egress_two_tables_nak", "table_nak", ["mixed_p512", "minlen_key9", "one_row_p512", "one_row_p512"], {}),
    ("egress_ack_hold_retrain", "hold_retrain", ["mixed_p512"] + ["one_row_p512"] * 3, {}),
    ("egress_ack_hold_retrain_due", "hold_retrain_due", ["mixed_p512"] + ["one_row_p512"] * 3, {}),
]

# tests that force and probe the RTL's crossing signals, so they cannot run on a netlist, and
# that run on the build with probes when one is given
RTL_ONLY = {"boundary_rx", "boundary_tx", "boundary_sdram", "boundary_core", "boundary_board"}

# tests that hold a lane's hasher by force
RTL_ONLY |= {"hash_overrun", "hash_overrun_pass2"}

# tests that watch the egress sender or the parsers' overrun flags
RTL_ONLY |= {"egress_probe_ack_burst", "string_n200", "hash_overrun_pass2_port"}

SETS = {"smoke": SMOKE, "full": FULL}

# figures that a run prints beside its checks
FIGURES = re.compile(r"^\[\d+\] (ingress payload rate .*|egress payload rate .*|\S+: table latency .*)$")


# set once a test has failed in a run that stops at a failure, which then ends the tests still
# running, since the set has already failed
STOP = threading.Event()


class Stopped(Exception):
    pass


def expand_job(test_dir, index, case_name, model_env):
    source = os.path.join(CASES, case_name + ".json")
    if not os.path.exists(source):
        raise RuntimeError("case %s is missing (%s)" % (case_name, source))
    with open(source) as handle:
        table = json.load(handle)
    # later jobs move their region so that batches in flight never share host lines
    base = table["descriptor"].get("base", 0)
    table["descriptor"]["base"] = (base + index * BASE_STEP) % LINE_SPACE
    job_dir = os.path.join(test_dir, "job%d" % index)
    os.makedirs(job_dir, exist_ok=True)
    case_path = os.path.join(job_dir, "case.json")
    with open(case_path, "w") as handle:
        json.dump(table, handle)
    result = subprocess.run([sys.executable, "-m", "partmodel", "expand", case_path, job_dir],
                            env=model_env, capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError("model failed on %s: %s" % (case_name, result.stderr.strip()))
    with open(os.path.join(job_dir, "name"), "w") as handle:
        handle.write("%s.%d\n" % (case_name, index))
    with open(os.path.join(job_dir, "batch.len")) as handle:
        length = int(handle.read())
    return job_dir, table["descriptor"]["base"], length


def column_text(column):
    if isinstance(column, dict):
        return "%d string %d" % (column["offset"], column["maximum"])
    return "%d %d" % tuple(column)


def refused_job(test_dir, index, table):
    # the model must refuse the descriptor, and its code is the one the card must give
    try:
        Descriptor(table["columns"], table["partitions"], table.get("base", 0))
    except DescriptorError as error:
        if error.refusal is None:
            raise RuntimeError("model rejects refused descriptor %d without a code: %s" % (index, error))
        refusal = error.refusal
    else:
        raise RuntimeError("model accepts refused descriptor %d" % index)
    job_dir = os.path.join(test_dir, "refused%d" % index)
    os.makedirs(job_dir, exist_ok=True)
    lines = ["columns %d" % len(table["columns"])] + [column_text(c) for c in table["columns"]]
    lines += ["P %d" % table["partitions"], "base %d" % table.get("base", 0)]
    with open(os.path.join(job_dir, "descriptor.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(job_dir, "refusal.txt"), "w") as handle:
        handle.write("%d %s\n" % (REFUSAL_CODES[refusal], refusal))
    return job_dir


def check_regions(regions):
    spans = []
    for base, length in regions:
        lines = (length + 63) // 64
        if base + lines > LINE_SPACE:
            spans += [(base, LINE_SPACE), (0, base + lines - LINE_SPACE)]
        else:
            spans.append((base, base + lines))
    spans.sort()
    for (_, end), (start, _) in zip(spans, spans[1:]):
        if start < end:
            raise RuntimeError("job regions overlap")


def run_test(test, binaries, out_root, seed, model_env, wall_limit, plusargs=()):
    name, scenario, cases, settings = test
    binary = binaries[name in RTL_ONLY]
    test_dir = os.path.join(out_root, name)
    os.makedirs(test_dir, exist_ok=True)
    log_path = os.path.join(test_dir, "run.log")
    began = time.monotonic()
    try:
        jobs = [expand_job(test_dir, k, case, model_env) for k, case in enumerate(cases)]
        check_regions([(base, length) for _, base, length in jobs])
        refused = [refused_job(test_dir, k, table) for k, table in enumerate(settings.get("refused", []))]
        script = settings.get("script") and slot_scripts.write_script(name, test_dir, [j[0] for j in jobs])
    except (RuntimeError, OSError, ValueError, KeyError) as error:
        return name, 0, 1, "cannot start: %s" % error, 0.0, []
    command = [binary, "+test=" + scenario, "+seed=%d" % seed, "+jobs=%d" % len(jobs)]
    command += ["+job%d=%s" % (k, job_dir) for k, (job_dir, _, _) in enumerate(jobs)]
    for key in ("stall", "timeout_us", "skew", "slot"):
        if key in settings:
            command.append("+%s=%d" % (key, settings[key]))
    if settings.get("release_host"):
        command.append("+release_host")
    command += ["+refused=%d" % len(refused)] if refused else []
    command += ["+refused%d=%s" % (k, job_dir) for k, job_dir in enumerate(refused)]
    command += ["+script=" + script] if script else []
    command += list(plusargs)
    if STOP.is_set():
        raise Stopped(name)
    try:
        with open(log_path, "w") as log:
            process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT)
    except OSError as error:
        return name, 0, 1, "cannot run %s: %s" % (binary, error), 0.0, []
    started = time.monotonic()
    code = None
    while code is None:
        try:
            code = process.wait(timeout=1)
        except subprocess.TimeoutExpired:
            if STOP.is_set() or time.monotonic() - started > wall_limit:
                process.kill()
                process.wait()
                if STOP.is_set():
                    raise Stopped(name)
                return name, 0, 1, "wall-clock time-out after %d s, see %s" % (wall_limit, log_path), \
                    time.monotonic() - began, []
    elapsed = time.monotonic() - began
    with open(log_path, errors="replace") as log:
        lines = [line.rstrip("\n") for line in log]
    counts = None
    for line in reversed(lines):
        match = re.fullmatch(r"(\d+) passed, (\d+) failed", line.strip())
        if match:
            counts = int(match.group(1)), int(match.group(2))
            break
    figures = [match.group(1) for match in map(FIGURES.match, lines) if match]
    if counts is None:
        return name, 0, 1, "no result line (exit %d), see %s" % (code, log_path), elapsed, figures
    passed, failed = counts
    if code != 0 and failed == 0:
        failed = 1
    detail = [line for line in lines if line.startswith(("FAIL", "PASS"))]
    return name, passed, failed, "; ".join(detail) or "exit %d" % code, elapsed, figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--binary", default=os.path.join(ROOT, "build", "tb", "obj", "tb_top"))
    parser.add_argument("--probe-binary", help="build with the boundary probes, for their tests")
    parser.add_argument("--no-probes", action="store_true",
                        help="leave out the tests that need the build with probes")
    parser.add_argument("--set", choices=sorted(SETS), default="smoke")
    parser.add_argument("--only", nargs="*", help="run only these tests of the set")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "tb", "run"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=os.cpu_count() or 1)
    parser.add_argument("--wall", type=int, default=900, help="wall-clock limit a test, seconds")
    parser.add_argument("--misses", help="file of listed misses: a test name and its reason a line")
    parser.add_argument("--plusarg", action="append", default=[], help="plusarg given to every test")
    parser.add_argument("--stop-on-fail", action="store_true",
                        help="start no further test once one has failed (planted-fault runs)")
    args = parser.parse_args()

    # a listed miss still runs and is reported; it stops failing the set only while it fails
    misses = {}
    if args.misses:
        with open(args.misses) as handle:
            for line in handle:
                line = line.split("#", 1)[0].strip()
                if line:
                    name, _, reason = line.partition(" ")
                    misses[name] = reason.strip()

    tests = SETS[args.set]
    if args.only:
        unknown = set(args.only) - {test[0] for test in tests}
        if unknown:
            print("unknown tests: %s" % ", ".join(sorted(unknown)))
            print("0 passed, 1 failed")
            return 1
        tests = [test for test in tests if test[0] in args.only]
    if args.no_probes:
        left_out = [test[0] for test in tests if test[0] in RTL_ONLY]
        tests = [test for test in tests if test[0] not in RTL_ONLY]
        if left_out:
            print("not run, no build with probes: %s" % ", ".join(left_out))
    binaries = (args.binary, args.probe_binary or args.binary)
    for binary in set(binaries):
        if not os.access(binary, os.X_OK):
            print("testbench binary %s is missing, run make tb-build" % binary)
            print("0 passed, 1 failed")
            return 1

    model_env = dict(os.environ, PYTHONPATH=os.path.join(ROOT, "model"))
    out_root = os.path.join(args.out, args.set)
    total_passed = total_failed = 0
    began = time.monotonic()
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_test, test, binaries, out_root, args.seed, model_env, args.wall, args.plusarg)
                   for test in tests]

        # a failure stops the set as soon as it ends, not when its turn to be printed comes
        def stop_after_failure(future):
            if future.cancelled() or future.exception() is not None:
                return
            if future.result()[2] and future.result()[0] not in misses:
                STOP.set()
                for later in futures:
                    later.cancel()
        if args.stop_on_fail:
            for future in futures:
                future.add_done_callback(stop_after_failure)

        listed = []
        skipped = 0
        stopped = []
        for future in futures:
            try:
                name, passed, failed, detail, elapsed, figures = future.result()
            except concurrent.futures.CancelledError:
                skipped += 1
                continue
            except Stopped as test:
                stopped.append(str(test))
                continue
            verdict = "ok  " if failed == 0 else "FAIL"
            if name in misses and failed:
                verdict = "MISS"
                listed.append(name)
            elif name in misses:
                verdict = "FAIL"
                detail = "listed as a miss but passed, update the list; " + detail
                failed = 1
            if verdict != "MISS":
                total_passed += passed
                total_failed += failed
            print("%-22s %s  %d passed, %d failed  %.0f s  %s" % (
                name, verdict, passed, failed, elapsed, detail))
            for figure in figures:
                print("    %s" % figure)
            if args.stop_on_fail and total_failed:
                STOP.set()
                for later in futures:
                    later.cancel()
    print("wall time %.0f s" % (time.monotonic() - began))
    if skipped or stopped:
        print("stopped after a failure, %d tests not started" % skipped)
    if stopped:
        print("ended unfinished after a failure: %s" % ", ".join(stopped))
    for name in listed:
        print("listed miss, still failing: %s (%s)" % (name, misses[name]))
    print("%d passed, %d failed" % (total_passed, total_failed))
    return 1 if total_failed else 0


if __name__ == "__main__":
    sys.exit(main())
