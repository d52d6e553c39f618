EGR_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
EGR_BUILD := $(EGR_ROOT)/build/egr
EGR_CORE_RTL := $(addprefix $(EGR_ROOT)/rtl/,egr_core.v egr_framer.v egr_sender.v egr_status_rx.v egr_skid.v egr_status_queue.v clk_reset_copy.v \
	cdc_fifo.v cdc_sync.v cdc_pulse.v)
EGR_RTL := $(EGR_ROOT)/rtl/egr_link.v $(EGR_CORE_RTL)
EGR_PRIMS := $(addprefix $(EGR_ROOT)/tb/prim/,ODDRX2F.v ECLKSYNCB.v CLKDIVF.v)
EGR_TB := $(EGR_ROOT)/tb/unit/egr/egr_link_tb.sv
EGR_OOC_FLAGS ?=

.PHONY: egr-lint egr-test egr-ooc

egr-lint:
	verilator --lint-only -Wall --timescale 1ps/1ps --top-module egr_link \
		$(EGR_ROOT)/tb/unit/egr/lint.vlt $(EGR_RTL) $(EGR_PRIMS)

# shortened retrain limit, production replay timer, replay limit and buffer sizes
egr-test:
	mkdir -p $(EGR_BUILD)/sim
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module egr_link_tb \
		--Mdir $(EGR_BUILD)/sim/obj_dir -o egr_link_tb $(EGR_TB) $(EGR_PRIMS) $(EGR_RTL) \
		>$(EGR_BUILD)/sim/build.log 2>&1 || (cat $(EGR_BUILD)/sim/build.log; exit 1)
	cd $(EGR_BUILD)/sim && timeout 600 obj_dir/egr_link_tb >egr_link_tb.log 2>&1; status=$$?; \
		cat egr_link_tb.log; test $$status -eq 0 && grep -Eq '^[1-9][0-9]* passed, 0 failed$$' egr_link_tb.log

# the I/O primitives need pins, so the logic behind them is timed alone as egr_core
egr-ooc:
	mkdir -p $(EGR_BUILD)/ooc
	yosys -q -l $(EGR_BUILD)/ooc/yosys.log \
		-p "read_verilog $(EGR_CORE_RTL); synth_ecp5 -top egr_core $(EGR_OOC_FLAGS) -json $(EGR_BUILD)/ooc/egr_core.json"
	printf 'ctx.addClock("tx_clk", 200)\nctx.addClock("core_clk", 120)\n' >$(EGR_BUILD)/ooc/clocks.py
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --json $(EGR_BUILD)/ooc/egr_core.json \
		--pre-pack $(EGR_BUILD)/ooc/clocks.py --placer static --seed 1 \
		--report $(EGR_BUILD)/ooc/egr_core_report.json -l $(EGR_BUILD)/ooc/nextpnr.log
	grep -E "Max frequency for clock +'tx_clk'.*PASS" $(EGR_BUILD)/ooc/nextpnr.log
	grep -E "Max frequency for clock +'core_clk'.*PASS" $(EGR_BUILD)/ooc/nextpnr.log
	grep -Eq "DP16KD" $(EGR_BUILD)/ooc/yosys.log
