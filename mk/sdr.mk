SDR_OUT := build/sdr
CDC_OUT := build/cdc
CDC_RTL := rtl/cdc_fifo.v rtl/cdc_sync.v rtl/cdc_pulse.v
CDC_SUMMARY := sh tb/unit/cdc/summary.sh

# write:read clock periods in ps, chosen so that no two edges coincide
CDC_CLOCKS := 11112:8000 8000:11112 11112:6664 6664:11112 5000:33336 33336:5000
CDC_DEPTHS := 2 4 9

.PHONY: cdc-test cdc-lint cdc-checks

cdc-lint:
	verilator --lint-only -Wall $(CDC_RTL) --top-module cdc_fifo
	verilator --lint-only -Wall -GDEPTH_LOG2=9 -GWIDTH=72 $(CDC_RTL) --top-module cdc_fifo
	verilator --lint-only -Wall $(CDC_RTL) --top-module cdc_pulse

cdc-test:
	rm -rf $(CDC_OUT)/test
	mkdir -p $(CDC_OUT)/test
	for depth in $(CDC_DEPTHS); do \
		iverilog -g2012 -Ptb_cdc_fifo.DEPTH_LOG2=$$depth -o $(CDC_OUT)/test/tb_fifo_$$depth \
			tb/unit/cdc/tb_cdc_fifo.sv rtl/cdc_fifo.v rtl/cdc_sync.v || exit 1; \
	done
	iverilog -g2012 -o $(CDC_OUT)/test/tb_pulse tb/unit/cdc/tb_cdc_pulse.sv rtl/cdc_pulse.v rtl/cdc_sync.v
	seed=1; for depth in $(CDC_DEPTHS); do for clocks in $(CDC_CLOCKS); do \
		seed=$$((seed + 1)); log=$(CDC_OUT)/test/fifo_d$${depth}_$${clocks%%:*}_$${clocks##*:}.log; \
		vvp -n $(CDC_OUT)/test/tb_fifo_$$depth +write_period=$${clocks%%:*} +read_period=$${clocks##*:} \
			+words=20000 +seed=$$seed > $$log 2>&1 && echo 0 > $$log.rc || echo 1 > $$log.rc & \
	done; done; wait
	for clocks in $(CDC_CLOCKS); do \
		log=$(CDC_OUT)/test/pulse_$${clocks%%:*}_$${clocks##*:}.log; \
		vvp -n $(CDC_OUT)/test/tb_pulse +source_period=$${clocks%%:*} +dest_period=$${clocks##*:} > $$log 2>&1 \
			&& echo 0 > $$log.rc || echo 1 > $$log.rc & \
	done; wait
	$(CDC_SUMMARY) $(CDC_OUT)/test/*.log

# The crossing checks of the top-level testbench, bound into one FIFO, pulse
# crossing and frame buffer, must stay quiet on the real modules and fire on
# each plant. A copy whose other-side limit is never reached must then miss
# every plant, so the self-test cannot pass without the check.
CDC_CHECKS_OUT := $(CDC_OUT)/checks
CDC_CHECKS_SOURCES := tb/unit/cdc/tb_pkg_standin.sv tb/unit/cdc/tb_crossing_checks.sv $(CDC_RTL) rtl/ing_frame_buffer.v
CDC_CHECKS_VERILATOR := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module tb_crossing_checks

cdc-checks:
	rm -rf $(CDC_CHECKS_OUT)
	mkdir -p $(CDC_CHECKS_OUT)
	sed 's/\(localparam int FAR_LIMIT = \)[0-9]*;/\11073741824;/' tb/top/tb_crossings.sv > $(CDC_CHECKS_OUT)/tb_crossings_blind.sv
	grep -q "FAR_LIMIT = 1073741824;" $(CDC_CHECKS_OUT)/tb_crossings_blind.sv
	$(CDC_CHECKS_VERILATOR) -Mdir $(CDC_CHECKS_OUT)/obj $(CDC_CHECKS_SOURCES) tb/top/tb_crossings.sv \
		> $(CDC_CHECKS_OUT)/build.log 2>&1 || { cat $(CDC_CHECKS_OUT)/build.log; exit 1; }
	$(CDC_CHECKS_VERILATOR) -Mdir $(CDC_CHECKS_OUT)/blind_obj $(CDC_CHECKS_SOURCES) $(CDC_CHECKS_OUT)/tb_crossings_blind.sv \
		> $(CDC_CHECKS_OUT)/blind_build.log 2>&1 || { cat $(CDC_CHECKS_OUT)/blind_build.log; exit 1; }
	$(CDC_CHECKS_OUT)/obj/Vtb_crossing_checks > $(CDC_CHECKS_OUT)/checks.log 2>&1 \
		&& echo 0 > $(CDC_CHECKS_OUT)/checks.log.rc || echo 1 > $(CDC_CHECKS_OUT)/checks.log.rc
	grep -E "^plant |^FAIL" $(CDC_CHECKS_OUT)/checks.log || true
	$(CDC_SUMMARY) $(CDC_CHECKS_OUT)/checks.log
	! $(CDC_CHECKS_OUT)/blind_obj/Vtb_crossing_checks > $(CDC_CHECKS_OUT)/blind.log 2>&1
	plants=$$(grep -c "^plant .*: other-side check fired" $(CDC_CHECKS_OUT)/checks.log); \
		missed=$$(grep -c "^FAIL.*: the other-side check did not fire" $(CDC_CHECKS_OUT)/blind.log); \
		echo "blind copy: $$missed of $$plants plants missed"; \
		test "$$plants" -gt 0 && test "$$missed" = "$$plants"

SDR_RTL := rtl/sdr_stage.v rtl/sdr_writer.v rtl/sdr_reader.v rtl/sdr_channel.v rtl/sdr_skid.v rtl/clk_reset_copy.v $(CDC_RTL)
SDR_TB := tb/unit/sdr/tb_sdr_stage.sv tb/models/sdram_model.v tb/prim/ODDRX1F.v
SDR_SEED ?= 1
# empty or -nowidelut
SDR_SYNTH_OPTIONS ?=

.PHONY: sdr-lint sdr-test sdr-plant sdr-ooc

# full run at 90 MHz with resets; both streams saturated with a 200 MHz core
# clock; the read capture clock moved 2 ns within its window; a CONTROL reset
# of the SDRAM domain that the core side sees for two clocks; the device model
# alone under each mode register value that it decodes
sdr-test:
	rm -rf $(SDR_OUT)/test
	mkdir -p $(SDR_OUT)/test
	iverilog -g2012 -Itb/prim -Itb/unit/sdr -o $(SDR_OUT)/test/tb_stage $(SDR_TB) $(SDR_RTL)
	iverilog -g2012 -Itb/unit/sdr -o $(SDR_OUT)/test/tb_model tb/unit/sdr/tb_sdram_model.sv tb/models/sdram_model.v
	vvp -n $(SDR_OUT)/test/tb_model > $(SDR_OUT)/test/model.log 2>&1 \
		&& echo 0 > $(SDR_OUT)/test/model.log.rc || echo 1 > $(SDR_OUT)/test/model.log.rc
	for run in "full:" "saturated:+quick +core_period=5000 +length=131072" "late_capture:+quick +capture_phase=3500 +length=20000" \
		"control_reset:+control_reset"; do \
		log=$(SDR_OUT)/test/$${run%%:*}.log; \
		vvp -n $(SDR_OUT)/test/tb_stage $${run#*:} > $$log 2>&1 && echo 0 > $$log.rc || echo 1 > $$log.rc & \
	done; wait
	grep -h "^concurrent" $(SDR_OUT)/test/*.log
	$(CDC_SUMMARY) $(SDR_OUT)/test/*.log

# The writer-side skids kept through an SDRAM reset, in a copy of the RTL: the
# control_reset run must fail on batch 71. It takes about 100 s, because the
# planted run waits out write_idle.
SDR_PLANT_OUT := $(SDR_OUT)/plant

sdr-plant:
	rm -rf $(SDR_PLANT_OUT)
	mkdir -p $(SDR_PLANT_OUT)
	sed "/ stage_skid (/,/\.clear/ s/(sdram_in_reset)/(1'b0)/" rtl/sdr_stage.v > $(SDR_PLANT_OUT)/sdr_stage.v
	test "$$(diff rtl/sdr_stage.v $(SDR_PLANT_OUT)/sdr_stage.v | grep -c '^>')" = 1
	iverilog -g2012 -Itb/prim -Itb/unit/sdr -o $(SDR_PLANT_OUT)/tb_stage $(SDR_TB) $(SDR_PLANT_OUT)/sdr_stage.v \
		$(filter-out rtl/sdr_stage.v,$(SDR_RTL))
	! vvp -n $(SDR_PLANT_OUT)/tb_stage +control_reset > $(SDR_PLANT_OUT)/control_reset.log 2>&1
	grep -m 4 -E "^control reset|^FAIL" $(SDR_PLANT_OUT)/control_reset.log
	grep -E "^[0-9]+ passed, [0-9]+ failed$$" $(SDR_PLANT_OUT)/control_reset.log
	grep -q "^FAIL.*batch 71 word" $(SDR_PLANT_OUT)/control_reset.log

sdr-lint: cdc-lint
	verilator --lint-only -Wall tb/unit/sdr/lint.vlt -Itb/prim $(SDR_RTL) tb/prim/ODDRX1F.v --top-module sdr_stage

# The OOC netlist drops the I/O register attribute and the clock-output
# ODDRX1F, because neither can be placed without pins.
sdr-ooc:
	mkdir -p $(SDR_OUT)/ooc
	yosys -q -l $(SDR_OUT)/ooc/yosys.log -p "read_verilog $(SDR_RTL); \
		synth_ecp5 -top sdr_stage $(SDR_SYNTH_OPTIONS); setattr -unset syn_useioff; delete t:ODDRX1F; \
		write_json $(SDR_OUT)/ooc/sdr_stage.json"
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --json $(SDR_OUT)/ooc/sdr_stage.json \
		--sdc tb/unit/sdr/ooc.sdc --placer static --seed $(SDR_SEED) \
		--report $(SDR_OUT)/ooc/sdr_stage_report.json -l $(SDR_OUT)/ooc/nextpnr.log
	grep -E "Max frequency for clock" $(SDR_OUT)/ooc/nextpnr.log | tail -n 3
	python3 tb/unit/sdr/ooc_check.py $(SDR_OUT)/ooc/nextpnr.log $(SDR_OUT)/ooc/sdr_stage_report.json
