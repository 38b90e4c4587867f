# ==============================================================================
# checks.mk : the project's own checks of clocks, cells, scan and SRAM power
# ==============================================================================
# Included by the Makefile. Each check reads the flow's results, never builds
# them, and fails on a missing input. Outputs go to build/checks.

CHECK_THREADS    = 4

# Inputs: the routed and filled layout, the placed layout, the synthesized netlist.
# A layout without SPEF is read with CHECK_SPEF= CHECK_PARASITICS=placement.
CHECK_DB         = $(FLOW_RESULTS)/6_final.odb
CHECK_SPEF       = $(FLOW_RESULTS)/6_final.spef
CHECK_PARASITICS =
CHECK_DEF        = $(FLOW_RESULTS)/6_final.def
CHECK_PLACED_DB  = $(FLOW_RESULTS)/3_place.odb
CHECK_NETLIST    = $(FLOW_RESULTS)/1_2_yosys.v

# Limits
CLOCK_LIMITS     = clk 350 axi_clk 420
SKEW_LIMIT       = 80
SLVT_LIMIT       = 32
SCAN_CHAINS      = 8

# Each SRAM is held to the power that the sign-off limits give it for IR drop.
SRAM_LIMIT_MW    = $(shell python3 -c 'import tomllib; print(tomllib.load(open("$(SIGNOFF_LIMITS)", "rb"))["power"]["macro_mw"]["$(SRAM_CELL)"])')

# Bad inputs of tests/cases, given on the command line to see a check fail
CLOCK_PATCH     ?=
FLAT_EXTRA_SDC  ?=
SCAN_PATCH      ?=
SRAM_ACTIVITY   ?=

.PHONY: checks check-clocks check-slvt check-utilization check-flat-timing check-scan-shift power-srams

checks: check-clocks check-slvt check-utilization check-flat-timing check-scan-shift power-srams

check-clocks check-slvt check-utilization check-flat-timing check-scan-shift power-srams: THREADS = $(CHECK_THREADS)

# ==============================================================================
# Shared
# ==============================================================================

CHECK_LIB_DIR    = $(PLATFORM_DIR)/lib/NLDM

# Liberty of one corner (SS, TT, FF): LVT first, since the first sets the
# units, then SLVT, the RVT buffer of the port driver and the SRAM.
check_libs = $(foreach vt,LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
                 $(wildcard $(CHECK_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_*.lib*))) \
             $(wildcard $(CHECK_LIB_DIR)/asap7sc7p5t_INVBUF_RVT_$(1)_nldm_*.lib*) \
             $(CHECK_LIB_DIR)/$(SRAM_CELL).lib

# $(call require,FILES): fails on the first that is missing or empty
require = for file in $(1); do test -s $$file || { echo "FAIL  missing input $$file"; exit 1; }; done

# $(call stamp,LABEL,FILE): names the input that a figure comes from
stamp = echo "$(1) $(2), written $$(date -r $(2) '+%Y-%m-%d %H:%M')"

# One corner of a layout in the timer, as timing_session.tcl reads it
timing_env = CORNER=$(1) LIB_FILES="$(strip $(call check_libs,$(1)))" DESIGN_DB=$(CHECK_DB) \
             SDC_FILE=$(FUNC_SDC) SPEF=$(CHECK_SPEF) PARASITICS=$(CHECK_PARASITICS) \
             PLATFORM_DIR=$(PLATFORM_DIR) LAYER_PARASITICS_FILE=$(CURDIR)/flow/parasitics.tcl

# Run-time copies of the kit's cell models, renamed for each flavour, and of
# the SRAM model, whose write ORs the old word in and which warns on every
# unknown access
CHECK_MODELS_DIR = $(CHECKS_DIR)/models
CHECK_STDCELL    = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)
CHECK_MODELS     = $(foreach flavour,L SL,$(CHECK_STDCELL:$(PLATFORM_DIR)/verilog/stdcell/%=$(CHECK_MODELS_DIR)/$(flavour)_%)) \
                   $(CHECK_MODELS_DIR)/$(SRAM_CELL).v

