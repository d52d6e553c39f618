RELEASE_OUT ?= build/release

.PHONY: release

# every full-size check from a clean checkout, outside ci: four seeds with their hold and crossing
# checks and bitstreams, the netlist smoke set, line coverage, the full-length set, the four-state
# reset run, the protocol models and the pin check
release:
	python3 scripts/release.py --out $(RELEASE_OUT) --seeds $(FLOW_SEEDS) --committed-seed $(FLOW_SEED)
