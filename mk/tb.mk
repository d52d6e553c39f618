TB_OUT := build/tb
TB_PEERS := tb/top/tb_pkg.sv tb/top/tb_clocks.sv tb/top/spi_master.sv tb/top/ing_sender.sv \
	tb/top/egr_receiver.sv tb/top/tb_top.sv

TB_RTL := $(wildcard rtl/*.v) $(wildcard tb/prim/*.v) tb/gate/DP16KD.v tb/models/sdram_model.v

# the crossing checks bind into the card's modules, and the boundary probes force nets inside it
TB_CARD := $(TB_RTL) +define+TB_RTL_CHECKS tb/top/tb_crossings.sv
TB_CARD_PROBES := $(TB_CARD) +define+TB_BOUNDARY_PROBES
TB_OBJ := $(TB_OUT)/obj
TB_PROBE_OBJ := $(TB_OUT)/obj_probes

# compile jobs of one testbench build, kept low because CI builds three at once
TB_BUILD_JOBS ?= 4
TB_VERILATOR := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_top \
	--x-assign fast --x-initial fast -O2 -j $(TB_BUILD_JOBS) -Itb/top

.PHONY: tb-build tb-build-main tb-build-probes tb-smoke tb-full-build tb-full tb-icarus-reset tb-gearbox-clocks

# every gearbox port on a divided clock is driven by its link's CLKDIVF, and
# the check catches each of its planted faults
tb-gearbox-clocks:
	python3 tests/top/gearbox_clocks.py --out $(TB_OUT)/gearbox
	python3 tests/top/gearbox_clocks.py --selftest --out $(TB_OUT)/gearbox

# Verilator inlines every task of tb_top into the coroutine of its initial block, a C++ file of
# about 9 MB that g++ takes ten minutes to compile at -Os and under one at -O0. The smoke builds
# compile any file above 4 MB as a slow file (-O0), which left the smoke tests' logs unchanged.
# The full-length, coverage and netlist builds keep -Os throughout.
TB_SMOKE_MAKEFLAGS := -MAKEFLAGS "-f $(CURDIR)/mk/verilator/large.mk"

tb-build: tb-build-main tb-build-probes

# planted-fault runs put the package that picks their fault ahead of the design
TB_PLANTS ?=

tb-build-main:
	@test -f rtl/irbid_top.v || { echo "rtl/irbid_top.v is missing"; exit 1; }
	@test -f tb/models/sdram_model.v || { echo "tb/models/sdram_model.v is missing"; exit 1; }
	mkdir -p $(TB_OBJ)
	$(TB_VERILATOR) $(TB_SMOKE_MAKEFLAGS) -Mdir $(TB_OBJ) -o tb_top $(TB_PLANTS) $(TB_PEERS) $(TB_CARD)

tb-build-probes:
	@test -f rtl/irbid_top.v || { echo "rtl/irbid_top.v is missing"; exit 1; }
	@test -f tb/models/sdram_model.v || { echo "tb/models/sdram_model.v is missing"; exit 1; }
	mkdir -p $(TB_PROBE_OBJ)
	$(TB_VERILATOR) $(TB_SMOKE_MAKEFLAGS) -Mdir $(TB_PROBE_OBJ) -o tb_top $(TB_PEERS) $(TB_CARD_PROBES)

# simulations at once, every core unless set; TB_STOP_ON_FAIL=1 starts no test after a failure;
# TB_PROBES=0 leaves out the build with probes and its boundary tests; TB_SMOKE_BUILD=0 runs
# the binaries already built; TB_PLUSARGS go to every test (planted-fault runs)
TB_RUN_JOBS ?=
TB_STOP_ON_FAIL ?=
TB_PROBES ?= 1
TB_SMOKE_BUILD ?= 1
TB_PLUSARGS ?=

tb-smoke: $(if $(filter 1,$(TB_SMOKE_BUILD)),tb-build-main $(if $(filter 1,$(TB_PROBES)),tb-build-probes)) tb-gearbox-clocks
	python3 tests/top/run_tb.py --set smoke $(if $(TB_RUN_JOBS),--jobs $(TB_RUN_JOBS)) $(if $(TB_STOP_ON_FAIL),--stop-on-fail) \
		--binary $(TB_OBJ)/tb_top $(if $(filter 1,$(TB_PROBES)),--probe-binary $(TB_PROBE_OBJ)/tb_top,--no-probes) \
		$(addprefix --plusarg=,$(TB_PLUSARGS)) --out $(TB_OUT)/run --misses tests/top/known_misses.txt --wall 900

# full-length build: its own objects, and an SDRAM store of rows 0 to 4,095
# of every bank (48 MiB a device), which four 32 MiB staging buffers need,
# and a line from each device every 5 ms of simulated time
TB_FULL_OUT ?= build/tb-full
TB_FULL_OBJ := $(TB_FULL_OUT)/obj
TB_FULL_ONLY ?=

tb-full-build:
	@test -f rtl/irbid_top.v || { echo "rtl/irbid_top.v is missing"; exit 1; }
	@test -f tb/models/sdram_model.v || { echo "tb/models/sdram_model.v is missing"; exit 1; }
	mkdir -p $(TB_FULL_OBJ)
	$(TB_VERILATOR) -GSDRAM_STORE_LOG2=23 -GSDRAM_PROGRESS_US=5000 -Mdir $(TB_FULL_OBJ) -o tb_top $(TB_PEERS) $(TB_CARD)

tb-full: tb-full-build
	python3 tests/top/run_tb.py --set full $(if $(TB_FULL_ONLY),--only $(TB_FULL_ONLY)) --binary $(TB_FULL_OBJ)/tb_top \
		--out $(TB_FULL_OUT)/run --misses tests/top/known_misses_full.txt --wall 36000

# four-state run: no control output is X or Z after reset, and the rst_n
# filter ignores a 60 ns pulse and resets on a 110 ns one
tb-icarus-reset:
	@test -f rtl/irbid_top.v || { echo "rtl/irbid_top.v is missing"; exit 1; }
	mkdir -p $(TB_OUT)/icarus
	iverilog -g2012 -o $(TB_OUT)/icarus/tb_reset -s tb_reset tb/top/tb_reset.sv $(TB_RTL)
	vvp -n $(TB_OUT)/icarus/tb_reset | tee $(TB_OUT)/icarus/tb_reset.log
	@grep -E "^[0-9]+ passed, [0-9]+ failed$$" $(TB_OUT)/icarus/tb_reset.log | tail -n 1 | grep -qx "2 passed, 0 failed"