$(CHECK_MODELS_DIR)/L_%.v: $(PLATFORM_DIR)/verilog/stdcell/%.v
	mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(CHECK_MODELS_DIR)/SL_%.v: $(PLATFORM_DIR)/verilog/stdcell/%.v
	mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

$(CHECK_MODELS_DIR)/$(SRAM_CELL).v: $(PLATFORM_DIR)/verilog/$(SRAM_CELL).v
	mkdir -p $(@D)
	sed -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
	    -e '/\$$display("warning: ce_in=1/d' $< > $@
	grep -q 'mem\[addr_in\] <= wd_in;' $@

# ==============================================================================
# Clock insertion and skew, SS, TT and FF
# ==============================================================================

check-clocks:
	@$(call require,$(CHECK_DB) $(if $(CHECK_PARASITICS),,$(CHECK_SPEF)))
	mkdir -p $(CHECKS_DIR)/clocks
	failed=0; \
	$(foreach corner,SS TT FF, \
	    $(call timing_env,$(corner)) CLOCK_LIMITS="$(CLOCK_LIMITS)" SKEW_LIMIT=$(SKEW_LIMIT) \
	    DESIGN_PATCH=$(CLOCK_PATCH) $(ROUTER_RUN) scripts/clock_report.tcl \
	        > $(CHECKS_DIR)/clocks/$(corner).log 2>&1 || failed=1; \
	    sed -n '/^database/,$$p;/^FAIL/p' $(CHECKS_DIR)/clocks/$(corner).log | uniq; \
	    grep -q "^clock report $(corner): 0 failed" $(CHECKS_DIR)/clocks/$(corner).log || failed=1;) \
	exit $$failed

# ==============================================================================
# SLVT share of the final layout
# ==============================================================================

check-slvt:
	@$(call require,$(CHECK_DEF))
	mkdir -p $(CHECKS_DIR)
	python3 scripts/slvt_share.py $(CHECK_DEF) $(SLVT_LIMIT) $(LEFS) | tee $(CHECKS_DIR)/slvt.log

# ==============================================================================
# Utilization of the floorplan, placed and final layouts
# ==============================================================================

# The floorplan and placed DEFs are written here from their databases, so
# that neither can be older than its database, unless CHECK_FLOORPLAN_DEF and
# CHECK_PLACED_DEF name them.
CHECK_FLOORPLAN_DB = $(FLOW_RESULTS)/2_floorplan.odb
CHECK_FLOORPLAN_DEF ?=
CHECK_PLACED_DEF   ?=

check-utilization:
	@$(call require,$(or $(CHECK_FLOORPLAN_DEF),$(CHECK_FLOORPLAN_DB)) $(or $(CHECK_PLACED_DEF),$(CHECK_PLACED_DB)) $(CHECK_DEF))
	@$(call stamp,floorplan from,$(or $(CHECK_FLOORPLAN_DEF),$(CHECK_FLOORPLAN_DB)))
	@$(call stamp,placed from,$(or $(CHECK_PLACED_DEF),$(CHECK_PLACED_DB)))
	mkdir -p $(CHECKS_DIR)
	$(if $(CHECK_FLOORPLAN_DEF),,DESIGN_DB=$(CHECK_FLOORPLAN_DB) DEF_OUT=$(CHECKS_DIR)/floorplan.def \
	    $(ROUTER_RUN) flow/write_def.tcl > $(CHECKS_DIR)/floorplan_def.log 2>&1 \
	    || { tail -5 $(CHECKS_DIR)/floorplan_def.log; exit 1; })
	$(if $(CHECK_PLACED_DEF),,DESIGN_DB=$(CHECK_PLACED_DB) DEF_OUT=$(CHECKS_DIR)/placed.def \
	    $(ROUTER_RUN) flow/write_def.tcl > $(CHECKS_DIR)/placed_def.log 2>&1 \
	    || { tail -5 $(CHECKS_DIR)/placed_def.log; exit 1; })
	python3 scripts/utilization.py $(if $(OUTLINE_BOUNDS)$(UTILIZATION_BOUNDS),--design $(OUTLINE_CHECK_DESIGN),$(FLOORPLAN_CORE:--core%=--outline%)) flow/config.mk $(or $(CHECK_FLOORPLAN_DEF),$(CHECKS_DIR)/floorplan.def) \
	    $(or $(CHECK_PLACED_DEF),$(CHECKS_DIR)/placed.def) $(CHECK_DEF) $(LEFS) | tee $(CHECKS_DIR)/utilization.log

