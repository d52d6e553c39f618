#!/bin/sh
# synthesize each variant of the planted design and expect boundary_paths.py to pass or to name the fault
out=$1
synth=$2
mkdir -p "$out"
failures=0
passes=0

for variant in REGISTERED COMBINATIONAL THROUGH; do
    yosys -q -l "$out/$variant.yosys.log" \
        -p "read_verilog -D$variant tests/cases/boundary/plant.v; $synth -top plant_top -json $out/$variant.json" \
        || { echo "selftest: FAIL: synthesis of $variant"; exit 1; }
done
head -c 3000 "$out/REGISTERED.json" > "$out/truncated.json"
sed 's/"type": "LUT4"/"type": "LUT9"/' "$out/COMBINATIONAL.json" > "$out/unknown_cell.json"
cmp -s "$out/COMBINATIONAL.json" "$out/unknown_cell.json" && { echo "selftest: FAIL: no LUT4 to rename"; exit 1; }

# name|netlist|exit|expected text|arguments
while IFS='|' read -r name netlist status expect extra; do
    [ -z "$name" ] && continue
    python3 scripts/boundary_paths.py "$out/$netlist.json" --top plant_top $extra \
        > "$out/$name.log" 2>&1
    rc=$?
    if [ $rc -eq "$status" ] && grep -qF -- "$expect" "$out/$name.log"; then
        echo "selftest: $name: $(grep -F -- "$expect" "$out/$name.log" | head -1 | sed 's/^ *//')"
        passes=$((passes + 1))
    else
        echo "selftest: FAIL: $name exit $rc, expected $status and '$expect'"
        cat "$out/$name.log"
        failures=$((failures + 1))
    fi
done <<CASES
registered|REGISTERED|0|0 crossings, 0 through paths|--parent .
combinational|COMBINATIONAL|1|CROSSING: sender.out_data[3:0] -> relay.in_data[3:0], 4 bits, sender 1 levels|--parent .
through|THROUGH|1|CROSSING: relay.out_data[3:0] -> receiver.in_data[3:0], 4 bits, sender - levels, receiver 2 levels, through from in_data|--parent .
waived|COMBINATIONAL|0|waived (line 1): sender.out_data[3:0] -> relay.in_data[3:0]|--parent . --waivers tests/cases/boundary/waive_sender.txt
stale_waiver|REGISTERED|1|STALE: waiver line 1 (sender.out_data -> relay.in_data)|--parent . --waivers tests/cases/boundary/waive_sender.txt
waiver_without_reason|COMBINATIONAL|1|expected 'sender -> receiver reason'|--parent . --waivers tests/cases/boundary/waive_no_reason.txt
missing_instance|REGISTERED|1|instance relay.spare is not in the netlist|--parent . --require relay.spare
no_units|REGISTERED|1|no unit instances found under receiver|--parent . --parent receiver
truncated_netlist|truncated|1|cannot read netlist|--parent .
unknown_cell|unknown_cell|1|unknown cell type LUT9|--parent .
CASES

echo "boundary selftest: $passes passed, $failures failed"
[ $failures -eq 0 ] && [ $passes -eq 10 ]
