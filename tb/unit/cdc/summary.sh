#!/bin/sh
# Totals the "N passed, M failed" lines of test logs. Each log LOG has its
# exit status in LOG.rc. A missing result line or status, or a non-zero exit
# with no failure counted, adds one failure.
passed=0
failed=0
for log in "$@"; do
    line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" 2>/dev/null | tail -n 1)
    status=$(cat "$log.rc" 2>/dev/null || echo missing)
    if [ -z "$line" ]; then
        echo "$log: no result line (exit $status)"
        failed=$((failed + 1))
        continue
    fi
    run_passed=${line%% passed*}
    run_failed=$(echo "$line" | sed 's/.* passed, \([0-9]*\) failed/\1/')
    if [ "$status" != 0 ] && [ "$run_failed" -eq 0 ]; then
        echo "$log: $line, but exit $status"
        run_failed=1
    else
        echo "$log: $line"
    fi
    passed=$((passed + run_passed))
    failed=$((failed + run_failed))
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