# ==============================================================================
# Stall copies and broadcast root to the lanes, SS and FF
# ==============================================================================

check-flat-timing:
	@$(call require,$(CHECK_DB) $(if $(CHECK_PARASITICS),,$(CHECK_SPEF)))
	mkdir -p $(CHECKS_DIR)/flat_timing
	failed=0; \
	$(foreach corner,SS FF, \
	    $(call timing_env,$(corner)) EXTRA_SDC=$(FLAT_EXTRA_SDC) $(ROUTER_RUN) scripts/flat_timing.tcl \
	        > $(CHECKS_DIR)/flat_timing/$(corner).log 2>&1 || failed=1; \
	    sed -n '/^database/,$$p;/^FAIL/p' $(CHECKS_DIR)/flat_timing/$(corner).log | uniq; \
	    grep -q "^flat timing $(corner): 0 failed" $(CHECKS_DIR)/flat_timing/$(corner).log || failed=1;) \
	exit $$failed

# ==============================================================================
# Scan shift through every chain of the routed netlist
# ==============================================================================

CHECK_SCAN_DIR   = $(CHECKS_DIR)/scan

check-scan-shift: $(CHECK_MODELS)
	@$(call require,$(CHECK_DB))
	@$(call stamp,netlist from,$(CHECK_DB))
	mkdir -p $(CHECK_SCAN_DIR)
	DESIGN_DB=$(CHECK_DB) VERILOG_OUT=$(CHECK_SCAN_DIR)/routed.v $(ROUTER_RUN) flow/write_verilog.tcl \
	    > $(CHECK_SCAN_DIR)/write_verilog.log 2>&1 || { tail -5 $(CHECK_SCAN_DIR)/write_verilog.log; exit 1; }
	if [ -n "$(SCAN_PATCH)" ]; then \
	    sed -f $(SCAN_PATCH) $(CHECK_SCAN_DIR)/routed.v > $(CHECK_SCAN_DIR)/netlist.v; \
	    ! cmp -s $(CHECK_SCAN_DIR)/routed.v $(CHECK_SCAN_DIR)/netlist.v || { echo "FAIL  $(SCAN_PATCH) changed nothing"; exit 1; }; \
	else \
	    cp $(CHECK_SCAN_DIR)/routed.v $(CHECK_SCAN_DIR)/netlist.v; \
	fi
	python3 scripts/scan_chains.py $(CHECK_SCAN_DIR)/netlist.v $(SCAN_CHAINS) $(CHECK_SCAN_DIR)/chains.args \
	    | tee $(CHECK_SCAN_DIR)/chains.log
	printf '%s\n' $(abspath tb/scan_shift_tb.sv $(CHECK_SCAN_DIR)/netlist.v $(CHECK_MODELS)) \
	    > $(CHECK_SCAN_DIR)/files.f
	timeout 600 $(call SIMULATE_NETLIST,$(CHECK_SCAN_DIR)/files.f,scan_shift_tb) -f $(CHECK_SCAN_DIR)/chains.args \
	    > $(CHECK_SCAN_DIR)/shift.log 2>&1; \
	status=$$?; tail -n 12 $(CHECK_SCAN_DIR)/shift.log; \
	[ $$status -eq 0 ] && grep -q '^SCAN PASS' $(CHECK_SCAN_DIR)/shift.log

# ==============================================================================
# SRAM power under the sustained workload, typical corner
# ==============================================================================

# The testbench runs on the synthesized netlist inside a wrapper that dumps
# the SRAM pins. The activity counts only if the workload run passes.
CHECK_POWER_DIR  = $(CHECKS_DIR)/power
CHECK_PERIOD_NS  = $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_FILE)"))["clocks"][0]["period_ns"])')
CHECK_BENCH      = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["bench"]["files"]))')

