HST_OUT := build/hst
HST_RTL := rtl/hst_lane.v rtl/hst_pipe.v rtl/hst_bank.v
HST_TB := tb/unit/hst/hst_lane_tb.sv
HST_FREQ := 120
HST_SEED := 1

.PHONY: hst-lint hst-test hst-test-icarus hst-test-verilator hst-mutants hst-ooc

hst-lint:
	verilator --lint-only -Wall tb/unit/hst/lint.vlt $(HST_RTL) --top-module hst_lane

hst-test: hst-test-icarus hst-test-verilator

hst-test-icarus:
	mkdir -p $(HST_OUT)
	iverilog -g2012 -Wall -Wno-timescale -o $(HST_OUT)/hst_lane_tb.vvp $(HST_TB) $(HST_RTL)
	vvp -n $(HST_OUT)/hst_lane_tb.vvp > $(HST_OUT)/hst_lane_tb.log 2>&1; rc=$$?; tail -2 $(HST_OUT)/hst_lane_tb.log; \
		[ $$rc -eq 0 ] && tail -1 $(HST_OUT)/hst_lane_tb.log | grep -qE '^[0-9]+ passed, 0 failed$$'

# the testbench passes integers to narrow ports on purpose
hst-test-verilator:
	rm -rf $(HST_OUT)/verilator
	verilator --binary --timing -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC --top-module hst_lane_tb \
		-Mdir $(HST_OUT)/verilator $(HST_TB) $(HST_RTL) > $(HST_OUT)/verilator_build.log 2>&1 || \
		{ tail -20 $(HST_OUT)/verilator_build.log; exit 1; }
	$(HST_OUT)/verilator/Vhst_lane_tb > $(HST_OUT)/hst_lane_tb_verilator.log 2>&1; rc=$$?; \
		grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(HST_OUT)/hst_lane_tb_verilator.log; \
		[ $$rc -eq 0 ] && grep -qE '^[0-9]+ passed, 0 failed$$' $(HST_OUT)/hst_lane_tb_verilator.log

# each mutant plants one bug in a copy of hst_pipe.v, and hst-test must fail on it
HST_MUTANTS := no_forward_s5 no_bank_compare overflow_writes
HST_MUTANT_no_forward_s5 := s/wire hit_s4 = s4_valid \&/wire hit_s4 = 1'b0 \&/
HST_MUTANT_no_bank_compare := s/(\(s2\|write\|s4\)_bank == s1_bank)/1'b1/
HST_MUTANT_overflow_writes := s/assign updated = overflow ? current : /assign updated = /

hst-mutants:
	mkdir -p $(HST_OUT)/mutants
	@for mutant in $(HST_MUTANTS); do \
		case $$mutant in \
		no_forward_s5) edit="$(HST_MUTANT_no_forward_s5)" ;; \
		no_bank_compare) edit="$(HST_MUTANT_no_bank_compare)" ;; \
		overflow_writes) edit="$(HST_MUTANT_overflow_writes)" ;; \
		esac; \
		sed "$$edit" rtl/hst_pipe.v > $(HST_OUT)/mutants/$$mutant.v; \
		if cmp -s rtl/hst_pipe.v $(HST_OUT)/mutants/$$mutant.v; then \
			echo "hst-mutants: $$mutant did not change the RTL"; exit 1; fi; \
		iverilog -g2012 -Wno-timescale -o $(HST_OUT)/mutants/$$mutant.vvp $(HST_TB) rtl/hst_lane.v rtl/hst_bank.v \
			$(HST_OUT)/mutants/$$mutant.v || exit 1; \
		if vvp -n $(HST_OUT)/mutants/$$mutant.vvp > $(HST_OUT)/mutants/$$mutant.log 2>&1; then \
			echo "hst-mutants: $$mutant was not caught"; exit 1; fi; \
		echo "hst-mutants: $$mutant caught: $$(grep -m1 FAIL $(HST_OUT)/mutants/$$mutant.log)"; \
	done

hst-ooc:
	mkdir -p $(HST_OUT)
	yosys -q -l $(HST_OUT)/yosys.log -p "read_verilog $(HST_RTL); synth_ecp5 -top hst_lane -json $(HST_OUT)/hst_lane.json"
	grep -A30 "design hierarchy" $(HST_OUT)/yosys.log | grep -E "DP16KD|PDPW16KD|MULT18X18D|LUT4|TRELLIS_FF|CCU2C" || true
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --json $(HST_OUT)/hst_lane.json \
		--freq $(HST_FREQ) --placer static --report $(HST_OUT)/hst_lane_report.json --seed $(HST_SEED) \
		-l $(HST_OUT)/nextpnr.log > /dev/null 2>&1
	grep "Max frequency for clock" $(HST_OUT)/nextpnr.log | tail -1
	python3 -c "import json,sys; r=json.load(open('$(HST_OUT)/hst_lane_report.json')); \
		f=r['fmax']['clk']; print('fmax', f['achieved'], 'constraint', f['constraint']); \
		[print(k, v['used']) for k, v in r['utilization'].items() if v['used']]; \
		sys.exit(0 if f['achieved'] >= $(HST_FREQ) else 1)"
