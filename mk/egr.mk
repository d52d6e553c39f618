EGR_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
EGR_BUILD := $(EGR_ROOT)/build/egr
EGR_CORE_RTL := $(addprefix $(EGR_ROOT)/rtl/,egr_core.v egr_framer.v egr_sender.v egr_block_ram.v egr_status_rx.v egr_skid.v \
	egr_status_queue.v clk_reset_copy.v cdc_fifo.v cdc_sync.v cdc_pulse.v)
EGR_RTL := $(EGR_ROOT)/rtl/egr_link.v $(EGR_CORE_RTL)
EGR_PRIMS := $(addprefix $(EGR_ROOT)/tb/prim/,ODDRX2F.v ECLKSYNCB.v CLKDIVF.v) $(EGR_ROOT)/tb/gate/DP16KD.v
EGR_TB := $(EGR_ROOT)/tb/unit/egr/egr_link_tb.sv
EGR_OOC_FLAGS ?=

.PHONY: egr-lint egr-test egr-ooc

egr-lint:
	verilator --lint-only -Wall --timescale 1ps/1ps --top-module egr_link \
		$(EGR_ROOT)/tb/unit/egr/lint.vlt $(EGR_RTL) $(EGR_PRIMS)

EGR_BUILD_JOBS ?= 2
EGR_VERILATOR := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(EGR_BUILD_JOBS) -I$(EGR_ROOT)/tb/unit/egr

# held acknowledgements: status frames ahead of a table in the reserve (design review E2), a full
# status queue holding the table back, event bursts, an ACK that meets a reset, and an ACK on the
# first and last clock of a probe's resync burst with the buffer at the frame limit. The sequence
# base: an older ACK ahead of the base answer after a tx and a core reset, and base messages while
# the base is known.
EGR_HOLD_TB := $(EGR_ROOT)/tb/unit/egr/egr_hold_tb.sv
EGR_HOLD_TESTS := status_reserve_27 status_reserve_48 status_reserve_64 status_queue_full_100 status_ack_one_27 \
	status_ack_one_30 probe_ack_burst_2 probe_ack_burst_10 event_burst_4 event_burst_16 event_reset \
	base_stale_ack base_while_known

# shortened retrain limit, production replay timer, replay limit and buffer sizes. Every test
# runs, and the target fails if any of them fails.
egr-test:
	mkdir -p $(EGR_BUILD)/sim $(EGR_BUILD)/hold
	$(EGR_VERILATOR) --top-module egr_link_tb \
		--Mdir $(EGR_BUILD)/sim/obj_dir -o egr_link_tb $(EGR_TB) $(EGR_PRIMS) $(EGR_RTL) \
		>$(EGR_BUILD)/sim/build.log 2>&1 || (cat $(EGR_BUILD)/sim/build.log; exit 1)
	$(EGR_VERILATOR) --top-module egr_hold_tb \
		--Mdir $(EGR_BUILD)/hold/obj_dir -o egr_hold_tb $(EGR_HOLD_TB) $(EGR_PRIMS) $(EGR_RTL) \
		>$(EGR_BUILD)/hold/build.log 2>&1 || (cat $(EGR_BUILD)/hold/build.log; exit 1)
	cd $(EGR_BUILD) || exit 1; failing=""; \
		(cd sim && timeout 600 obj_dir/egr_link_tb >egr_link_tb.log 2>&1); status=$$?; cat sim/egr_link_tb.log; \
		if test $$status -eq 0 && grep -Eq '^[1-9][0-9]* passed, 0 failed$$' sim/egr_link_tb.log; \
		then echo "egr_link_tb: PASS"; else echo "egr_link_tb: FAIL"; failing="egr_link_tb"; fi; \
		for test in $(EGR_HOLD_TESTS); do \
			timeout 300 hold/obj_dir/egr_hold_tb +test=$$test >hold/$$test.log 2>&1; status=$$?; \
			cat hold/$$test.log; \
			if test $$status -ne 0 || ! grep -q "^$$test: PASS" hold/$$test.log; then \
				grep -q "^$$test: FAIL" hold/$$test.log || echo "$$test: FAIL (exit status $$status)"; \
				failing="$$failing $$test"; fi; \
		done; \
		if test -n "$$failing"; then echo "egr-test failed:$$failing"; exit 1; fi; \
		echo "egr-test: every test passed"

# the I/O primitives need pins, so the logic behind them is timed alone as egr_core. egr-ooc places
# and routes seed EGR_OOC_SEED, and egr-ooc-seeds seeds 1 to 5 side by side.
EGR_OOC := $(EGR_BUILD)/ooc
EGR_OOC_SEED ?= 1
EGR_OOC_SEEDS := 1 2 3 4 5

.PHONY: egr-ooc-synth egr-ooc-seeds

egr-ooc-synth:
	mkdir -p $(EGR_OOC)
	yosys -q -l $(EGR_OOC)/yosys.log \
		-p "read_verilog $(EGR_CORE_RTL); synth_ecp5 -top egr_core $(EGR_OOC_FLAGS) -json $(EGR_OOC)/egr_core.json"
	grep -Eq "DP16KD" $(EGR_OOC)/yosys.log
	printf 'ctx.addClock("tx_clk", 200)\nctx.addClock("core_clk", 120)\n' >$(EGR_OOC)/clocks.py

egr-ooc: egr-ooc-seed-$(EGR_OOC_SEED)

egr-ooc-seeds: $(addprefix egr-ooc-seed-,$(EGR_OOC_SEEDS))

egr-ooc-seed-%: egr-ooc-synth
	mkdir -p $(EGR_OOC)/seed$*
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --json $(EGR_OOC)/egr_core.json \
		--pre-pack $(EGR_OOC)/clocks.py --placer static --seed $* \
		--report $(EGR_OOC)/seed$*/egr_core_report.json -l $(EGR_OOC)/seed$*/nextpnr.log
	grep -E "Max frequency for clock +'tx_clk'.*PASS" $(EGR_OOC)/seed$*/nextpnr.log
	grep -E "Max frequency for clock +'core_clk'.*PASS" $(EGR_OOC)/seed$*/nextpnr.log