# The wrapper names the SRAM instances of the grade.
ACTIVITY_BENCH   = $(if $(filter xei_w128,$(GRADE)),w128/tb/workload_activity.sv,tb/workload_activity.sv)

power-srams: $(CHECK_MODELS)
	@$(call require,$(CHECK_NETLIST))
	mkdir -p $(CHECK_POWER_DIR)
	if [ -z "$(SRAM_ACTIVITY)" ]; then \
	    printf '%s\n' $(abspath $(CHECK_BENCH) $(ACTIVITY_BENCH) $(CHECK_NETLIST) $(CHECK_MODELS)) \
	        > $(CHECK_POWER_DIR)/files.f; \
	    timeout 900 $(call SIMULATE_NETLIST,$(CHECK_POWER_DIR)/files.f,workload_activity) \
	        +test=workload +period_ns=$(CHECK_PERIOD_NS) +activity=$(CHECK_POWER_DIR)/workload.vcd \
	        > $(CHECK_POWER_DIR)/workload.log 2>&1; \
	    status=$$?; grep -E '^(RUN|FIGURE|BENCH)' $(CHECK_POWER_DIR)/workload.log; \
	    [ $$status -eq 0 ] && grep -q '^BENCH PASS' $(CHECK_POWER_DIR)/workload.log || { echo "FAIL  workload run"; exit 1; }; \
	fi
	LIB_FILES="$(strip $(call check_libs,TT))" NETLIST=$(CHECK_NETLIST) SDC_FILE=$(FUNC_SDC) \
	ACTIVITY=$(or $(SRAM_ACTIVITY),$(CHECK_POWER_DIR)/workload.vcd) ACTIVITY_SCOPE=workload_activity/bench/dut \
	SRAM_LIMIT_MW=$(SRAM_LIMIT_MW) $(ROUTER_RUN) scripts/sram_power.tcl > $(CHECK_POWER_DIR)/power.log 2>&1; \
	status=$$?; sed -n '/^netlist/,$$p;/^FAIL/p' $(CHECK_POWER_DIR)/power.log | uniq; exit $$status

# ==============================================================================
# Standalone hand-off SDCs in a fresh timer session, SS and FF
# ==============================================================================

# Each SDC of the views is read in sta on the routed netlist and the SPEF of
# the views, or with the parasitics that sign-off extracted if HANDOFF_SPEF is
# given empty. Its worst slack must lie within HANDOFF_TOLERANCE_PS of the
# figures of that sign-off run.
HANDOFF_SIGNOFF      ?= $(SIGNOFF_OUT)
HANDOFF_REFERENCE     = $(HANDOFF_SIGNOFF)/report.json
HANDOFF_SPEF         ?= $(VIEWS_DIR)/$(VIEW).spef
HANDOFF_SDC_DIR      ?= $(VIEWS_DIR)
HANDOFF_EXTRA_SDC    ?=
HANDOFF_TOLERANCE_PS  = 1

# $(call handoff_spef,CORNER)
handoff_spef = $(or $(HANDOFF_SPEF),$(HANDOFF_SIGNOFF)/parasitics/$(1).spef)

# $(call signoff_slack,KIND,MODE,CORNER): a figure of the sign-off report, in ps
signoff_slack = python3 -c 'import json; print(round(1000 * json.load(open("$(HANDOFF_REFERENCE)"))["figures"]["$(1)_slack_$(2)_$(3)_ns"], 4))'

.PHONY: check-handoff-sdc

