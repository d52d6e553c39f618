MODEL_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
MODEL_BUILD := $(MODEL_ROOT)/build/model
MODEL_PYTHON ?= python3

.PHONY: model-test cases model-full

model-test:
	mkdir -p $(MODEL_BUILD)
	cd $(MODEL_ROOT) && PYTHONPATH=$(MODEL_ROOT)/model $(MODEL_PYTHON) -m pytest tests/model \
		-p no:cacheprovider --junitxml=$(MODEL_BUILD)/pytest.xml >$(MODEL_BUILD)/pytest.log 2>&1; \
		status=$$?; cat $(MODEL_BUILD)/pytest.log; exit $$status

# regenerate into build/ and compare, so a stale or hand-edited case file fails. Only the
# top-level json files are ours, because tests/cases also holds other units' inputs.
cases:
	rm -rf $(MODEL_BUILD)/cases
	$(MODEL_PYTHON) $(MODEL_ROOT)/scripts/gen_cases.py --out $(MODEL_BUILD)/cases
	cd $(MODEL_ROOT)/tests/cases && ls *.json >$(MODEL_BUILD)/cases.committed
	cd $(MODEL_BUILD)/cases && ls *.json >$(MODEL_BUILD)/cases.generated
	diff $(MODEL_BUILD)/cases.committed $(MODEL_BUILD)/cases.generated
	for file in $(MODEL_BUILD)/cases/*.json; do \
		cmp $$file $(MODEL_ROOT)/tests/cases/$${file##*/} || exit 1; \
	done

MODEL_FULL_COMPLETE := batch_32m str_32m_mixed str_32m_k1 str_32m_short

model-full:
	mkdir -p $(MODEL_BUILD)/full
	cd $(MODEL_ROOT) && for name in $(MODEL_FULL_COMPLETE) batch_32m_plus8 str_32m_last_byte; do \
		PYTHONPATH=$(MODEL_ROOT)/model $(MODEL_PYTHON) -m partmodel expand tests/cases/$$name.json \
			$(MODEL_BUILD)/full/$$name || exit 1; \
	done
	for name in $(MODEL_FULL_COMPLETE); do \
		grep -qx COMPLETE $(MODEL_BUILD)/full/$$name/expect.txt || { echo "$$name did not complete"; exit 1; }; \
		awk '$$1 == "FULL" { total += 64; next } $$1 == "PARTIAL" { total += $$4 - $$3 + 1; next } \
			{ exit 1 } END { if (total != 33554432) exit 1 }' $(MODEL_BUILD)/full/$$name/writes.txt \
			|| { echo "$$name: writes do not add up to 2^25 bytes"; exit 1; }; \
	done
	grep -qx 'FAILED BATCH_SIZE' $(MODEL_BUILD)/full/batch_32m_plus8/expect.txt
	grep -qx 'FAILED STRING_LENGTH' $(MODEL_BUILD)/full/str_32m_last_byte/expect.txt
