SHELL := /bin/bash
.DEFAULT_GOAL := test

include $(sort $(wildcard mk/*.mk))

CI_CHECKS := model-test cases pins-check pins-selftest

.PHONY: test model
test: $(CI_CHECKS)
	@echo "make test: every CI check ran and passed"