check-handoff-sdc: $(HANDOFF_GATES)
	@$(call require,$(VIEWS_DIR)/$(VIEW).v $(call handoff_spef,SS) $(call handoff_spef,FF) $(HANDOFF_SDC_DIR)/$(VIEW)_func.sdc $(HANDOFF_SDC_DIR)/$(VIEW)_shift.sdc $(HANDOFF_REFERENCE) $(HANDOFF_EXTRA_SDC))
	mkdir -p $(CHECKS_DIR)/handoff_sdc
	failed=0; \
	$(foreach mode,func shift,$(foreach corner,SS FF, \
	    setup=$$($(call signoff_slack,setup,$(mode),$(corner))) && hold=$$($(call signoff_slack,hold,$(mode),$(corner))) \
	        || { echo "FAIL  no $(mode) $(corner) slack in $(HANDOFF_REFERENCE)"; exit 1; }; \
	    MODE=$(mode) CORNER=$(corner) LIB_FILES="$(strip $(call handoff_libs,$(corner)))" NETLIST=$(VIEWS_DIR)/$(VIEW).v \
	    SPEF=$(call handoff_spef,$(corner)) SDC_FILE=$(HANDOFF_SDC_DIR)/$(VIEW)_$(mode).sdc EXTRA_SDC=$(HANDOFF_EXTRA_SDC) \
	    REFERENCE_SETUP_PS=$$setup REFERENCE_HOLD_PS=$$hold TOLERANCE_PS=$(HANDOFF_TOLERANCE_PS) \
	    timeout 900 sta -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/handoff_sdc_check.tcl \
	        > $(CHECKS_DIR)/handoff_sdc/$(mode)_$(corner).log 2>&1 || failed=1; \
	    grep -E '^(PASS|FAIL|INFO|constrained)' $(CHECKS_DIR)/handoff_sdc/$(mode)_$(corner).log; \
	    grep -q "^handoff sdc $(mode) $(corner): 0 failed" $(CHECKS_DIR)/handoff_sdc/$(mode)_$(corner).log || failed=1;)) \
	exit $$failed

# ==============================================================================
# Port-to-port arcs of the timing models
# ==============================================================================

# Every AXI output comes from a register, so no timing model of the block may
# hold an arc from one port to another that no clock edge starts. Both the
# views just built and the committed ones are read.
LIBERTY_VIEWS    = $(foreach corner,ss tt ff,$(VIEWS_DIR)/$(VIEW)_$(corner).lib handoff/$(VIEW)_$(corner).lib)

.PHONY: check-liberty-arcs

check-liberty-arcs:
	@$(call require,$(LIBERTY_VIEWS))
	python3 scripts/check_liberty_arcs.py $(LIBERTY_VIEWS)

# ==============================================================================
# Power by unit and by window of the workload, typical corner
# ==============================================================================

# The windows are the first three passes of the response with the set-up
# before them, the fourth pass, whose lanes 16 to 79 compute dropped taps,
# and the ABORT after it. Their bounds come from the RTL run of the workload.
# Sign-off's power check runs once for each window, on the final layout, and
# the whole run is taken from the last full sign-off run.
POWER_DIR        = build/power_split$(GRADE:xei%=%)
POWER_WINDOWS    = before pass3 after
POWER_WHOLE      = $(SIGNOFF_OUT)
POWER_RTL        = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))')

.PHONY: power-windows power-split

$(POWER_DIR)/windows.log: $(POWER_RTL) $(CHECK_BENCH) tb/pass_windows.sv $(CHECK_MODELS_DIR)/$(SRAM_CELL).v
	mkdir -p $(POWER_DIR)
	printf '%s\n' $(abspath $(CHECK_BENCH) tb/pass_windows.sv $(CHECK_MODELS_DIR)/$(SRAM_CELL).v tb/cell_models.sv $(POWER_RTL)) \
	    > $(POWER_DIR)/windows.f
	timeout 300 $(SIMULATE) -f $(POWER_DIR)/windows.f --timescale 1ns/1ps --top pass_windows \
	    +test=workload +period_ns=$(CHECK_PERIOD_NS) > $@.run 2>&1 || { tail -5 $@.run; exit 1; }
	grep -q '^BENCH PASS' $@.run || { echo "FAIL  workload run"; exit 1; }
	grep '^WINDOW' $@.run > $@

$(POWER_DIR)/%.toml: $(POWER_DIR)/windows.log $(SIGNOFF_CONFIG) scripts/power_split.py
	python3 scripts/power_split.py --config $(SIGNOFF_CONFIG) $< $* > $@

power-windows: $(POWER_WINDOWS:%=$(POWER_DIR)/%/report.json)

