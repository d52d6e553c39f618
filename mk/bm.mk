BM_RTL := rtl/bm_unit.v rtl/bm_spi.v rtl/bm_registers.v rtl/bm_messages.v rtl/bm_crc64.v
BM_TB := tb/unit/bm/tb_bm_unit.sv tb/unit/bm/bm_standins.sv rtl/egr_skid.v
BM_OUT := build/bm
BM_FREQ := 120
BM_SEED ?= 1
BM_NEXTPNR := nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --seed $(BM_SEED)
# deepest LUT chain allowed ahead of any manager flip-flop, checked on the synthesized netlist
BM_LUT_LEVELS := 6

CORE_RTL = rtl/core_top.v rtl/egr_skid.v rtl/clk_reset_copy.v $(BM_RTL) $(sort $(wildcard rtl/prs_*.v rtl/hst_*.v rtl/scn_*.v rtl/cmb_*.v))
CORE_WAIVERS = $(wildcard tb/unit/prs/lint.vlt tb/unit/hst/lint.vlt tb/unit/scn/lint.vlt tb/unit/cmb/lint.vlt)

.PHONY: bm-lint bm-test bm-test-icarus bm-mutants bm-ooc core-lint core-ooc

bm-lint:
	verilator --lint-only -Wall --top-module bm_unit $(BM_RTL)

# Verilator runs every case, the 32 MiB cut-off included, and Icarus every case but that one
bm-test:
	mkdir -p $(BM_OUT)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module tb_bm_unit \
		-Mdir $(BM_OUT)/verilator $(BM_TB) $(BM_RTL) >$(BM_OUT)/verilator_build.log 2>&1 \
		|| { cat $(BM_OUT)/verilator_build.log; exit 1; }
	$(BM_OUT)/verilator/Vtb_bm_unit +batch_size >$(BM_OUT)/tb_bm_unit.log 2>&1; status=$$?; \
		grep -v "^- " $(BM_OUT)/tb_bm_unit.log; exit $$status
	grep -v "^- " $(BM_OUT)/tb_bm_unit.log | tail -n 1 | grep -qx "[0-9]* passed, 0 failed"

bm-test-icarus:
	mkdir -p $(BM_OUT)
	iverilog -g2012 -o $(BM_OUT)/tb_bm_unit.vvp -s tb_bm_unit $(BM_TB) $(BM_RTL)
	vvp -n $(BM_OUT)/tb_bm_unit.vvp >$(BM_OUT)/tb_bm_unit_icarus.log 2>&1; status=$$?; \
		cat $(BM_OUT)/tb_bm_unit_icarus.log; exit $$status
	tail -n 1 $(BM_OUT)/tb_bm_unit_icarus.log | grep -qx "[0-9]* passed, 0 failed"

# each mutant is a copy of the RTL with one planted fault, and the testbench must fail on every one
BM_MUTANTS := \
	"s/if (begin_current)$$/if (1'b0)/" \
	"s/|| p2_byte_count_q != p2_expect_bytes;/;/;s/p2_crc != p2_expect_crc ||//" \
	"s/table_limit <= resolved + 16'd2;/table_limit <= resolved + 16'd3;/" \
	"s/slot_locked = slot_locked_held || slot_claim_soon;/slot_locked = 1'b0;/" \
	"s/if (check_pass) begin/if (1'b1) begin/" \
	"s/else if (train_copy \&\& train_valid \&\& !core_rst)/else if (train_copy \&\& !core_rst)/" \
	"s/slot_field != 3'd0 \&\& slot_field != 3'd5 \&\& slot_field != 3'd6)/slot_field != 3'd0)/" \
	"s/train_count      <= train_count_next;/train_count      <= core_rst ? 8'd0 : train_count_next;/"

bm-mutants:
	mkdir -p $(BM_OUT)/mutants
	index=0; for edit in $(BM_MUTANTS); do \
		index=$$((index + 1)); dir=$(BM_OUT)/mutants/$$index; mkdir -p $$dir; \
		for file in $(BM_RTL); do sed "$$edit" $$file >$$dir/$${file##*/}; done; \
		if cmp -s $$dir/bm_unit.v rtl/bm_unit.v && cmp -s $$dir/bm_registers.v rtl/bm_registers.v; then \
			echo "mutant $$index: edit matched nothing"; exit 1; fi; \
		iverilog -g2012 -o $$dir/tb.vvp -s tb_bm_unit $(BM_TB) $$dir/*.v || exit 1; \
		if vvp -n $$dir/tb.vvp >$$dir/tb.log 2>&1; then \
			echo "mutant $$index: not caught"; exit 1; fi; \
		grep -q "passed, [1-9][0-9]* failed" $$dir/tb.log || { echo "mutant $$index: no test summary"; exit 1; }; \
		echo "mutant $$index: caught, $$(tail -n 1 $$dir/tb.log | grep -o '[0-9]* passed, [0-9]* failed' || grep -o '[0-9]* passed, [0-9]* failed' $$dir/tb.log)"; \
	done

bm-ooc:
	mkdir -p $(BM_OUT)
	yosys -q -l $(BM_OUT)/bm_unit_synth.log -p "read_verilog $(BM_RTL); synth_ecp5 -top bm_unit -json $(BM_OUT)/bm_unit.json"
	python3 scripts/lut_levels.py $(BM_OUT)/bm_unit.json --top bm_unit --show 5 --max $(BM_LUT_LEVELS) \
		>$(BM_OUT)/bm_unit_levels.txt || { cat $(BM_OUT)/bm_unit_levels.txt; exit 1; }
	head -n 4 $(BM_OUT)/bm_unit_levels.txt
	$(BM_NEXTPNR) --json $(BM_OUT)/bm_unit.json --freq $(BM_FREQ) \
		--report $(BM_OUT)/bm_unit_report.json -l $(BM_OUT)/bm_unit_pnr.log
	grep "Max frequency for clock" $(BM_OUT)/bm_unit_pnr.log

core-lint:
	verilator --lint-only -Wall --top-module core_top $(CORE_WAIVERS) $(CORE_RTL)

core-ooc:
	mkdir -p $(BM_OUT)
	yosys -q -l $(BM_OUT)/core_top_synth.log -p "read_verilog $(CORE_RTL); synth_ecp5 -top core_top -json $(BM_OUT)/core_top.json"
	$(BM_NEXTPNR) --json $(BM_OUT)/core_top.json --freq $(BM_FREQ) \
		--report $(BM_OUT)/core_top_report.json -l $(BM_OUT)/core_top_pnr.log
	grep "Max frequency for clock" $(BM_OUT)/core_top_pnr.log

