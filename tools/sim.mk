# ==============================================================================
# sim.mk : testbench runs, case files and the four-state check
# ==============================================================================
# Targets: sim (every run in Verilator), sim-RUN (one run), sim-tail,
# sim-reset and sim-reset-split (extra testbenches), sim-4state and
# sim-4state-RUN (the same in poppy), cases, xcheck and xcheck-bad.

SIM_DIR        = build/sim$(GRADE:xei%=%)
SIM_THREADS    = 4
SIM_VERILATOR  = verilator
SIM_POPPY      = poppy
SIM_TIMEOUT    = 300

DESIGN_FIELD   = python3 -c 'import json, sys; d = json.load(open("$(DESIGN_FILE)")); print(eval(sys.argv[1], {}, {"d": d}))'

SIM_RTL       := $(shell $(DESIGN_FIELD) '" ".join(d["files"])')
SIM_BENCH     := $(shell $(DESIGN_FIELD) '" ".join(d["bench"]["files"])')
SIM_RUNS      := $(shell $(DESIGN_FIELD) '" ".join(a.split("=", 1)[1] for a in d["bench"]["plusargs"])')
SIM_PERIOD    := $(shell $(DESIGN_FIELD) 'd["clocks"][0]["period_ns"]')

# Run-time copies: the kit's SRAM model with its OR of writes removed, and
# own models of the kit cells that the RTL instantiates
SIM_SRAM       = $(SIM_DIR)/$(SRAM_CELL).v
SIM_MODELS     = $(SIM_SRAM) tb/cell_models.sv
SIM_BINARY     = $(SIM_DIR)/obj/Vxei_tb

.PHONY: sim sim-build sim-4state cases xcheck xcheck-bad

$(SIM_SRAM): $(FLOW_HOME)/platforms/asap7/verilog/$(SRAM_CELL).v
	mkdir -p $(SIM_DIR)
	sed -E 's/(<= *\(?wd_in\)?) *\| *\(?mem\[addr_in\]\)? *;/\1;/' $< > $@
	grep -q 'mem\[addr_in\] <= (wd_in);' $@

# ==============================================================================
# Verilator
# ==============================================================================

sim-build: $(SIM_BINARY)

$(SIM_BINARY): $(SIM_RTL) $(SIM_BENCH) $(SIM_MODELS)
	$(SIM_VERILATOR) --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	    -j $(SIM_THREADS) --top-module xei_tb -Mdir $(SIM_DIR)/obj -o Vxei_tb \
	    $(SIM_BENCH) $(SIM_MODELS) $(SIM_RTL) > $(SIM_DIR)/build.log 2>&1 \
	    || (tail -40 $(SIM_DIR)/build.log; exit 1)

sim: $(SIM_BINARY)
	@failed=0; \
	for run in $(SIM_RUNS); do \
	    start=$$(date +%s.%N); \
	    timeout $(SIM_TIMEOUT) $(SIM_BINARY) +test=$$run +period_ns=$(SIM_PERIOD) > $(SIM_DIR)/$$run.log 2>&1; \
	    seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	    verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(SIM_DIR)/$$run.log | tail -1); \
	    printf '%-16s %-11s %6.2f s\n' $$run "$${verdict:-NO VERDICT}" $$seconds; \
	    [ "$$verdict" = "BENCH PASS" ] || failed=1; \
	done; \
	grep -h '^FIGURE' $(SIM_DIR)/workload.log || true; \
	exit $$failed

# Extra testbench of the fourth pass, with the files and runs that sign-off
# takes from signoff/xei.toml
TAIL_FIELD     = python3 -c 'import sys, tomllib; b = [e for e in tomllib.load(open("signoff/xei.toml", "rb"))["extra_bench"] if e["top"] == "xei_tail_tb"][0]; print(eval(sys.argv[1], {}, {"b": b}))'
SIM_TAIL_BENCH := $(shell $(TAIL_FIELD) '" ".join(b["files"])')
SIM_TAIL_RUNS  := $(shell $(TAIL_FIELD) '" ".join(a.split("=", 1)[1] for a in b["plusargs"])')
SIM_TAIL       = $(SIM_DIR)/obj_tail/Vxei_tail_tb

