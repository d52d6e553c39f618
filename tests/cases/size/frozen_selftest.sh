#!/bin/sh
# plant changes in copies of the LPF and the port list and expect frozen_ports.py to pass or to name them
commit=$1
out=$2
mkdir -p "$out"
failures=0
passes=0

plant() {
    cp constraints/irbid.lpf "$out/$1.lpf"
    cp constraints/ports.txt "$out/$1.txt"
}

plant same
plant pll
printf 'LOCATE COMP "clocks/core_pll" SITE "PLL_BR0";\n' >> "$out/pll.lpf"
plant site
sed -i 's/LOCATE COMP "ref_clk" SITE "P5";/LOCATE COMP "ref_clk" SITE "P4";/' "$out/site.lpf"
plant standard
sed -i 's/IOBUF PORT "rx_status" IO_TYPE=LVDS;/IOBUF PORT "rx_status" IO_TYPE=LVCMOS25;/' "$out/standard.lpf"
plant drive
sed -i 's/IOBUF PORT "irq_n" IO_TYPE=LVCMOS33 OPENDRAIN=ON DRIVE=8/IOBUF PORT "irq_n" IO_TYPE=LVCMOS33 OPENDRAIN=ON DRIVE=12/' "$out/drive.lpf"
plant new_pin
printf 'LOCATE COMP "spare" SITE "A3";\nIOBUF PORT "spare" IO_TYPE=LVCMOS33;\n' >> "$out/new_pin.lpf"
plant width
sed -i 's/^led             out      4 /led             out      5 /' "$out/width.txt"
plant unparsed
printf 'LOCATE COMP "led[0]" SITE;\n' >> "$out/unparsed.lpf"
for name in site standard drive width; do
    cmp -s "constraints/irbid.lpf" "$out/$name.lpf" && cmp -s "constraints/ports.txt" "$out/$name.txt" \
        && { echo "selftest: FAIL: nothing planted for $name"; exit 1; }
done

# name;files;exit;expected text;commit
while IFS=';' read -r name files status expect against; do
    [ -z "$name" ] && continue
    python3 scripts/frozen_ports.py --commit "$against" --lpf "$out/$files.lpf" --ports "$out/$files.txt" \
        > "$out/$name.log" 2>&1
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
same;same;0;frozen_ports: unchanged, 46 ports, 241 sites, 241 IOBUF settings;$commit
pll;pll;0;not compared: LOCATE COMP "clocks/core_pll" SITE "PLL_BR0";$commit
site;site;1;site of ref_clk changed: P5 -> P4;$commit
standard;standard;1;IOBUF of rx_status changed: IO_TYPE=LVDS -> IO_TYPE=LVCMOS25;$commit
drive;drive;1;IOBUF of irq_n changed;$commit
new_pin;new_pin;1;site of spare added (A3);$commit
width;width;1;port led changed: out 4 LVCMOS33 4 - -> out 5 LVCMOS33 4 -;$commit
unparsed;unparsed;1;unparsed statement: LOCATE COMP "led[0]" SITE;$commit
unknown_commit;same;1;cannot read constraints/ports.txt at 0000000;0000000
CASES

echo "frozen ports selftest: $passes passed, $failures failed"
[ $failures -eq 0 ] && [ $passes -eq 9 ]
