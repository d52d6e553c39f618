ING_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ING_BUILD := $(ING_ROOT)/build/ing
ING_CORE_RTL := $(addprefix $(ING_ROOT)/rtl/,ing_core.v ing_train.v ing_framer.v ing_frame_buffer.v sdr_skid.v \
	ing_status_tx.v cdc_sync.v cdc_pulse.v)
ING_RTL := $(ING_ROOT)/rtl/ing_link.v $(ING_CORE_RTL)
ING_PRIMS := $(addprefix $(ING_ROOT)/tb/prim/,ECLKSYNCB.v CLKDIVF.v DELAYF.v IDDRX2F.v)
ING_TB := $(ING_ROOT)/tb/unit/ing/ing_link_tb.sv
ING_OOC_FLAGS ?=
ING_SEED ?= 1

.PHONY: ing-lint ing-test ing-test-verilator ing-test-full ing-ooc

ing-lint:
	verilator --lint-only -Wall --timescale 1ps/1ps --top-module ing_link \
		$(ING_ROOT)/tb/unit/ing/lint.vlt $(ING_RTL) $(ING_PRIMS)

# shortened sweep dwell and start wait; ing-test-full runs the production constants
ing-test:
	mkdir -p $(ING_BUILD)/sim
	iverilog -g2012 -Wall -Wno-timescale -o $(ING_BUILD)/sim/ing_link_tb.vvp -s ing_link_tb \
		$(ING_TB) $(ING_PRIMS) $(ING_RTL)
	cd $(ING_BUILD)/sim && vvp -n ing_link_tb.vvp >ing_link_tb.log 2>&1; status=$$?; \
		cat ing_link_tb.log; test $$status -eq 0 && grep -Eq '^[1-9][0-9]* passed, 0 failed$$' ing_link_tb.log && ! grep -q '^ERROR' ing_link_tb.log

ing-test-verilator:
	mkdir -p $(ING_BUILD)/verilator
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module ing_link_tb \
		--Mdir $(ING_BUILD)/verilator/obj $(ING_TB) $(ING_PRIMS) $(ING_RTL) >$(ING_BUILD)/verilator/build.log 2>&1 \
		|| (cat $(ING_BUILD)/verilator/build.log; exit 1)
	cd $(ING_BUILD)/verilator && ./obj/Ving_link_tb >ing_link_tb.log 2>&1; status=$$?; \
		cat ing_link_tb.log; test $$status -eq 0 && grep -Eq '^[1-9][0-9]* passed, 0 failed$$' ing_link_tb.log && ! grep -q '^ERROR' ing_link_tb.log

ing-test-full:
	mkdir -p $(ING_BUILD)/sim
	iverilog -g2012 -Wall -Wno-timescale -DFULL_CONSTANTS -o $(ING_BUILD)/sim/ing_link_tb_full.vvp \
		-s ing_link_tb $(ING_TB) $(ING_PRIMS) $(ING_RTL)
	cd $(ING_BUILD)/sim && vvp -n ing_link_tb_full.vvp >ing_link_tb_full.log 2>&1; status=$$?; \
		cat ing_link_tb_full.log; test $$status -eq 0 && grep -Eq '^[1-9][0-9]* passed, 0 failed$$' ing_link_tb_full.log && ! grep -q '^ERROR' ing_link_tb_full.log

# the I/O primitives need pins, so the logic behind them is timed alone as ing_core
ing-ooc:
	mkdir -p $(ING_BUILD)/ooc
	yosys -q -l $(ING_BUILD)/ooc/yosys.log \
		-p "read_verilog $(ING_CORE_RTL); synth_ecp5 -top ing_core $(ING_OOC_FLAGS) -json $(ING_BUILD)/ooc/ing_core.json"
	printf 'ctx.addClock("rx_clk", 200)\nctx.addClock("core_clk", 120)\n' >$(ING_BUILD)/ooc/clocks.py
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --json $(ING_BUILD)/ooc/ing_core.json \
		--pre-pack $(ING_BUILD)/ooc/clocks.py --placer static --seed $(ING_SEED) \
		--report $(ING_BUILD)/ooc/ing_core_report.json --detailed-timing-report \
		--write $(ING_BUILD)/ooc/ing_core_routed.json -l $(ING_BUILD)/ooc/nextpnr.log
	grep -E "Max frequency for clock +'rx_clk'" $(ING_BUILD)/ooc/nextpnr.log | tail -1 | grep PASS
	grep -E "Max frequency for clock +'core_clk'" $(ING_BUILD)/ooc/nextpnr.log | tail -1 | grep PASS
	grep -E "DP16KD: +4/" $(ING_BUILD)/ooc/nextpnr.log
	grep -E "MULT18X18D: +0/" $(ING_BUILD)/ooc/nextpnr.log