.PHONY: sim-tail

$(SIM_TAIL): $(SIM_RTL) $(SIM_TAIL_BENCH) $(SIM_MODELS)
	$(SIM_VERILATOR) --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	    -j $(SIM_THREADS) --top-module xei_tail_tb -Mdir $(SIM_DIR)/obj_tail -o Vxei_tail_tb \
	    $(SIM_TAIL_BENCH) $(SIM_MODELS) $(SIM_RTL) > $(SIM_DIR)/build_tail.log 2>&1 \
	    || (tail -40 $(SIM_DIR)/build_tail.log; exit 1)

sim-tail: $(SIM_TAIL)
	@failed=0; \
	for run in $(SIM_TAIL_RUNS); do \
	    timeout $(SIM_TIMEOUT) $(SIM_TAIL) +test=$$run +period_ns=$(SIM_PERIOD) > $(SIM_DIR)/tail_$$run.log 2>&1; \
	    verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(SIM_DIR)/tail_$$run.log | tail -1); \
	    printf '%-16s %s\n' $$run "$${verdict:-NO VERDICT}"; \
	    [ "$$verdict" = "BENCH PASS" ] || failed=1; \
	done; \
	exit $$failed

# Testbench of core resets against a running AXI port, with the runs that
# sign-off takes from the grade's configuration
RESET_FIELD    = python3 -c 'import sys, tomllib; b = [e for e in tomllib.load(open("$(SIGNOFF_CONFIG)", "rb"))["extra_bench"] if e["top"] == "xei_reset_tb"][0]; print(eval(sys.argv[1], {}, {"b": b}))'
SIM_RESET_BENCH := $(shell $(RESET_FIELD) '" ".join(b["files"])')
SIM_RESET_RUNS  := $(shell $(RESET_FIELD) '" ".join(a.split("=", 1)[1] for a in b["plusargs"])')
SIM_RESET      = $(SIM_DIR)/obj_reset/Vxei_reset_tb

.PHONY: sim-reset

$(SIM_RESET): $(SIM_RTL) $(SIM_RESET_BENCH) $(SIM_MODELS)
	$(SIM_VERILATOR) --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	    -j $(SIM_THREADS) --top-module xei_reset_tb -Mdir $(SIM_DIR)/obj_reset -o Vxei_reset_tb \
	    $(SIM_RESET_BENCH) $(SIM_MODELS) $(SIM_RTL) > $(SIM_DIR)/build_reset.log 2>&1 \
	    || (tail -40 $(SIM_DIR)/build_reset.log; exit 1)

sim-reset: $(SIM_RESET)
	@failed=0; \
	for run in $(SIM_RESET_RUNS); do \
	    timeout $(SIM_TIMEOUT) $(SIM_RESET) +test=$$run +period_ns=$(SIM_PERIOD) > $(SIM_DIR)/reset_$$run.log 2>&1; \
	    verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(SIM_DIR)/reset_$$run.log | tail -1); \
	    printf '%-16s %s\n' $$run "$${verdict:-NO VERDICT}"; \
	    [ "$$verdict" = "BENCH PASS" ] || { failed=1; grep -m 3 '^ERROR' $(SIM_DIR)/reset_$$run.log; }; \
	done; \
	exit $$failed

# Testbench of a release of axi_rst_n that its two synchronizers take on
# different edges. It holds one synchronizer's reset input inside the block,
# so it runs apart from sign-off's testbenches, and sign-off's planted faults
# call it.
SIM_SPLIT      = $(SIM_DIR)/obj_split/Vxei_reset_split_tb

.PHONY: sim-reset-split

$(SIM_SPLIT): $(SIM_RTL) tests/xei_reset_split_tb.sv $(SIM_MODELS)
	$(SIM_VERILATOR) --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	    -j $(SIM_THREADS) --top-module xei_reset_split_tb -Mdir $(SIM_DIR)/obj_split -o Vxei_reset_split_tb \
	    tests/xei_reset_split_tb.sv $(SIM_MODELS) $(SIM_RTL) > $(SIM_DIR)/build_split.log 2>&1 \
	    || (tail -40 $(SIM_DIR)/build_split.log; exit 1)

