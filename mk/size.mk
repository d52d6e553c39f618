SIZE_OUT := build/size
SIZE_RTL := $(sort $(wildcard rtl/*.v))
SIZE_PARSERS := core.pass_one core.pass_two

.PHONY: parser-size parser-size-selftest frozen-ports frozen-ports-selftest

# the release flow of mk/flow.mk with some modules kept as hierarchy, so that their cells
# can still be told apart after abc9. passes keeps only the two parser tops and gives
# the figure the growth limit applies to. units also keeps the splitter, descriptor and
# lanes for the breakdown, at the cost of every optimization across those boundaries.
SIZE_KEEP_passes := prs_pass1 prs_pass2
SIZE_KEEP_units := prs_pass1 prs_pass2 prs_config prs_split prs_lane1 prs_lane2
SIZE_SYNTH = synth_ecp5 -nowidelut -top irbid_top -run begin:coarse; \
	setattr -mod -set keep_hierarchy 1 $(1); \
	synth_ecp5 -nowidelut -top irbid_top -run coarse: -json $(2)

$(SIZE_OUT)/%/irbid_top.json: $(SIZE_RTL) mk/size.mk
	mkdir -p $(SIZE_OUT)/$*
	python3 scripts/stage.py $(SIZE_OUT)/$*/synth.stamp $(addprefix -i ,$(SIZE_RTL)) -o $@ -- \
		yosys -q -l $(SIZE_OUT)/$*/synth.log -p "$(call SIZE_SYNTH,$(SIZE_KEEP_$*),$@)" $(SIZE_RTL)

# LUT cells of both passes in release 1.1, which they may exceed by a tenth
SIZE_BASELINE := 17993

parser-size: $(SIZE_OUT)/passes/irbid_top.json $(SIZE_OUT)/units/irbid_top.json
	python3 scripts/unit_size.py $(SIZE_OUT)/units/irbid_top.json --top irbid_top \
		$(addprefix --parser ,$(SIZE_PARSERS)) --report $(SIZE_OUT)/units/report.md
	python3 scripts/unit_size.py $(SIZE_OUT)/passes/irbid_top.json --top irbid_top \
		$(addprefix --parser ,$(SIZE_PARSERS)) --baseline $(SIZE_BASELINE) --report $(SIZE_OUT)/passes/report.md

parser-size-selftest:
	sh tests/cases/size/selftest.sh $(SIZE_OUT)/selftest

# port sites and I/O settings against release 1.1
FROZEN_COMMIT := 273d456

frozen-ports:
	python3 scripts/frozen_ports.py --commit $(FROZEN_COMMIT)

frozen-ports-selftest:
	sh tests/cases/size/frozen_selftest.sh $(FROZEN_COMMIT) $(SIZE_OUT)/frozen_selftest