$(POWER_DIR)/%/report.json: $(POWER_DIR)/%.toml $(CHECK_DEF)
	signoff run $< --only power --out $(POWER_DIR)/$* > $(POWER_DIR)/$*.log 2>&1 \
	    || { tail -5 $(POWER_DIR)/$*.log; exit 1; }
	test -s $@

power-split: power-windows
	@$(call require,$(CHECK_DEF) $(POWER_WHOLE)/report.json)
	python3 scripts/power_split.py $(CHECK_DEF) $(SIGNOFF_LIMITS) $(POWER_WHOLE) \
	    $(foreach window,$(POWER_WINDOWS),$(window)=$(POWER_DIR)/$(window)) --lef $(LEFS) \
	    | tee $(POWER_DIR)/split.log

# ==============================================================================
# Hold repair cells by class
# ==============================================================================

# The routed layout is read with sign-off's parasitics and compared with its
# worst hold slack in every session, or with HOLD_SPEF alone. The routed
# ECO times the router's extraction, so the largest difference in hold slack
# at one endpoint between that and sign-off's must stay under its margin. An earlier
# stage is read with wires estimated from placement:
# make hold-report HOLD_STAGE=4_cts
HOLD_STAGE       = 6_final
HOLD_SPEF        =
HOLD_STAGES      = 2_1_floorplan 3_3_place_gp 4_cts 5_1_grt 5_4_eco_shift 5_route 6_final
HOLD_SIGNOFF     = $(SIGNOFF_OUT)
HOLD_DIR         = $(CHECKS_DIR)/hold_$(HOLD_STAGE)
HOLD_TITLE       = hold repair cells of $(HOLD_STAGE)
HOLD_IMAGE       = $(HOLD_DIR)/hold_cells.png
HOLD_SESSIONS    = func:FF shift:FF func:SS shift:SS
HOLD_LOG_DIR     = $(FLOW_BUILD)/logs/asap7/xei/$(FLOW_VARIANT)

hold_routed      = $(filter 6_final,$(HOLD_STAGE))
hold_signoff     = $(if $(hold_routed),$(if $(HOLD_SPEF),,yes))
hold_parasitics  = $(if $(hold_routed),SPEF=$(or $(HOLD_SPEF),$(HOLD_SIGNOFF)/parasitics/$(1).spef),\
                       PARASITICS=placement LAYER_PARASITICS_FILE=$(CURDIR)/flow/parasitics.tcl PLATFORM_DIR=$(PLATFORM_DIR))

.PHONY: hold-report

