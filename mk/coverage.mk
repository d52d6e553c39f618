COV_OUT := build/coverage
COV_JOBS ?= 14
COV_WALL ?= 900
COV_TESTS = $(shell python3 -c "import sys; sys.path.insert(0, 'tests/top'); import run_tb; print(' '.join(test[0] for test in run_tb.SMOKE))")

GATE_OUT := build/gate
GATE_LIB = $(shell yosys-config --datdir)
GATE_TESTS ?= mixed_stalls rows8_full_rate
GATE_WALL ?= 7200

.PHONY: coverage coverage-build gate-netlist gate-build gate-smoke

# line coverage of the smoke set, outside ci
coverage-build:
	@test -f rtl/irbid_top.v || { echo "rtl/irbid_top.v is missing"; exit 1; }
	mkdir -p $(COV_OUT)/obj
	$(TB_VERILATOR) --coverage-line -Mdir $(COV_OUT)/obj -o tb_top $(TB_PEERS) $(TB_CARD)

# every test runs in its own folder, because the binary writes coverage.dat where it starts
coverage: coverage-build
	@test -n "$(COV_TESTS)" || { echo "no smoke tests read from tests/top/run_tb.py"; exit 1; }
	rm -rf $(COV_OUT)/run $(COV_OUT)/report
	mkdir -p $(COV_OUT)/report
	printf '%s\n' $(COV_TESTS) | xargs -P $(COV_JOBS) -I{} sh -c 'mkdir -p $(COV_OUT)/run/{} && cd $(COV_OUT)/run/{} && \
		python3 $(CURDIR)/tests/top/run_tb.py --only {} --binary $(CURDIR)/$(COV_OUT)/obj/tb_top --out . \
		--jobs 1 --wall $(COV_WALL) > result.log 2>&1; true'
	set -o pipefail; python3 scripts/coverage_report.py --rtl rtl --misses tests/top/known_misses.txt \
		--out $(COV_OUT)/report $(addprefix $(COV_OUT)/run/,$(COV_TESTS)) | tee $(COV_OUT)/report/summary.txt

# smoke tests on the synthesized netlist, outside ci
$(GATE_OUT)/irbid_top.v: $(sort $(wildcard rtl/*.v)) mk/coverage.mk
	mkdir -p $(GATE_OUT)
	yosys -q -l $(GATE_OUT)/synth.log -p "synth_ecp5 -nowidelut -top irbid_top; write_verilog -noattr $@" \
		$(sort $(wildcard rtl/*.v))

gate-netlist: $(GATE_OUT)/irbid_top.v

# cells_sim.v lacks the multiplier and the i/o primitives, and its DP16KD is an empty blackbox whose outputs
# would read as zero, so the build stops until tb/gate has a block ram model
gate-build: gate-netlist
	@test -f $(GATE_LIB)/ecp5/cells_sim.v || { echo "yosys simulation models not found"; exit 1; }
	@! grep -q '^  DP16KD ' $(GATE_OUT)/irbid_top.v || test -f tb/gate/DP16KD.v || \
		{ echo "the netlist uses DP16KD, which has no simulation model (tb/gate/DP16KD.v is missing)"; exit 1; }
	mkdir -p $(GATE_OUT)/obj
	$(TB_VERILATOR) -I$(GATE_LIB)/ecp5 -Mdir $(GATE_OUT)/obj -o tb_top $(TB_PEERS) $(GATE_OUT)/irbid_top.v \
		$(GATE_LIB)/ecp5/cells_sim.v $(GATE_LIB)/simcells.v $(wildcard tb/gate/*.v) $(wildcard tb/prim/*.v) \
		tb/models/sdram_model.v

gate-smoke: gate-build
	python3 tests/top/run_tb.py --set smoke --only $(GATE_TESTS) --binary $(GATE_OUT)/obj/tb_top \
		--out $(GATE_OUT)/run --wall $(GATE_WALL)
