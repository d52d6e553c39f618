PINS_LPF := constraints/irbid.lpf
PINS_OUT := build/pins

.PHONY: pins-check pins-selftest pins-pnr pins-doc

pins-check:
	python3 scripts/check_pins.py $(PINS_LPF) --doc doc/pinout.rst

pins-selftest:
	sh tests/pins/selftest.sh $(PINS_LPF) $(PINS_OUT)/selftest

pins-doc:
	python3 scripts/check_pins.py $(PINS_LPF) --doc doc/pinout.rst --write-doc

# every port on a register, placed and routed against the LPF with no unconstrained IO allowed
pins-pnr:
	mkdir -p $(PINS_OUT)/pnr
	python3 tests/pins/make_top.py constraints/ports.txt > $(PINS_OUT)/pnr/irbid_top.v
	yosys -q -l $(PINS_OUT)/pnr/yosys.log -p "read_verilog $(PINS_OUT)/pnr/irbid_top.v; synth_ecp5 -top irbid_top -json $(PINS_OUT)/pnr/irbid_top.json"
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json $(PINS_OUT)/pnr/irbid_top.json \
		--lpf $(PINS_LPF) --textcfg $(PINS_OUT)/pnr/irbid_top.config -l $(PINS_OUT)/pnr/nextpnr.log
	ecppack $(PINS_OUT)/pnr/irbid_top.config $(PINS_OUT)/pnr/irbid_top.bit
