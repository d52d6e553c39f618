SHELL := /bin/bash
.DEFAULT_GOAL := test

include $(sort $(wildcard mk/*.mk))

# make -j starts them in this order, the longest first
CI_CHECKS := tb-smoke mutants core-boundaries pack-check \
	model-test cases pins-check pins-selftest \
	cdc-lint cmb-lint scn-lint hst-lint prs-lint egr-lint ing-lint sdr-lint \
	cdc-test cdc-checks cmb-test scn-test hst-test prs-test prs-string-test egr-test ing-test sdr-test \
	bm-lint core-lint bm-test \
	tb-icarus-reset hold-selftest core-boundaries-selftest \
	parser-size-selftest frozen-ports frozen-ports-selftest reset-timing-selftest release-selftest

.PHONY: test model mutants
test: $(CI_CHECKS)
	@echo "make test: every CI check ran and passed"

# protocol models, outside ci
model: release-tools murphi-link murphi-hst

# planted faults, each must be caught by its check
mutants:
	python3 scripts/mutants.py run
