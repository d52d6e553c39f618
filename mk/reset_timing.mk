RESET_OUT := build/reset
RESET_NEXTPNR := nextpnr-ecp5 --85k --package CABGA756 --speed 8
RESET_CASES := reset_pair late_release late_clock
RESET_SELFTEST := $(RESET_OUT)/selftest

.PHONY: reset-timing reset-timing-seeds reset-timing-selftest

# recovery and removal of the asynchronous resets and hold from the ingress gearboxes, on a routed seed,
# outside ci because it needs make pnr first. It reads the sdf of make hold-check, written here the same
# way when missing. RESET_SDF names another sdf of the same routed design, which is then read as it is.
RESET_SDF ?=

reset-timing:
ifeq ($(RESET_SDF),)
	mkdir -p $(HOLD_SEED_OUT)
	python3 scripts/stage.py $(HOLD_SEED_OUT)/sdf.stamp -i $(FLOW_SEED_OUT)/routed.json -o $(HOLD_SEED_OUT)/routed.sdf -- \
		$(HOLD_NEXTPNR) --json $(FLOW_SEED_OUT)/routed.json --no-pack --no-place --no-route -q \
		--sdf $(HOLD_SEED_OUT)/routed.sdf -l $(HOLD_SEED_OUT)/sdf.log
endif
	python3 scripts/reset_timing.py $(FLOW_SEED_OUT)/routed.json $(FLOW_SEED_OUT)/report.json \
		$(or $(RESET_SDF),$(HOLD_SEED_OUT)/routed.sdf) --list 3

# every seed of FLOW_SEEDS reported, also after one of them fails
reset-timing-seeds:
	status=0; for seed in $(FLOW_SEEDS); do $(MAKE) --no-print-directory reset-timing FLOW_SEED=$$seed || status=1; done; \
		exit $$status

# planted cases and planted inputs, each must get its own verdict
reset-timing-selftest: $(RESET_SELFTEST)/cases.stamp
	python3 tests/cases/reset_timing/plant.py $(RESET_SELFTEST)

# one case after another, so that the self-test never runs two nextpnr at once. nextpnr's exit
# status is kept, because it fails the late release on its own
$(RESET_SELFTEST)/cases.stamp: $(foreach case,$(RESET_CASES),tests/cases/reset_timing/$(case).v) \
		tests/cases/reset_timing/ingress_lane.v tests/cases/reset_timing/reset_timing.lpf mk/reset_timing.mk
	for case in $(RESET_CASES); do \
		out=$(RESET_SELFTEST)/$$case; mkdir -p $$out; \
		yosys -q -l $$out/synth.log -p "read_verilog tests/cases/reset_timing/$$case.v tests/cases/reset_timing/ingress_lane.v; \
			synth_ecp5 -top $$case -json $$out/synth.json" || exit 1; \
		$(RESET_NEXTPNR) --json $$out/synth.json --lpf tests/cases/reset_timing/reset_timing.lpf --placer static --seed 1 -q \
			--report $$out/report.json --detailed-timing-report --write $$out/routed.json -l $$out/route.log; \
		echo $$? > $$out/route.status; \
		$(RESET_NEXTPNR) --json $$out/routed.json --no-pack --no-place --no-route -q --sdf $$out/routed.sdf \
			-l $$out/sdf.log || exit 1; \
	done
	touch $@
