CMB_OUT := build/cmb
SCN_OUT := build/scn
CMB_RTL := rtl/cmb_lane.v rtl/cmb_merge.v
SCN_RTL := rtl/scn_unit.v rtl/egr_skid.v
CMB_IVERILOG := iverilog -g2012 -Wall -Wno-timescale -Wno-sensitivity-entire-array
CMB_LINT := verilator --lint-only -Wall
CMB_PNR := nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq 120 --placer static --seed 1

# Sums the "N passed, M failed" lines of the logs given. A log without one counts as a failure.
CMB_SUMMARY = awk '/ passed, [0-9]+ failed$$/ { pass += $$1; fail += $$3; seen++ } \
	END { fail += ARGC - 1 - seen; print pass " passed, " fail " failed"; exit fail != 0 }'

.PHONY: cmb-lint cmb-test cmb-ooc scn-lint scn-test scn-ooc

cmb-lint:
	$(CMB_LINT) --top-module cmb_lane rtl/cmb_lane.v
	$(CMB_LINT) --top-module cmb_merge rtl/cmb_merge.v

scn-lint:
	$(CMB_LINT) --top-module scn_unit $(SCN_RTL)

# the 320-line run checks the lines under queue-full stalls and prints its burst rate
cmb-test:
	mkdir -p $(CMB_OUT)
	$(CMB_IVERILOG) -s cmb_lane_tb -o $(CMB_OUT)/lane512.vvp tb/unit/cmb/cmb_lane_tb.sv rtl/cmb_lane.v
	$(CMB_IVERILOG) -s cmb_lane_tb -P cmb_lane_tb.QUEUE_LINES=320 -P cmb_lane_tb.CHECK_RATE=0 \
		-o $(CMB_OUT)/lane320.vvp tb/unit/cmb/cmb_lane_tb.sv rtl/cmb_lane.v
	$(CMB_IVERILOG) -s cmb_merge_tb -o $(CMB_OUT)/merge.vvp tb/unit/cmb/cmb_merge_tb.sv rtl/cmb_merge.v
	rm -f $(CMB_OUT)/lane512.log $(CMB_OUT)/lane320.log $(CMB_OUT)/merge.log
	vvp -n $(CMB_OUT)/lane512.vvp > $(CMB_OUT)/lane512.log 2>&1 & \
	vvp -n $(CMB_OUT)/lane320.vvp > $(CMB_OUT)/lane320.log 2>&1 & \
	vvp -n $(CMB_OUT)/merge.vvp > $(CMB_OUT)/merge.log 2>&1 ; wait
	grep -h -E "^(pass|FAIL|error|skew|line burst|flush)" $(CMB_OUT)/lane512.log $(CMB_OUT)/lane320.log $(CMB_OUT)/merge.log
	@$(CMB_SUMMARY) $(CMB_OUT)/lane512.log $(CMB_OUT)/lane320.log $(CMB_OUT)/merge.log

scn-test:
	mkdir -p $(SCN_OUT)
	$(CMB_IVERILOG) -s scn_unit_tb -o $(SCN_OUT)/scn2.vvp tb/unit/scn/scn_unit_tb.sv $(SCN_RTL)
	$(CMB_IVERILOG) -s scn_unit_tb -P scn_unit_tb.SCAN_LATENCY=4 -o $(SCN_OUT)/scn4.vvp tb/unit/scn/scn_unit_tb.sv $(SCN_RTL)
	rm -f $(SCN_OUT)/scn2.log $(SCN_OUT)/scn4.log
	vvp -n $(SCN_OUT)/scn2.vvp > $(SCN_OUT)/scn2.log 2>&1 ; \
	vvp -n $(SCN_OUT)/scn4.vvp > $(SCN_OUT)/scn4.log 2>&1 ; true
	grep -h -E "^(pass|FAIL|error|scan of|clear)" $(SCN_OUT)/scn2.log $(SCN_OUT)/scn4.log
	@$(CMB_SUMMARY) $(SCN_OUT)/scn2.log $(SCN_OUT)/scn4.log

# out of context at 120 MHz, a third above core_clk; scn_unit closes only with -nowidelut,
# the combiner is faster without it
cmb-ooc:
	mkdir -p $(CMB_OUT)/ooc
	yosys -q -l $(CMB_OUT)/ooc/cmb_lane_yosys.log -p "read_verilog rtl/cmb_lane.v; synth_ecp5 -top cmb_lane -json $(CMB_OUT)/ooc/cmb_lane.json"
	$(CMB_PNR) --json $(CMB_OUT)/ooc/cmb_lane.json --report $(CMB_OUT)/ooc/cmb_lane_report.json -l $(CMB_OUT)/ooc/cmb_lane_pnr.log
	yosys -q -l $(CMB_OUT)/ooc/cmb_merge_yosys.log -p "read_verilog rtl/cmb_merge.v; synth_ecp5 -top cmb_merge -json $(CMB_OUT)/ooc/cmb_merge.json"
	$(CMB_PNR) --json $(CMB_OUT)/ooc/cmb_merge.json --report $(CMB_OUT)/ooc/cmb_merge_report.json -l $(CMB_OUT)/ooc/cmb_merge_pnr.log
	grep -h "Max frequency for clock" $(CMB_OUT)/ooc/cmb_lane_pnr.log $(CMB_OUT)/ooc/cmb_merge_pnr.log

scn-ooc:
	mkdir -p $(SCN_OUT)/ooc
	yosys -q -l $(SCN_OUT)/ooc/scn_unit_yosys.log -p "read_verilog $(SCN_RTL); synth_ecp5 -nowidelut -top scn_unit -json $(SCN_OUT)/ooc/scn_unit.json"
	$(CMB_PNR) --json $(SCN_OUT)/ooc/scn_unit.json --report $(SCN_OUT)/ooc/scn_unit_report.json -l $(SCN_OUT)/ooc/scn_unit_pnr.log
	grep -h "Max frequency for clock" $(SCN_OUT)/ooc/scn_unit_pnr.log
