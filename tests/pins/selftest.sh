#!/bin/sh
# plant each fault in a copy of the good LPF, of the RTL file that a plant
# names in its file line or of the netlist in its netlist line, and expect
# check_pins.py to name it
good=$1
out=$2
netlist=tests/cases/pins/netlist_good.json
mkdir -p "$out"
failures=0
passes=0

if python3 scripts/check_pins.py "$good" --netlist "$netlist" > "$out/good.log" 2>&1; then
    echo "selftest: good LPF, RTL and netlist pass"
    passes=$((passes + 1))
else
    echo "selftest: FAIL: good LPF, RTL or netlist rejected"
    cat "$out/good.log"
    failures=$((failures + 1))
fi

for plant in tests/cases/pins/*.sed; do
    name=$(basename "$plant" .sed)
    expect=$(sed -n 's/^# expect: //p' "$plant")
    target=$(sed -n 's/^# file: //p' "$plant")
    placed=$(sed -n 's/^# netlist: //p' "$plant")
    lpf=$good
    rtl=rtl
    options=
    if [ -n "$placed" ]; then
        target=$placed
        original=$placed
        planted=$out/$name.json
        options="--netlist $planted"
    elif [ -n "$target" ]; then
        rtl=$out/$name.rtl
        rm -rf "$rtl"
        mkdir -p "$rtl"
        cp rtl/*.v "$rtl/"
        original=$target
        planted=$rtl/$(basename "$target")
    else
        lpf=$out/$name.lpf
        original=$good
        planted=$lpf
    fi
    if [ -f "$original" ]; then
        sed -f "$plant" "$original" > "$planted.tmp" && mv "$planted.tmp" "$planted"
    fi

    # a plant that no longer matches its file must not pass quietly
    if [ -z "$expect" ] || [ ! -f "$original" ] || cmp -s "$original" "$planted"; then
        echo "selftest: FAIL: $name did not change ${target:-the LPF} or has no expect line"
        failures=$((failures + 1))
        continue
    fi

    python3 scripts/check_pins.py "$lpf" --rtl "$rtl" $options > "$out/$name.log" 2>&1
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
