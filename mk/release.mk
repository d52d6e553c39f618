RELEASE_OUT ?= build/release

.PHONY: release release-tools release-selftest

# the protocol models (make model) need rumur, which the machine image lacks; apt gives it
release-tools:
	command -v rumur >/dev/null || { DEBIAN_FRONTEND=noninteractive apt-get update -q && \
		DEBIAN_FRONTEND=noninteractive apt-get install -y -q rumur >/dev/null; }
	command -v rumur >/dev/null

# every full-size check from a clean checkout, outside ci: four seeds with their hold and crossing
# checks and bitstreams, the netlist smoke set, line coverage, the full-length set, the four-state
# reset run, the protocol models and the pin check
release: release-tools
	python3 scripts/release.py --out $(RELEASE_OUT) --seeds $(FLOW_SEEDS) --committed-seed $(FLOW_SEED)

# good and planted seed folders and step codes, each must get its own verdict
release-selftest:
	python3 tests/cases/release/selftest.py build/release-selftest
