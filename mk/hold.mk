HOLD_OUT := build/hold
HOLD_NEXTPNR := nextpnr-ecp5 --85k --package CABGA756 --speed 8
HOLD_SEED_OUT = $(HOLD_OUT)/$(notdir $(abspath $(FLOW_OUT)))/seed$(FLOW_SEED)
HOLD_CASES := register_pair late_capture late_launch
HOLD_SELFTEST := $(HOLD_OUT)/selftest

.PHONY: hold-check hold-seeds hold-selftest

# hold within each clock of a routed seed, outside ci because it needs make pnr first.
# nextpnr reads the routed design back only to write its sdf, which the route step does not keep
hold-check:
	mkdir -p $(HOLD_SEED_OUT)
	python3 scripts/stage.py $(HOLD_SEED_OUT)/sdf.stamp -i $(FLOW_SEED_OUT)/routed.json -o $(HOLD_SEED_OUT)/routed.sdf -- \
		$(HOLD_NEXTPNR) --json $(FLOW_SEED_OUT)/routed.json --no-pack --no-place --no-route -q \
		--sdf $(HOLD_SEED_OUT)/routed.sdf -l $(HOLD_SEED_OUT)/sdf.log
	python3 scripts/hold_check.py $(FLOW_SEED_OUT)/routed.json $(FLOW_SEED_OUT)/report.json \
		$(FLOW_SEED_OUT)/route.log $(HOLD_SEED_OUT)/routed.sdf --list 3

# every seed of FLOW_SEEDS reported, also after one of them fails
hold-seeds:
	status=0; for seed in $(FLOW_SEEDS); do $(MAKE) --no-print-directory hold-check FLOW_SEED=$$seed || status=1; done; \
		exit $$status

# planted cases and planted inputs, each must get its own verdict
hold-selftest: $(HOLD_SELFTEST)/cases.stamp
	python3 tests/cases/hold/plant.py $(HOLD_SELFTEST)

# one case after another, so that the self-test never runs two nextpnr at once. nextpnr's exit
# status is kept, because it fails one planted case on its own
$(HOLD_SELFTEST)/cases.stamp: $(foreach case,$(HOLD_CASES),tests/cases/hold/$(case).v) tests/cases/hold/hold.lpf mk/hold.mk
	for case in $(HOLD_CASES); do \
		out=$(HOLD_SELFTEST)/$$case; mkdir -p $$out; \
		yosys -q -l $$out/synth.log -p "read_verilog tests/cases/hold/$$case.v; synth_ecp5 -top $$case -json $$out/synth.json" || exit 1; \
		$(HOLD_NEXTPNR) --json $$out/synth.json --lpf tests/cases/hold/hold.lpf --placer static --seed 1 -q \
			--report $$out/report.json --detailed-timing-report --write $$out/routed.json -l $$out/route.log; \
		echo $$? > $$out/route.status; \
		$(HOLD_NEXTPNR) --json $$out/routed.json --no-pack --no-place --no-route -q --sdf $$out/routed.sdf \
			-l $$out/sdf.log || exit 1; \
	done
	touch $@
