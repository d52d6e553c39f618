PRS_BUILD := build/prs
PRS_COMMON := rtl/prs_config.v rtl/prs_split.v rtl/prs_align.v rtl/prs_key.v rtl/prs_hash.v
PRS_PASS1 := $(PRS_COMMON) rtl/prs_lane1.v rtl/prs_pass1.v
PRS_PASS2 := $(PRS_COMMON) rtl/prs_ring.v rtl/prs_lane2.v rtl/prs_pass2.v
PRS_CASES := rows8_p512 minlen_key16 minlen_key9 key16_end4095 lane0_rows4096 rows4096_p64 \
	odd_lengths_p7 mixed_p1 mixed_p7 mixed_p512 skew_p512 bad_length_0 bad_length_7 \
	bad_length_4097 key_beyond_row truncated_row empty_p7
PRS_TARGET_MHZ := 120

.PHONY: prs-lint prs-test prs-ooc prs-cases prs-equiv

prs-lint:
	verilator --lint-only -Wall tb/unit/prs/lint.vlt $(PRS_PASS1) --top-module prs_pass1
	verilator --lint-only -Wall tb/unit/prs/lint.vlt $(PRS_PASS2) --top-module prs_pass2

prs-cases:
	mkdir -p $(PRS_BUILD)/cases
	for name in $(PRS_CASES); do \
		PYTHONPATH=model python3 -m partmodel expand tests/cases/$$name.json \
			$(PRS_BUILD)/cases/$$name --rows >/dev/null || exit 1; \
	done

# runs share the machine with the smoke set in make test, so each gets the string runs' limit
prs-test: prs-cases
	iverilog -g2012 -Wall -Wno-timescale -o $(PRS_BUILD)/tb_pass1.vvp -I tb/unit/prs tb/unit/prs/tb_prs_pass1.sv $(PRS_PASS1)
	iverilog -g2012 -Wall -Wno-timescale -o $(PRS_BUILD)/tb_pass2.vvp -I tb/unit/prs tb/unit/prs/tb_prs_pass2.sv $(PRS_PASS2)
	python3 tb/unit/prs/run_tests.py --build $(PRS_BUILD) --timeout 600

# out of context at a third above core_clk: the hasher, one lane of each pass and both passes
PRS_OOC_UNITS := prs_hash prs_lane1 prs_lane2 prs_pass1 prs_pass2
# the target's seed is 1; other seeds go to folders of their own for the run records
PRS_OOC_SEED ?= 1
PRS_OOC_DIR ?= $(PRS_BUILD)/ooc
PRS_OOC_FILES_prs_hash := rtl/prs_hash.v
PRS_OOC_FILES_prs_lane1 := rtl/prs_align.v rtl/prs_key.v rtl/prs_hash.v rtl/prs_lane1.v
PRS_OOC_FILES_prs_lane2 := rtl/prs_align.v rtl/prs_key.v rtl/prs_hash.v rtl/prs_ring.v rtl/prs_lane2.v
PRS_OOC_FILES_prs_pass1 := $(PRS_PASS1)
PRS_OOC_FILES_prs_pass2 := $(PRS_PASS2)
# MULT18X18D and EBR expected: a lane has six for its two products and one for the range
# reduction, and a pass-two lane four EBR for its ring
PRS_OOC_CELLS_prs_hash := --mult 7 --ebr 0
PRS_OOC_CELLS_prs_lane1 := --mult 7 --ebr 0
PRS_OOC_CELLS_prs_lane2 := --mult 7 --ebr 4
PRS_OOC_CELLS_prs_pass1 := --mult 28 --ebr 0
PRS_OOC_CELLS_prs_pass2 := --mult 28 --ebr 16

.PHONY: $(addprefix prs-ooc-,$(PRS_OOC_UNITS))

prs-ooc: $(addprefix prs-ooc-,$(PRS_OOC_UNITS))

$(addprefix prs-ooc-,$(PRS_OOC_UNITS)): prs-ooc-%:
	mkdir -p $(PRS_OOC_DIR)
	yosys -q -l $(PRS_OOC_DIR)/$*.yosys.log \
		-p "read_verilog $(PRS_OOC_FILES_$*); synth_ecp5 -top $* -json $(PRS_OOC_DIR)/$*.json"
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context \
		--json $(PRS_OOC_DIR)/$*.json --freq $(PRS_TARGET_MHZ) --placer static \
		--report $(PRS_OOC_DIR)/$*_report.json --seed $(PRS_OOC_SEED) \
		-l $(PRS_OOC_DIR)/$*.nextpnr.log --quiet || \
		{ grep "Max frequency" $(PRS_OOC_DIR)/$*.nextpnr.log | tail -1; exit 1; }
	python3 tb/unit/prs/ooc_check.py $* --target $(PRS_TARGET_MHZ) $(PRS_OOC_CELLS_$*) \
		--yosys-log $(PRS_OOC_DIR)/$*.yosys.log --nextpnr-log $(PRS_OOC_DIR)/$*.nextpnr.log \
		--report $(PRS_OOC_DIR)/$*_report.json

# the split against release 2.2, whose string check reads the row's length in place of a distance
# kept from the walk, and the proof seen failing on a planted off-by-one
PRS_EQUIV_COMMIT := 65ac207

prs-equiv:
	python3 tb/unit/prs/equiv_check.py prs_split --commit $(PRS_EQUIV_COMMIT) --out $(PRS_BUILD)/equiv/prs_split
	python3 tb/unit/prs/equiv_check.py prs_split --commit $(PRS_EQUIV_COMMIT) --out $(PRS_BUILD)/equiv/plant \
		--plant "check_byte >= check_room[7:0]" "check_byte > check_room[7:0]"

# string keys, kept apart from prs-test
PRS_STRING_BUILD := build/prs-string
PRS_STRING_CASES := str_len0 str_len1 str_len3 str_len4 str_len31 str_len32 str_len32_end \
	str_end_mixed str_lenbyte_last str_rows8_p512 str_fixed_p512 str_key16_p7 str_k1_p512 \
	str_worst_p512 str_seq1_fixed str_seq2_string str_too_long str_past_end str_lenbyte_beyond \
	str_truncated_bad
PRS_STRING_JOBS ?= 8

.PHONY: prs-string-test

prs-string-test:
	mkdir -p $(PRS_STRING_BUILD)/cases
	for name in $(PRS_STRING_CASES); do \
		PYTHONPATH=model python3 -m partmodel expand tests/cases/$$name.json \
			$(PRS_STRING_BUILD)/cases/$$name --rows >/dev/null || exit 1; \
	done
	iverilog -g2012 -Wall -Wno-timescale -o $(PRS_STRING_BUILD)/tb_string1.vvp -I tb/unit/prs \
		tb/unit/prs/tb_prs_string1.sv $(PRS_PASS1)
	iverilog -g2012 -Wall -Wno-timescale -o $(PRS_STRING_BUILD)/tb_string2.vvp -I tb/unit/prs \
		tb/unit/prs/tb_prs_string2.sv $(PRS_PASS2)
	python3 tb/unit/prs/run_tests.py --set string --build $(PRS_STRING_BUILD) \
		--cases $(PRS_STRING_BUILD)/cases --jobs $(PRS_STRING_JOBS) --timeout 600
