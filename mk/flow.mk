FLOW_OUT := build/flow
FLOW_RTL := $(sort $(wildcard rtl/*.v))
FLOW_JSON := $(FLOW_OUT)/irbid_top.json
FLOW_NEXTPNR := nextpnr-ecp5 --85k --package CABGA756 --speed 8 --lpf constraints/irbid.lpf --pre-pack flow/clocks.py
FLOW_SEED ?= 1
FLOW_SEEDS := 1 2 3 4

.PHONY: synth pack-check pnr pnr-seeds

# whole design
# FLOW_MAP=abc maps the LUTs with the classic abc pass in place of synth_ecp5's own abc9
FLOW_MAP ?= abc9
FLOW_SYNTH_abc9 := synth_ecp5 -nowidelut -top irbid_top -json $(FLOW_JSON)
FLOW_SYNTH_abc := synth_ecp5 -nowidelut -top irbid_top -run begin:map_luts; \
	check -latchonly -assert; techmap -map +/lattice/latches_map.v; abc -lut 4; clean; \
	synth_ecp5 -nowidelut -top irbid_top -run map_cells: -json $(FLOW_JSON)
ifeq ($(FLOW_SYNTH_$(FLOW_MAP)),)
$(error FLOW_MAP must be abc9 or abc)
endif

$(FLOW_JSON): $(FLOW_RTL) mk/flow.mk
	mkdir -p $(FLOW_OUT)
	python3 scripts/stage.py $(FLOW_OUT)/synth.stamp $(addprefix -i ,$(FLOW_RTL)) -o $(FLOW_JSON) -- \
		yosys -q -l $(FLOW_OUT)/synth.log -p "$(FLOW_SYNTH_$(FLOW_MAP))" $(FLOW_RTL)

synth: $(FLOW_JSON)
	python3 scripts/check_top_ports.py $(FLOW_JSON) constraints/ports.txt

# packed for the device, every port on its site
pack-check: synth
	$(FLOW_NEXTPNR) --json $(FLOW_JSON) --pack-only -l $(FLOW_OUT)/pack.log
	grep -q "Info: Device utilisation" $(FLOW_OUT)/pack.log

# one full place and route, outside ci, placed and routed in two steps so that a
# placement can be routed again. nextpnr writes its results before it fails on a missed clock,
# so the bitstream is packed either way and the run fails afterwards on nextpnr's exit code or
# on the routed clock primitive sites. Both codes stay in the seed folder (route.rc, sites.rc)
# for the release summary. The codes, picture and bitstream of an earlier run are removed first.
FLOW_SEED_OUT = $(FLOW_OUT)/seed$(FLOW_SEED)

# nextpnr's placement and routing move with its heap layout, which shifts with the length of its
# file arguments and with the locale. Both steps therefore run inside the seed folder on fixed
# file names, with the locale and the rest of the environment cleared.
FLOW_SEED_NEXTPNR := env -i PATH="$$PATH" LC_ALL=C nextpnr-ecp5 --85k --package CABGA756 --speed 8 --lpf irbid.lpf

pnr: synth
	mkdir -p $(FLOW_SEED_OUT)
	rm -f $(addprefix $(FLOW_SEED_OUT)/,route.rc sites.rc placement.png irbid_top.bit)
	cp constraints/irbid.lpf flow/clocks.py flow/floorplan.py $(FLOW_SEED_OUT)/
	python3 scripts/stage.py $(FLOW_SEED_OUT)/place.stamp -i $(FLOW_JSON) -i constraints/irbid.lpf -i flow/clocks.py -i flow/floorplan.py \
		-o $(FLOW_SEED_OUT)/placed.json -C $(FLOW_SEED_OUT) -- \
		$(FLOW_SEED_NEXTPNR) --pre-pack clocks.py --json ../irbid_top.json --seed $(FLOW_SEED) --placer static \
		--pre-place floorplan.py --no-route --write placed.json -l place.log
	python3 scripts/stage.py $(FLOW_SEED_OUT)/route.stamp -i $(FLOW_SEED_OUT)/placed.json -i constraints/irbid.lpf -i flow/clocks.py \
		-o $(FLOW_SEED_OUT)/report.json -C $(FLOW_SEED_OUT) -- \
		$(FLOW_SEED_NEXTPNR) --pre-route clocks.py --json placed.json --no-pack --no-place \
		--report report.json --detailed-timing-report --write routed.json --textcfg irbid_top.config \
		-l route.log; echo $$? > $(FLOW_SEED_OUT)/route.rc
	python3 scripts/check_pins.py constraints/irbid.lpf --netlist $(FLOW_SEED_OUT)/routed.json \
		> $(FLOW_SEED_OUT)/sites.log 2>&1; echo $$? > $(FLOW_SEED_OUT)/sites.rc; cat $(FLOW_SEED_OUT)/sites.log
	python3 scripts/placement_png.py $(FLOW_SEED_OUT)/routed.json $(FLOW_SEED_OUT)/placement.png
	ecppack --compress $(FLOW_SEED_OUT)/irbid_top.config $(FLOW_SEED_OUT)/irbid_top.bit
	@test "$$(cat $(FLOW_SEED_OUT)/route.rc)" = 0 || { echo "pnr: nextpnr failed on seed $(FLOW_SEED), see $(FLOW_SEED_OUT)/route.log"; exit 1; }
	@test "$$(cat $(FLOW_SEED_OUT)/sites.rc)" = 0 || { echo "pnr: clock primitive sites wrong on seed $(FLOW_SEED), see $(FLOW_SEED_OUT)/sites.log"; exit 1; }

pnr-seeds: synth
	$(MAKE) -j4 $(addprefix pnr-seed-,$(FLOW_SEEDS))

pnr-seed-%:
	$(MAKE) pnr FLOW_SEED=$*
