#!/bin/sh
# plant each fault in a copy of the good LPF and expect check_pins.py to name it
good=$1
out=$2
mkdir -p "$out"
failures=0
passes=0

if python3 scripts/check_pins.py "$good" > "$out/good.log" 2>&1; then
    echo "selftest: good LPF passes"
    passes=$((passes + 1))
else
    echo "selftest: FAIL: good LPF rejected"
    cat "$out/good.log"
    failures=$((failures + 1))
fi

for plant in tests/cases/pins/*.sed; do
    name=$(basename "$plant" .sed)
    expect=$(sed -n 's/^# expect: //p' "$plant")
    sed -f "$plant" "$good" > "$out/$name.lpf"

    # a plant that no longer matches the LPF must not pass quietly
    if [ -z "$expect" ] || cmp -s "$good" "$out/$name.lpf"; then
        echo "selftest: FAIL: $name did not change the LPF or has no expect line"
        failures=$((failures + 1))
        continue
    fi

    python3 scripts/check_pins.py "$out/$name.lpf" > "$out/$name.log" 2>&1
    rc=$?
    if [ $rc -eq 1 ] && grep -qF -- "$expect" "$out/$name.log"; then
        echo "selftest: $name rejected: $(grep -F -- "$expect" "$out/$name.log" | head -1)"
        passes=$((passes + 1))
    else
        echo "selftest: FAIL: $name exit $rc, expected '$expect'"
        cat "$out/$name.log"
        failures=$((failures + 1))
    fi
done

echo "pins: $passes passed, $failures failed"
[ $failures -eq 0 ]
