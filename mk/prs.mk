PRS_BUILD := build/prs
PRS_COMMON := rtl/prs_config.v rtl/prs_split.v rtl/prs_align.v rtl/prs_key.v rtl/prs_hash.v
PRS_PASS1 := $(PRS_COMMON) rtl/prs_lane1.v rtl/prs_pass1.v
PRS_PASS2 := $(PRS_COMMON) rtl/prs_ring.v rtl/prs_lane2.v rtl/prs_pass2.v
PRS_CASES := rows8_p512 minlen_key16 minlen_key9 key16_end4095 lane0_rows4096 rows4096_p64 \
	odd_lengths_p7 mixed_p1 mixed_p7 mixed_p512 skew_p512 bad_length_0 bad_length_7 \
	bad_length_4097 key_beyond_row truncated_row empty_p7
PRS_TARGET_MHZ := 120

.PHONY: prs-lint prs-test prs-ooc prs-cases

prs-lint:
	verilator --lint-only -Wall tb/unit/prs/lint.vlt $(PRS_PASS1) --top-module prs_pass1
	verilator --lint-only -Wall tb/unit/prs/lint.vlt $(PRS_PASS2) --top-module prs_pass2

prs-cases:
	mkdir -p $(PRS_BUILD)/cases
	for name in $(PRS_CASES); do \
		PYTHONPATH=model python3 -m partmodel expand tests/cases/$$name.json \
			$(PRS_BUILD)/cases/$$name --rows >/dev/null || exit 1; \
	done

prs-test: prs-cases
	iverilog -g2012 -Wall -Wno-timescale -o $(PRS_BUILD)/tb_pass1.vvp -I tb/unit/prs tb/unit/prs/tb_prs_pass1.sv $(PRS_PASS1)
	iverilog -g2012 -Wall -Wno-timescale -o $(PRS_BUILD)/tb_pass2.vvp -I tb/unit/prs tb/unit/prs/tb_prs_pass2.sv $(PRS_PASS2)
	python3 tb/unit/prs/run_tests.py --build $(PRS_BUILD)

# out of context at a third above core_clk, the hasher alone and both passes
prs-ooc:
	mkdir -p $(PRS_BUILD)/ooc
	yosys -q -l $(PRS_BUILD)/ooc/prs_hash.yosys.log \
		-p "read_verilog rtl/prs_hash.v; synth_ecp5 -top prs_hash -json $(PRS_BUILD)/ooc/prs_hash.json"
	yosys -q -l $(PRS_BUILD)/ooc/prs_pass1.yosys.log \
		-p "read_verilog $(PRS_PASS1); synth_ecp5 -top prs_pass1 -json $(PRS_BUILD)/ooc/prs_pass1.json"
	yosys -q -l $(PRS_BUILD)/ooc/prs_pass2.yosys.log \
		-p "read_verilog $(PRS_PASS2); synth_ecp5 -top prs_pass2 -json $(PRS_BUILD)/ooc/prs_pass2.json"
	for unit in prs_hash prs_pass1 prs_pass2; do \
		nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context \
			--json $(PRS_BUILD)/ooc/$$unit.json --freq $(PRS_TARGET_MHZ) --placer static \
			--report $(PRS_BUILD)/ooc/$${unit}_report.json --seed 1 \
			-l $(PRS_BUILD)/ooc/$$unit.nextpnr.log --quiet || \
			{ grep "Max frequency" $(PRS_BUILD)/ooc/$$unit.nextpnr.log | tail -1; exit 1; }; \
	done
	python3 tb/unit/prs/ooc_check.py prs_hash --target $(PRS_TARGET_MHZ) --mult 4 --ebr 0 \
		--yosys-log $(PRS_BUILD)/ooc/prs_hash.yosys.log --nextpnr-log $(PRS_BUILD)/ooc/prs_hash.nextpnr.log \
		--report $(PRS_BUILD)/ooc/prs_hash_report.json
	python3 tb/unit/prs/ooc_check.py prs_pass1 --target $(PRS_TARGET_MHZ) --mult 16 --ebr 0 \
		--yosys-log $(PRS_BUILD)/ooc/prs_pass1.yosys.log --nextpnr-log $(PRS_BUILD)/ooc/prs_pass1.nextpnr.log \
		--report $(PRS_BUILD)/ooc/prs_pass1_report.json
	python3 tb/unit/prs/ooc_check.py prs_pass2 --target $(PRS_TARGET_MHZ) --mult 16 --ebr 16 \
		--yosys-log $(PRS_BUILD)/ooc/prs_pass2.yosys.log --nextpnr-log $(PRS_BUILD)/ooc/prs_pass2.nextpnr.log \
		--report $(PRS_BUILD)/ooc/prs_pass2_report.json
