BOUNDARY_OUT := build/boundary
BOUNDARY_RTL := $(sort $(wildcard rtl/*.v))
BOUNDARY_JSON := $(BOUNDARY_OUT)/irbid_top.json
BOUNDARY_WAIVERS := tests/boundary_waivers.txt
BOUNDARY_SYNTH := synth_ecp5 -nowidelut -noflatten
BOUNDARY_UNITS := ingress egress staging core \
	core.pass_one core.pass_two core.scan core.merge core.manager core.table_skid core.line_skid \
	core.lane[0].histogram core.lane[1].histogram core.lane[2].histogram core.lane[3].histogram \
	core.lane[0].combiner core.lane[1].combiner core.lane[2].combiner core.lane[3].combiner

.PHONY: core-boundaries core-boundaries-selftest

# unflattened, so that every unit keeps its ports
$(BOUNDARY_JSON): $(BOUNDARY_RTL) mk/boundary.mk
	mkdir -p $(BOUNDARY_OUT)
	python3 scripts/stage.py $(BOUNDARY_OUT)/synth.stamp $(addprefix -i ,$(BOUNDARY_RTL)) -o $(BOUNDARY_JSON) -- \
		yosys -q -l $(BOUNDARY_OUT)/synth.log -p "$(BOUNDARY_SYNTH) -top irbid_top -json $(BOUNDARY_JSON)" $(BOUNDARY_RTL)

# units of the card and of the core, every stream registered at its sender
core-boundaries: $(BOUNDARY_JSON)
	python3 scripts/boundary_paths.py $(BOUNDARY_JSON) --top irbid_top --parent . --parent core \
		$(foreach unit,$(BOUNDARY_UNITS),--require '$(unit)') \
		--waivers $(BOUNDARY_WAIVERS) --report $(BOUNDARY_OUT)/report.md

core-boundaries-selftest:
	sh tests/cases/boundary/selftest.sh $(BOUNDARY_OUT)/selftest "$(BOUNDARY_SYNTH)"
