#!/bin/sh
# synthesize the plant with and without its kept unit and expect unit_size.py to count it or to name the fault
out=$1
mkdir -p "$out"
failures=0
passes=0

read_plant="read_verilog tests/cases/size/plant.v"
yosys -q -l "$out/kept.yosys.log" -p "$read_plant; synth_ecp5 -nowidelut -top plant_top -run begin:coarse; \
    setattr -mod -set keep_hierarchy 1 plant_unit; synth_ecp5 -nowidelut -top plant_top -run coarse: -json $out/kept.json" \
    || { echo "selftest: FAIL: synthesis of the kept plant"; exit 1; }
yosys -q -l "$out/flat.yosys.log" -p "$read_plant; synth_ecp5 -nowidelut -top plant_top -json $out/flat.json" \
    || { echo "selftest: FAIL: synthesis of the flat plant"; exit 1; }
head -c 3000 "$out/kept.json" > "$out/truncated.json"
sed 's/"type": "LUT4"/"type": "LUT9"/' "$out/kept.json" > "$out/unknown_cell.json"
cmp -s "$out/kept.json" "$out/unknown_cell.json" && { echo "selftest: FAIL: no LUT4 to rename"; exit 1; }

# the card's LUT cells must equal nextpnr's TRELLIS_COMB after packing
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --pack-only --json "$out/kept.json" \
    -l "$out/pack.log" --quiet || { echo "selftest: FAIL: nextpnr could not pack the plant"; exit 1; }
packed=$(sed -n 's/.*TRELLIS_COMB: *\([0-9]*\)\/.*/\1/p' "$out/pack.log")
counted=$(python3 scripts/unit_size.py "$out/kept.json" --top plant_top --parser unit \
    | sed -n 's/^| \*\*plant_top (whole card)\*\* | \([0-9,]*\) |.*/\1/p' | tr -d ,)
if [ -n "$packed" ] && [ "$packed" = "$counted" ]; then
    echo "selftest: packed: $counted LUT cells, nextpnr packs $packed TRELLIS_COMB"
    passes=$((passes + 1))
else
    echo "selftest: FAIL: packed: counted '$counted' LUT cells, nextpnr packs '$packed' TRELLIS_COMB"
    failures=$((failures + 1))
fi

# name;netlist;exit;expected text;arguments
while IFS=';' read -r name netlist status expect extra; do
    [ -z "$name" ] && continue
    python3 scripts/unit_size.py "$out/$netlist.json" --top plant_top $extra > "$out/$name.log" 2>&1
    rc=$?
    if [ $rc -eq "$status" ] && grep -qF -- "$expect" "$out/$name.log"; then
        echo "selftest: $name: $(grep -F -- "$expect" "$out/$name.log" | head -1)"
        passes=$((passes + 1))
    else
        echo "selftest: FAIL: $name exit $rc, expected $status and '$expect'"
        cat "$out/$name.log"
        failures=$((failures + 1))
    fi
done <<CASES
kept;kept;0;| **unit (plant_unit)** | 70 | 10 | 49 | 1 | 0 |;--parser unit
within_limit;kept;0;growth +6 (+9.4%), at most 70 allowed;--parser unit --baseline 64
grown;kept;1;parsers grew past 10%;--parser unit --baseline 63
flat;flat;1;instance unit is not in the netlist as a kept hierarchy;--parser unit
missing_instance;kept;1;instance spare is not in the netlist as a kept hierarchy;--parser unit --parser spare
missing_netlist;absent;1;netlist $out/absent.json is missing;--parser unit
truncated_netlist;truncated;1;cannot read netlist;--parser unit
unknown_cell;unknown_cell;1;unknown cell type LUT9 in unit;--parser unit
CASES

echo "size selftest: $passes passed, $failures failed"
[ $failures -eq 0 ] && [ $passes -eq 9 ]
