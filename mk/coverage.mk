COV_OUT := build/coverage
COV_JOBS ?= 14
COV_WALL ?= 900
COV_TESTS = $(shell python3 -c "import sys; sys.path.insert(0, 'tests/top'); import run_tb; print(' '.join(test[0] for test in run_tb.SMOKE))")

GATE_OUT := build/gate
GATE_LIB = $(shell yosys-config --datdir)
GATE_TESTS ?= mixed_stalls rows8_full_rate
GATE_WALL ?= 7200
GATE_DP16KD ?= tb/gate/DP16KD.v
GATE_BRAM_CASES := pdp36 deep71 replay18 replay9 replay4 replay1 read_old read_first write_through no_change \
	reset_sync reset_async mixed collide falling bank52 replay2 table2 outreg9 outreg18 outreg2
GATE_BRAM_NETLISTS = $(GATE_BRAM_CASES:%=$(GATE_OUT)/dp16kd/%.v)

.PHONY: coverage coverage-build gate-netlist gate-cells gate-bram gate-build gate-smoke

# line coverage of the smoke set, outside ci
coverage-build:
	@test -f rtl/irbid_top.v || { echo "rtl/irbid_top.v is missing"; exit 1; }
	mkdir -p $(COV_OUT)/obj
	$(TB_VERILATOR) --coverage-line -Mdir $(COV_OUT)/obj -o tb_top $(TB_PEERS) $(TB_CARD_PROBES)

# every test runs in its own folder, because the binary writes coverage.dat where it starts
coverage: coverage-build
	@test -n "$(COV_TESTS)" || { echo "no smoke tests read from tests/top/run_tb.py"; exit 1; }
	rm -rf $(COV_OUT)/run $(COV_OUT)/report
	mkdir -p $(COV_OUT)/report
	printf '%s\n' $(COV_TESTS) | xargs -P $(COV_JOBS) -I{} sh -c 'mkdir -p $(COV_OUT)/run/{} && cd $(COV_OUT)/run/{} && \
		python3 $(CURDIR)/tests/top/run_tb.py --only {} --binary $(abspath $(COV_OUT))/obj/tb_top --out . \
		--jobs 1 --wall $(COV_WALL) > result.log 2>&1; true'
	set -o pipefail; python3 scripts/coverage_report.py --rtl rtl --misses tests/top/known_misses.txt \
		--out $(COV_OUT)/report $(addprefix $(COV_OUT)/run/,$(COV_TESTS)) | tee $(COV_OUT)/report/summary.txt

# smoke tests on the synthesized netlist, outside ci
$(GATE_OUT)/irbid_top.v: $(sort $(wildcard rtl/*.v)) mk/coverage.mk
	mkdir -p $(GATE_OUT)
	yosys -q -l $(GATE_OUT)/synth.log -p "synth_ecp5 -nowidelut -top irbid_top; write_verilog -noattr $@" \
		$(sort $(wildcard rtl/*.v))

gate-netlist: $(GATE_OUT)/irbid_top.v

# The installed cells_sim.v declares DP16KD as an empty blackbox, whose outputs would read as zero,
# so the build reads a copy without it and tb/gate/DP16KD.v in its place.
$(GATE_OUT)/cells_sim.v: tb/gate/drop_cell.py
	@test -f $(GATE_LIB)/ecp5/cells_sim.v || { echo "yosys simulation models not found"; exit 1; }
	mkdir -p $(GATE_OUT)
	python3 tb/gate/drop_cell.py $(GATE_LIB)/ecp5/cells_sim.v DP16KD $@

gate-cells: $(GATE_OUT)/cells_sim.v

# block ram model against small memories, each simulated as written and as synth_ecp5 maps it. The
# outreg cases map to the egress unit's instantiated block.
$(GATE_OUT)/dp16kd/%.v: tb/gate/dp16kd_cases.v rtl/egr_block_ram.v mk/coverage.mk
	mkdir -p $(GATE_OUT)/dp16kd
	yosys -q -l $(GATE_OUT)/dp16kd/$*.log -p "read_verilog $< rtl/egr_block_ram.v; synth_ecp5 -nowidelut -top bram_$*; \
		rename bram_$* bram_$*_gate; write_verilog -noattr $@"

gate-bram: $(GATE_BRAM_NETLISTS) $(GATE_OUT)/cells_sim.v
	@test -f $(GATE_DP16KD) || { echo "$(GATE_DP16KD) is missing"; exit 1; }
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module dp16kd_tb --x-assign fast \
		--x-initial fast -O2 -j 15 -I$(GATE_LIB)/ecp5 -Mdir $(GATE_OUT)/dp16kd/obj -o dp16kd_tb \
		tb/gate/dp16kd_tb.sv tb/gate/dp16kd_cases.v $(GATE_BRAM_NETLISTS) $(GATE_OUT)/cells_sim.v $(GATE_DP16KD)
	set -o pipefail; $(GATE_OUT)/dp16kd/obj/dp16kd_tb | tee $(GATE_OUT)/dp16kd/result.log
	@grep -qx "dp16kd_tb: PASS" $(GATE_OUT)/dp16kd/result.log

# cells_sim.v lacks the multiplier and the i/o primitives, so tb/gate and tb/prim supply them. Every
# DP16KD setting of the netlist must be one that gate-bram has tested.
gate-build: gate-netlist gate-bram
	python3 tb/gate/dp16kd_modes.py --design $(GATE_OUT)/irbid_top.v $(GATE_BRAM_NETLISTS)
	mkdir -p $(GATE_OUT)/obj
	$(TB_VERILATOR) -I$(GATE_LIB)/ecp5 -Mdir $(GATE_OUT)/obj -o tb_top $(TB_PEERS) $(GATE_OUT)/irbid_top.v \
		$(GATE_OUT)/cells_sim.v $(GATE_LIB)/simcells.v $(GATE_DP16KD) tb/gate/MULT18X18D.v $(wildcard tb/prim/*.v) \
		tb/models/sdram_model.v

gate-smoke: gate-build
	python3 tests/top/run_tb.py --set smoke --only $(GATE_TESTS) --binary $(GATE_OUT)/obj/tb_top \
		--out $(GATE_OUT)/run --wall $(GATE_WALL)
