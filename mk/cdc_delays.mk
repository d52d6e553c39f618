CDC_DELAYS_OUT := build/cdc/delays

.PHONY: cdc-delays cdc-delays-selftest cdc-delays-ing

# crossings of a routed design against the crossing tables of the specification and the plan,
# outside ci because it needs make pnr first
cdc-delays:
	python3 scripts/cdc_delays.py $(FLOW_OUT)/seed$(FLOW_SEED)/routed.json $(FLOW_OUT)/seed$(FLOW_SEED)/report.json

# the same check on planted copies of that routed design, each must fail
cdc-delays-selftest:
	python3 tests/cases/cdc/plant.py $(FLOW_OUT)/seed$(FLOW_SEED)/routed.json \
		$(FLOW_OUT)/seed$(FLOW_SEED)/report.json $(CDC_DELAYS_OUT)/plants

# the ingress unit's crossings on its out-of-context run, after make ing-ooc
cdc-delays-ing:
	python3 scripts/cdc_delays.py --unit ingress.core $(ING_BUILD)/ooc/ing_core_routed.json \
		$(ING_BUILD)/ooc/ing_core_report.json