sim-reset-split: $(SIM_SPLIT)
	@timeout $(SIM_TIMEOUT) $(SIM_SPLIT) +period_ns=$(SIM_PERIOD) > $(SIM_DIR)/reset_split.log 2>&1; \
	verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(SIM_DIR)/reset_split.log | tail -1); \
	printf '%-16s %s\n' reset_split "$${verdict:-NO VERDICT}"; \
	[ "$$verdict" = "BENCH PASS" ] || { grep -m 3 '^ERROR' $(SIM_DIR)/reset_split.log; exit 1; }

sim-%: $(SIM_BINARY)
	timeout $(SIM_TIMEOUT) $(SIM_BINARY) +test=$* +period_ns=$(SIM_PERIOD) 2>&1 | tee $(SIM_DIR)/$*.log
	tail -n 8 $(SIM_DIR)/$*.log | grep -q '^BENCH PASS'

# ==============================================================================
# Four-state simulator
# ==============================================================================

$(SIM_DIR)/bench.f: $(DESIGN_FILE)
	mkdir -p $(SIM_DIR)
	printf '%s\n' $(SIM_BENCH) $(SIM_MODELS) $(SIM_RTL) > $@

$(SIM_DIR)/xcheck.f: $(DESIGN_FILE)
	mkdir -p $(SIM_DIR)
	printf '%s\n' tb/xcheck_tb.sv $(SIM_MODELS) $(SIM_RTL) > $@

sim-4state: $(SIM_DIR)/bench.f $(SIM_SRAM)
	@failed=0; \
	for run in $(SIM_RUNS); do \
	    timeout $(SIM_TIMEOUT) $(SIM_POPPY) sim -f $(SIM_DIR)/bench.f --timescale 1ns/1ps --top xei_tb \
	        +test=$$run +period_ns=$(SIM_PERIOD) > $(SIM_DIR)/4state.$$run.log 2>&1; \
	    verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(SIM_DIR)/4state.$$run.log | tail -1); \
	    printf '%-16s %s\n' $$run "$${verdict:-NO VERDICT}"; \
	    [ "$$verdict" = "BENCH PASS" ] || failed=1; \
	done; \
	exit $$failed

sim-4state-%: $(SIM_DIR)/bench.f $(SIM_SRAM)
	timeout $(SIM_TIMEOUT) $(SIM_POPPY) sim -f $(SIM_DIR)/bench.f --timescale 1ns/1ps --top xei_tb \
	    +test=$* +period_ns=$(SIM_PERIOD) 2>&1 | tee $(SIM_DIR)/4state.$*.log
	grep -q '^BENCH PASS' $(SIM_DIR)/4state.$*.log

# Control outputs known after reset
xcheck: $(SIM_DIR)/xcheck.f $(SIM_SRAM)
	timeout $(SIM_TIMEOUT) $(SIM_POPPY) sim -f $(SIM_DIR)/xcheck.f --timescale 1ns/1ps --top xcheck_tb \
	    $(XCHECK_ARGS) > $(SIM_DIR)/xcheck.log 2>&1 || true
	tail -n 4 $(SIM_DIR)/xcheck.log
	grep -q '^XCHECK PASS' $(SIM_DIR)/xcheck.log

# The same check with the reset never asserted, which must fail
xcheck-bad: $(SIM_DIR)/xcheck.f $(SIM_SRAM)
	timeout $(SIM_TIMEOUT) $(SIM_POPPY) sim -f $(SIM_DIR)/xcheck.f -f tests/cases/xcheck_no_reset.f \
	    --timescale 1ns/1ps --top xcheck_tb > $(SIM_DIR)/xcheck_bad.log 2>&1 || true
	tail -n 4 $(SIM_DIR)/xcheck_bad.log
	grep -q '^XCHECK FAIL' $(SIM_DIR)/xcheck_bad.log

# ==============================================================================
# Case files
# ==============================================================================

cases:
	python3 model/make_cases.py tests/cases