hold-report: THREADS = $(CHECK_THREADS)
hold-report:
	@$(call require,$(FLOW_RESULTS)/$(HOLD_STAGE).odb $(if $(hold_routed),$(or $(HOLD_SPEF),$(HOLD_SIGNOFF)/parasitics/FF.spef $(HOLD_SIGNOFF)/parasitics/SS.spef)))
	rm -rf $(HOLD_DIR)
	mkdir -p $(HOLD_DIR)
	@echo "hold report of $(FLOW_RESULTS)/$(HOLD_STAGE).odb in $(HOLD_DIR)"
	@for stage in $(HOLD_STAGES); do \
	    DESIGN_DB=$(FLOW_RESULTS)/$$stage.odb $(ROUTER_RUN) scripts/hold_cells.tcl > $(HOLD_DIR)/count_$$stage.log 2>&1 \
	        || { tail -3 $(HOLD_DIR)/count_$$stage.log; exit 1; }; \
	    grep '^stage_cells' $(HOLD_DIR)/count_$$stage.log >> $(HOLD_DIR)/stages.tsv || exit 1; \
	    test $$stage != $(HOLD_STAGE) || break; \
	done
	@$(foreach session,$(HOLD_SESSIONS), \
	    MODE=$(word 1,$(subst :, ,$(session))) CORNER=$(word 2,$(subst :, ,$(session))) \
	    LIB_FILES="$(strip $(call check_libs,$(word 2,$(subst :, ,$(session)))))" \
	    DESIGN_DB=$(FLOW_RESULTS)/$(HOLD_STAGE).odb SDC_FILE=constraints/xei_$(word 1,$(subst :, ,$(session))).sdc \
	    $(call hold_parasitics,$(word 2,$(subst :, ,$(session)))) HOLD_OUT=$(HOLD_DIR)/$(subst :,_,$(session)).tsv \
	    HOLD_ENDPOINTS=$(HOLD_DIR)/$(subst :,_,$(session)).ends \
	    $(ROUTER_RUN) scripts/hold_report.tcl > $(HOLD_DIR)/$(subst :,_,$(session)).log 2>&1 \
	        || { tail -3 $(HOLD_DIR)/$(subst :,_,$(session)).log; exit 1; }; \
	    grep -E '^(worst|cells without)' $(HOLD_DIR)/$(subst :,_,$(session)).log | sed 's/^/$(session) /';)
	$(if $(hold_signoff),@LIB_FILES="$(strip $(call check_libs,FF))" MODE=func CORNER=FF SDC_FILE=$(FUNC_SDC) \
	    DESIGN_DB=$(FLOW_RESULTS)/$(HOLD_STAGE).odb SPEF=$(FLOW_RESULTS)/6_final.spef \
	    HOLD_OUT=$(HOLD_DIR)/router_func_FF.tsv HOLD_ENDPOINTS=$(HOLD_DIR)/router_func_FF.ends \
	    $(ROUTER_RUN) scripts/hold_report.tcl > $(HOLD_DIR)/router_func_FF.log 2>&1 \
	        || { tail -3 $(HOLD_DIR)/router_func_FF.log; exit 1; })
	$(PYTHON_EXE) scripts/hold_report.py --image $(HOLD_IMAGE) --title "$(HOLD_TITLE)" \
	    $(if $(hold_signoff),--signoff $(HOLD_SIGNOFF) --router $(HOLD_DIR)/router_func_FF.ends \
	        --eco-margin $(ECO_HOLD_MARGIN)) \
	    $(HOLD_DIR)/hold_report.rst $(HOLD_DIR)/stages.tsv $(HOLD_LOG_DIR) \
	    $(foreach session,$(HOLD_SESSIONS),$(HOLD_DIR)/$(subst :,_,$(session)).tsv)

# ==============================================================================
# Hold repair cells
# ==============================================================================

# The repair names its hold buffers hold<N>. The count of the final layout is
# held to the goal of release 1.3, which every grade carries.
HOLD_CELLS_MOST  = 2575

.PHONY: check-hold-cells

check-hold-cells: THREADS = $(CHECK_THREADS)
check-hold-cells:
	@$(call require,$(CHECK_DB))
	mkdir -p $(CHECKS_DIR)
	DESIGN_DB=$(CHECK_DB) $(ROUTER_RUN) scripts/hold_cells.tcl > $(CHECKS_DIR)/hold_cells.log 2>&1 \
	    || { tail -3 $(CHECKS_DIR)/hold_cells.log; exit 1; }
	@count=$$(awk -F '\t' '$$1 == "stage_cells" { print $$3 }' $(CHECKS_DIR)/hold_cells.log); \
	test -n "$$count" || { echo "FAIL  no count in $(CHECKS_DIR)/hold_cells.log"; exit 1; }; \
	if [ "$$count" -le $(HOLD_CELLS_MOST) ]; then \
	    echo "PASS  hold repair cells $$count (at most $(HOLD_CELLS_MOST))"; \
	else \
	    echo "FAIL  hold repair cells $$count (at most $(HOLD_CELLS_MOST))"; exit 1; \
	fi

# ==============================================================================
# Abstract against the released abstract of the grade
# ==============================================================================

# The 1.25 GHz grade and the wide-word derivative take the place of the
# 1.0625 GHz grade in the PHY, so their abstracts must have its die and every
# pin's name, layer and rectangle.
ABSTRACT_REFERENCE ?= handoff/xei.lef

.PHONY: check-abstract

check-abstract:
	@$(call require,$(VIEWS_DIR)/$(VIEW).lef $(ABSTRACT_REFERENCE))
	mkdir -p $(CHECKS_DIR)
	python3 scripts/check_abstract.py $(VIEWS_DIR)/$(VIEW).lef $(ABSTRACT_REFERENCE) | tee $(CHECKS_DIR)/abstract.log
