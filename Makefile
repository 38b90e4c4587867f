# ==============================================================================
# Makefile : synthesis, layout and checks of xei
# ==============================================================================
# Each stage keeps its database under build/flow and is run again only when
# its input or its own scripts change. The tool commands are in tools/.

# ==============================================================================
# Speed grade
# ==============================================================================

# Every level is laid out from the sources of engineering change 5, which
# make patches into build/eco5. GRADE=xei_1250 builds the 1.25 GHz grade in a
# build folder and flow variant of its own, in the frozen outline of the
# 1.0625 GHz grade, so that either grade fits the same place in the PHY.
# GRADE=xei_square builds the square derivative at 1.0625 GHz, and
# GRADE=xei_w128 the wide-word derivative in the 1.0625 GHz grade's outline,
# with four 256 x 128 SRAMs and units of its own from w128/rtl. Each grade's
# design file gives its outline, SRAM slots and spare plan under floorplan.
GRADE         ?= xei

ifeq ($(GRADE),xei)
FLOW_BUILD     = $(CURDIR)/build/flow
FLOW_VARIANT   = base
DESIGN_FILE    = design.json
CHECKS_DIR     = build/checks
unexport XEI_GRADE
unexport XEI_SRAM
else ifeq ($(GRADE),xei_1250)
FLOW_BUILD     = $(CURDIR)/build/flow_1250
FLOW_VARIANT   = g1250
DESIGN_FILE    = design_1250.json
CHECKS_DIR     = build/checks_1250
export XEI_GRADE = 1250
unexport XEI_SRAM
else ifeq ($(GRADE),xei_square)
FLOW_BUILD     = $(CURDIR)/build/flow_square
FLOW_VARIANT   = square
DESIGN_FILE    = design_square.json
CHECKS_DIR     = build/checks_square
unexport XEI_GRADE
unexport XEI_SRAM
else ifeq ($(GRADE),xei_w128)
FLOW_BUILD     = $(CURDIR)/build/flow_w128
FLOW_VARIANT   = w128
DESIGN_FILE    = design_w128.json
CHECKS_DIR     = build/checks_w128
unexport XEI_GRADE
export XEI_SRAM = fakeram_256x128
else
$(error GRADE must be xei, xei_1250, xei_square or xei_w128)
endif

# The SRAM cell of the grade, which the constraints, the flow settings and
# synthesis take from XEI_SRAM
SRAM_CELL      = $(or $(XEI_SRAM),fakeram_256x64)

# The grade's own design file, which an ECO's does not replace for the outline
GRADE_DESIGN  := $(DESIGN_FILE)
floorplan_field = $(shell python3 -c 'import json; value = json.load(open("$(GRADE_DESIGN)"))["floorplan"]$(1); \
                      print(" ".join(map(str, value)) if isinstance(value, list) else value)')

# A grade in the outline of another (a core without its own bounds) is held
# to the released die and pins of the 1.0625 GHz grade. One with bounds of
# its own, such as the square derivative, is held to those.
OUTLINE_BOUNDS = $(call floorplan_field,.get("die_area_most", ""))
# OUTLINE_CHECK_DESIGN gives the checks another file's bounds, as a planted
# fault does.
OUTLINE_CHECK_DESIGN ?= $(GRADE_DESIGN)
FLOORPLAN_CORE = $(if $(OUTLINE_BOUNDS),,$(if $(call floorplan_field,.get("core", "")),--core $(call floorplan_field,.get("core", ""))))

SIGNOFF_CONFIG = signoff/$(GRADE).toml
SIGNOFF_LIMITS = signoff/$(GRADE).limits.toml
SIGNOFF_OUT    = build/signoff/$(GRADE)
VIEW           = $(GRADE)
VIEWS_VARIANT  = views
BASE_VARIANT  := $(FLOW_VARIANT)

# ==============================================================================
# Engineering changes
# ==============================================================================

# The ECO and spare layouts of releases 1.5 to 2.0 were made on the routed
# databases of the frozen RTL. Their scripts in eco/ run at the commit of
# release 2.0's records (Release Notes, section 13).
ifneq ($(ECO),)
$(error ECO layouts are built at commit c56ebf2 of release 2.0)
endif

include tools/tools.mk
include tools/sim.mk

SHELL          = /bin/bash
.SHELLFLAGS    = -o pipefail -c

# A stage that fails part-way leaves no database that a later make takes as
# done (the route stage writes 5_route.odb before its repair and spares).
.DELETE_ON_ERROR:

THREADS        = 8
FLOW_RESULTS   = $(FLOW_BUILD)/results/asap7/xei/$(FLOW_VARIANT)
SYNTH_DIR      = $(FLOW_BUILD)/synth
FLOORPLAN_DIR  = $(FLOW_BUILD)/floorplan
VIEWS_DIR      = $(FLOW_BUILD)/$(VIEWS_VARIANT)
VIEWS_RESULTS  = $(FLOW_BUILD)/results/asap7/xei/$(VIEWS_VARIANT)
BASE_RESULTS   = $(FLOW_BUILD)/results/asap7/xei/$(BASE_VARIANT)
EQUIV_DIR      = $(realpath build)/$(notdir $(FLOW_BUILD))/equiv

RTL_FILES     ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))')
FUNC_SDC       = constraints/xei_func.sdc
SHIFT_SDC      = constraints/xei_shift.sdc

FLOW           = $(ROUTER_FLOW) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
                 FLOW_BUILD=$(FLOW_BUILD) WORK_HOME=$(FLOW_BUILD) FLOW_VARIANT=$(FLOW_VARIANT) \
                 NUM_CORES=$(THREADS)

PLATFORM_DIR   = $(FLOW_HOME)/platforms/asap7
LEFS           = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                 $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                 $(PLATFORM_DIR)/lef/$(SRAM_CELL).lef

.PHONY: all synth floorplan global-place place cts route route-eco eco eco-sources finish gds views placed-def \
        ci ci-flow check-floorplan check-chains-cts equiv clean-flow stage-timing endpoint-classes images floorplan-image unit-image \
        signoff ir-shifted ir-positions ir-table

all: gds

# ==============================================================================
# Synthesis
# ==============================================================================

synth: $(FLOW_RESULTS)/1_synth.odb

# The sources of engineering change 5, which eco/eco.mk patches into
# build/eco5 over those of change 4, the wide-word derivative with its own
# units from w128/rtl, its top patched into build/eco5/w128, in place of the
# units that it changes
$(filter build/eco5/rtl/%,$(RTL_FILES)): build/eco5/rtl.patched ;
$(filter build/eco5/w128/%,$(RTL_FILES)): build/eco5/w128.patched ;

$(SYNTH_DIR)/synth.v: $(RTL_FILES) $(SYNTH_SCRIPT) $(FUNC_SDC)
	mkdir -p $(SYNTH_DIR)
	$(SYNTHESIZE) $(SYNTH_DIR) $(FUNC_SDC) $(RTL_FILES) 2>&1 | tee $(SYNTH_DIR)/synth.log

$(FLOW_RESULTS)/1_synth.odb: $(SYNTH_DIR)/synth.v flow/config.mk flow/parasitics.tcl
	mkdir -p $(FLOW_RESULTS)
	cp $(SYNTH_DIR)/synth.v $(FLOW_RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	$(FLOW) do-1_synth

# ==============================================================================
# Layout stages
# ==============================================================================

floorplan: $(FLOW_RESULTS)/2_floorplan.odb

$(FLOORPLAN_DIR)/floorplan.mk: $(SYNTH_DIR)/synth.v flow/floorplan.py $(GRADE_DESIGN)
	mkdir -p $(FLOORPLAN_DIR)
	python3 flow/floorplan.py $(GRADE_DESIGN) $(SYNTH_DIR)/synth.v $(FLOORPLAN_DIR) $(LEFS) | tee $(FLOORPLAN_DIR)/floorplan.log

# floorplan.py writes each of its files only when its text changes.
$(FLOORPLAN_DIR)/macros.tcl $(FLOORPLAN_DIR)/spares.txt: $(FLOORPLAN_DIR)/floorplan.mk ;

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb $(FLOORPLAN_DIR)/floorplan.mk $(FLOORPLAN_DIR)/macros.tcl \
                                 flow/scan_replace.tcl flow/pins.tcl flow/tapcell.tcl flow/pdn.tcl
	$(FLOW) do-floorplan

global-place: $(FLOW_RESULTS)/3_3_place_gp.odb

place: $(FLOW_RESULTS)/3_place.odb

$(FLOW_RESULTS)/3_3_place_gp.odb: $(FLOW_RESULTS)/2_floorplan.odb flow/scan_stitch.tcl flow/scan_procs.tcl
	$(FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/3_3_place_gp.odb
	$(FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

cts: $(FLOW_RESULTS)/4_cts.odb

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb flow/cts_build.tcl flow/cts_repair.tcl flow/scan_order.tcl \
                           flow/scan_procs.tcl
	$(FLOW) do-cts

route: $(FLOW_RESULTS)/5_route.odb

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/4_cts.odb flow/eco.tcl $(ROUTE_SPARE_INPUTS)
	$(FLOW) do-route
	$(MAKE) route-eco
	$(MAKE) route-spares

# Timing repair of the routed design on extracted wires, from the routed and
# filled database that the stock route stage leaves: hold of the shift mode,
# setup of the functional mode, then its hold. The shift mode goes first: its
# hold buffers on the AXI inputs can share a gate with a port-to-port path
# whose setup only the functional mode sees. Each run loads one corner, the
# slow one for setup and the fast one for hold, because with both loaded the
# session's hold figure is neither corner's: it read +6.4 ps where the fast
# corner alone read -2.6 ps, on an input port of the 1.0625 GHz grade's
# layout of change 5. The ECO times the router's extraction, which read hold
# up to 5.0 ps better than sign-off's at one endpoint (an output port), so it
# repairs to 6 ps. make hold-report fails if the difference reaches the
# margin.
ECO_HOLD_MARGIN  = 6
ECO_SETUP_MARGIN = 5

route-eco:
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl ECO_INPUT=5_3_fillcell ECO_OUTPUT=5_4_eco_shift \
	    ECO_SDC=$(CURDIR)/$(SHIFT_SDC) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=0 CORNERS=fast \
	    ECO_REPAIR_OPTIONS="$(ECO_HOLD_OPTIONS)" RUN_LOG_NAME_STEM=5_4_eco_shift
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl ECO_INPUT=5_4_eco_shift ECO_OUTPUT=5_4_eco_setup \
	    ECO_SDC=$(CURDIR)/$(FUNC_SDC) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) CORNERS=slow \
	    ECO_REPAIR_OPTIONS="$(ECO_HOLD_OPTIONS)" RUN_LOG_NAME_STEM=5_4_eco_setup
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl ECO_INPUT=5_4_eco_setup ECO_OUTPUT=$(ROUTE_ECO_OUTPUT) \
	    ECO_SDC=$(CURDIR)/$(FUNC_SDC) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=0 CORNERS=fast \
	    ECO_REPAIR_OPTIONS="$(ECO_HOLD_OPTIONS)" RUN_LOG_NAME_STEM=5_4_eco_func

# Every level places its spare groups in the routed and repaired layout, on
# the tiles of its design file, and routes their tie nets. The route stage
# ends there.
ROUTE_SPARES       = $(GRADE)
ROUTE_ECO_OUTPUT   = 5_4_eco_func
ROUTE_SPARE_INPUTS = flow/spare_plan.py flow/spare_insert.tcl $(FLOORPLAN_DIR)/spares.txt
ROUTE_SPARE_DIR    = $(FLOW_BUILD)/spare

.PHONY: route-spares

route-spares:
	mkdir -p $(ROUTE_SPARE_DIR) $(FLOW_BUILD)/logs
	DESIGN_DB=$(FLOW_RESULTS)/5_4_eco_func.odb DEF_OUT=$(ROUTE_SPARE_DIR)/5_4_eco_func.def \
	    $(ROUTER_RUN) flow/write_def.tcl > $(FLOW_BUILD)/logs/spare_def.log 2>&1 || { tail -5 $(FLOW_BUILD)/logs/spare_def.log; exit 1; }
	python3 flow/spare_plan.py $(ROUTE_SPARE_DIR)/5_4_eco_func.def $(ROUTE_SPARE_DIR) $(LEFS) $(SPARE_PLAN_ARGS)
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/spare_insert.tcl SPARE_START=$(FLOW_RESULTS)/5_4_eco_func.odb \
	    SPARE_PLAN=$(ROUTE_SPARE_DIR)/spare_plan.tsv SPARE_OUTPUT=5_route SPARE_REPORT=$(FLOW_RESULTS)/spare_changes.txt \
	    RUN_LOG_NAME_STEM=5_5_spare
	DESIGN_DB=$(FLOW_RESULTS)/5_4_eco_func.odb VERILOG_OUT=$(ROUTE_SPARE_DIR)/5_4_eco_func.v \
	    $(ROUTER_RUN) flow/write_verilog.tcl > $(FLOW_BUILD)/logs/spare_verilog.log 2>&1 \
	    || { tail -5 $(FLOW_BUILD)/logs/spare_verilog.log; exit 1; }

finish: $(FLOW_RESULTS)/6_final.odb

$(FLOW_RESULTS)/6_final.odb: $(FLOW_RESULTS)/5_route.odb
	$(FLOW) do-finish

gds: $(FLOW_RESULTS)/6_final.gds

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.odb
	$(FLOW) do-gds

# Hand-off views. Each corner's timing model is written in a session of its
# own, from the functional SDC without the port driver, which would count
# into every arc, and with scan_en held as sign-off holds it.
GENERATED       = Generated by make views from the routed layout. Do not edit.

views: $(VIEWS_DIR)/$(VIEW).lef $(VIEWS_DIR)/$(VIEW)_func.sdc $(VIEWS_DIR)/$(VIEW)_shift.sdc

# Parasitics of the routed layout, extracted by OpenROAD as sign-off extracts
# them. The router's own extraction put the slack of the standalone SDCs up to
# 2.7 ps from sign-off's. The timing models are written from this SPEF too.
EXTRACT_LEFS    = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                  $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
                  $(PLATFORM_DIR)/lef/$(SRAM_CELL).lef

$(VIEWS_DIR)/$(VIEW).spef: $(FLOW_RESULTS)/6_final.def flow/extract_spef.tcl
	mkdir -p $(VIEWS_DIR)
	EXTRACT_LEFS="$(EXTRACT_LEFS)" EXTRACT_DEF=$< EXTRACT_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	    EXTRACT_SPEF=$@ openroad -no_init -no_splash -threads $(THREADS) -exit flow/extract_spef.tcl \
	    > $(VIEWS_DIR)/extract_spef.log 2>&1 || { tail -5 $(VIEWS_DIR)/extract_spef.log; rm -f $@; exit 1; }

# The router's own first line gives way to the project's.
$(VIEWS_DIR)/$(VIEW).lef: $(FLOW_RESULTS)/6_final.gds $(VIEWS_DIR)/$(VIEW).spef $(FUNC_SDC)
	mkdir -p $(VIEWS_RESULTS) $(VIEWS_DIR)
	cp $(FLOW_RESULTS)/6_final.odb $(VIEWS_RESULTS)/
	cp $(VIEWS_DIR)/$(VIEW).spef $(VIEWS_RESULTS)/6_final.spef
	grep -v set_driving_cell $(FUNC_SDC) > $(VIEWS_RESULTS)/xei_views.sdc
	printf '%s\n' 'unset -nocomplain ::env(SCAN_ENABLE_FREE)' 'set ::clock_tree_built 1' \
	    'source $(VIEWS_RESULTS)/xei_views.sdc' > $(VIEWS_RESULTS)/6_final.sdc
	for corner in slow typical fast; do \
	    $(FLOW) FLOW_VARIANT=$(VIEWS_VARIANT) CORNERS=$$corner do-generate_abstract || exit 1; \
	    cp $(FLOW_BUILD)/logs/asap7/xei/$(VIEWS_VARIANT)/generate_abstract.log $(VIEWS_DIR)/generate_abstract_$$corner.log; \
	done
	for pair in slow:ss typical:tt fast:ff; do \
	    { echo '/* $(GENERATED) */'; sed '1{/generated-by/d}' $(VIEWS_RESULTS)/xei_$${pair%:*}.lib; } \
	        > $(VIEWS_DIR)/$(VIEW)_$${pair#*:}.lib || exit 1; \
	done
	cp $(FLOW_RESULTS)/6_final.gds $(VIEWS_DIR)/$(VIEW).gds
	cp $(FLOW_RESULTS)/6_final.v $(VIEWS_DIR)/$(VIEW).v
	rm -f $(VIEWS_DIR)/$(VIEW).sdc
	{ echo '# $(GENERATED)'; sed '1{/generated-by/d}' $(VIEWS_RESULTS)/xei.lef; } > $@

# Run-time copies of the kit's flip-flop and clock gate views. In scan mode
# the test enable of every clock gate is held at 1, and the timer passes no
# clock edge through a gate's conditional clock arcs then. Sign-off times
# those registers, so the conditions are dropped here too.
HANDOFF_LIB_DIR = $(FLOW_BUILD)/views_liberty
HANDOFF_CORNERS = SS TT FF
HANDOFF_GATES   = $(foreach corner,$(HANDOFF_CORNERS),$(foreach vt,LVT SLVT,\
                      $(patsubst $(PLATFORM_DIR)/lib/NLDM/%,$(HANDOFF_LIB_DIR)/%,\
                          $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_*.lib))))

# $(call handoff_libs,CORNER): the timer's Liberty files with those copies
handoff_libs = $(foreach library,$(call check_libs,$(1)),\
                   $(if $(findstring _SEQ_,$(library)),$(library:$(PLATFORM_DIR)/lib/NLDM/%=$(HANDOFF_LIB_DIR)/%),$(library)))

$(HANDOFF_LIB_DIR)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	mkdir -p $(@D)
	sed '/when : "(ENA) + (!ENA \* SE)";/d' $< > $@
	! cmp -s $< $@

# Standalone SDC of each mode, with the port delays against the register
# nearest the mean clock arrival over all corners, one session a corner
$(VIEWS_DIR)/$(VIEW)_%.sdc: $(FLOW_RESULTS)/6_final.odb $(VIEWS_DIR)/$(VIEW).spef constraints/xei_%.sdc \
                        scripts/handoff_sdc.tcl $(HANDOFF_GATES)
	mkdir -p $(VIEWS_RESULTS) $(VIEWS_DIR)
	arrivals=; \
	$(foreach corner,$(HANDOFF_CORNERS), \
	    CORNER=$(corner) LIB_FILES="$(strip $(call handoff_libs,$(corner)))" DESIGN_DB=$(FLOW_RESULTS)/6_final.odb \
	    SPEF=$(VIEWS_DIR)/$(VIEW).spef SDC_FILE=constraints/xei_$*.sdc ARRIVAL_FILES="$$arrivals" \
	    ARRIVALS_OUT=$(VIEWS_RESULTS)/xei_$*_$(corner).arrivals SDC_OUT=$(VIEWS_RESULTS)/xei_$*.sdc \
	    $(ROUTER_RUN) scripts/handoff_sdc.tcl \
	        > $(VIEWS_RESULTS)/handoff_sdc_$*_$(corner).log 2>&1 \
	        || { tail -5 $(VIEWS_RESULTS)/handoff_sdc_$*_$(corner).log; exit 1; }; \
	    grep -E '^(reference|written)' $(VIEWS_RESULTS)/handoff_sdc_$*_$(corner).log; \
	    arrivals="$$arrivals $(VIEWS_RESULTS)/xei_$*_$(corner).arrivals";)
	cp $(VIEWS_RESULTS)/xei_$*.sdc $@

# Commit-ready copies of the abstract, the timing models and the SDCs
HANDOFF_DIR     = handoff
HANDOFF_VIEWS   = $(foreach suffix,.lef _ss.lib _tt.lib _ff.lib _func.sdc _shift.sdc,$(VIEW)$(suffix))

.PHONY: handoff

handoff: views
	mkdir -p $(HANDOFF_DIR)
	cp $(HANDOFF_VIEWS:%=$(VIEWS_DIR)/%) $(HANDOFF_DIR)/

clean-flow:
	rm -rf $(FLOW_BUILD)/results $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports $(FLOW_BUILD)/objects

# ==============================================================================
# Checks
# ==============================================================================

# DEF of the placed design, which sign-off and the floorplan check read
placed-def: $(FLOW_BUILD)/placed.def

$(FLOW_BUILD)/placed.def: $(FLOW_RESULTS)/3_place.odb
	DESIGN_DB=$< DEF_OUT=$@ $(ROUTER_RUN) flow/write_def.tcl

# Continuous integration: the testbench, its mutants and coverage in sign-off,
# the testbench at the 1.25 GHz grade's clock and with the wide-word
# derivative's own units, the four-state reset check, the testbench of split
# releases of axi_rst_n, the committed timing models' arcs, then the flow of
# each level through placement and its checks. The square derivative has the sources and testbench of the
# 1.0625 GHz grade, so only its design file is added.
CI_CHECKS      = lock,design,bench,mutants,coverage
CI_CHECKS_MORE = lock,design,bench

ci: build/eco5/rtl.patched build/eco5/w128.patched build/eco4/tb.patched
	signoff run signoff/xei.toml --only $(CI_CHECKS) --out build/signoff_ci
	signoff run signoff/xei_1250.toml --only $(CI_CHECKS_MORE) --out build/signoff_ci_1250
	signoff run signoff/xei_w128.toml --only $(CI_CHECKS_MORE) --out build/signoff_ci_w128
	signoff run signoff/xei_square.toml --only lock,design --out build/signoff_ci_square
	$(MAKE) --no-print-directory xcheck
	$(MAKE) --no-print-directory sim-reset-split
	$(MAKE) --no-print-directory check-liberty-arcs \
	    LIBERTY_VIEWS="$(foreach view,xei xei_1250,$(foreach corner,ss tt ff,$(HANDOFF_DIR)/$(view)_$(corner).lib))"
	$(MAKE) --no-print-directory ci-flow GRADE=xei
	$(MAKE) --no-print-directory ci-flow GRADE=xei_1250
	$(MAKE) --no-print-directory ci-flow GRADE=xei_square
	$(MAKE) --no-print-directory ci-flow GRADE=xei_w128

# Through placement, then the checks that CI holds the placed design to
ci-flow: $(FLOW_BUILD)/placed.def
	for sdc in $(FUNC_SDC) $(SHIFT_SDC); do \
	    $(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/ci_checks.tcl CI_STAGE=3_place CI_SDC=$(CURDIR)/$$sdc \
	        RUN_LOG_NAME_STEM=ci_checks_$$(basename $$sdc .sdc) || exit 1; \
	done
	python3 scripts/check_floorplan.py $(FLOORPLAN_CHECK_ARGS) $(FLOW_BUILD)/placed.def flow/config.mk $(LEFS)
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/placed.def --out $(SIGNOFF_OUT)_early
	$(MAKE) equiv
	$(MAKE) check-chains-cts

# The tree stage stitches the chains again by clock arrival. Each is followed
# from its scan input to its scan output in that stage's netlist, and every
# scan flop must lie on exactly one.
check-chains-cts: $(FLOW_RESULTS)/4_cts.odb
	DESIGN_DB=$< VERILOG_OUT=$(FLOW_BUILD)/cts.v $(ROUTER_RUN) flow/write_verilog.tcl > $(FLOW_BUILD)/cts_verilog.log 2>&1 \
	    || { tail -3 $(FLOW_BUILD)/cts_verilog.log; exit 1; }
	python3 scripts/scan_chains.py $(FLOW_BUILD)/cts.v 8 $(FLOW_BUILD)/cts_chains.plusargs

# The placed netlist, scan included, against the RTL with scan_en held low
EQUIV_DB      ?= $(FLOW_RESULTS)/3_place.odb
EQUIV_SYNTH   ?= $(SYNTH_DIR)

equiv: $(EQUIV_DB) $(EQUIV_SYNTH)/synth.v
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	DESIGN_DB=$(EQUIV_DB) VERILOG_OUT=$(EQUIV_DIR)/in/layout.v $(ROUTER_RUN) flow/write_verilog.tcl
	sed -e '0,/^ *scan_out,$$/{/^ *scan_out,$$/d}' -e 's/^ output \[7:0\] scan_out;/ wire [7:0] scan_out;/' \
	    $(EQUIV_DIR)/in/layout.v > $(EQUIV_DIR)/in/netlist.v
	$(REFERENCE) -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES)
	cp -r $(EQUIV_SYNTH)/stages $(EQUIV_DIR)/in/stages
	printf '%s\n' "$$EQUIV_JOB" > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(PROVE) job.yaml

# Both grades and the wide-word derivative keep the die and pins of the
# released abstract of the 1.0625 GHz grade, so that each fits the same place
# in the PHY. A design file with utilization bounds of its own adds them.
FLOORPLAN_REFERENCE = handoff/xei.lef
UTILIZATION_BOUNDS = $(call floorplan_field,.get("start_utilization", ""))
FLOORPLAN_CHECK_ARGS = $(if $(OUTLINE_BOUNDS),--design $(OUTLINE_CHECK_DESIGN),--reference $(FLOORPLAN_REFERENCE) \
                           $(if $(FLOORPLAN_CORE),--outline-given) \
                           $(if $(UTILIZATION_BOUNDS),--design $(OUTLINE_CHECK_DESIGN)))

FLOORPLAN_DEF ?= $(FLOW_BUILD)/placed.def

check-floorplan: $(FLOORPLAN_DEF)
	python3 scripts/check_floorplan.py $(FLOORPLAN_CHECK_ARGS) $(FLOORPLAN_DEF) flow/config.mk $(LEFS)

# Setup and hold of one stage in both modes at one corner, one session each:
# make stage-timing STAGE=4_cts TIMING_CORNER=fast
STAGE         ?= 3_place
TIMING_CORNER ?= slow

stage-timing:
	for sdc in $(FUNC_SDC) $(SHIFT_SDC); do \
	    $(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/stage_timing.tcl TIMING_STAGE=$(STAGE) TIMING_SDC=$(CURDIR)/$$sdc \
	        CORNERS=$(TIMING_CORNER) RUN_LOG_NAME_STEM=timing_$(STAGE)_$$(basename $$sdc .sdc)_$(TIMING_CORNER) \
	        ENDPOINTS_OUT=$(if $(ENDPOINTS),$(FLOW_BUILD)/endpoints_$(STAGE)_$$(basename $$sdc .sdc)_$(TIMING_CORNER).tsv) \
	        ENDPOINT_POINTS_OUT=$(if $(ENDPOINTS),$(FLOW_BUILD)/endpoint_points_$(STAGE)_$$(basename $$sdc .sdc)_$(TIMING_CORNER).tsv) \
	        | grep -E '^(timing|endpoints) ' || exit 1; \
	done

# Setup endpoints of one stage by class, functional mode, with a picture of
# the worst path of each class (ENDPOINT_SLACK_PS=100000 takes every
# endpoint): make endpoint-classes STAGE=6_final
endpoint-classes:
	$(MAKE) --no-print-directory stage-timing ENDPOINTS=1
	$(PYTHON_EXE) scripts/endpoint_classes.py $(FLOW_BUILD)/endpoints_$(STAGE)_xei_func_$(TIMING_CORNER).tsv \
	    --rst $(FLOW_BUILD)/endpoint_classes_$(STAGE)_$(TIMING_CORNER).txt \
	    --image $(FLOW_BUILD)/endpoint_paths_$(STAGE)_$(TIMING_CORNER).png \
	        $(FLOW_BUILD)/endpoint_points_$(STAGE)_xei_func_$(TIMING_CORNER).tsv \
	        "worst setup path of each class, $(VIEW), $(STAGE), $(TIMING_CORNER)"

# Pictures of the placed and the routed layout
IMAGE_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(LEFS)

images: $(FLOW_BUILD)/placed.def $(FLOW_RESULTS)/6_final.def
	IMAGE_LEFS="$(IMAGE_LEFS)" IMAGE_DEF=$(FLOW_BUILD)/placed.def IMAGE_WIDTH=1000 IMAGE_OUT=runs/$(VIEW)_placed.png \
	    QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/layout_image.tcl
	IMAGE_LEFS="$(IMAGE_LEFS)" IMAGE_DEF=$(FLOW_RESULTS)/6_final.def IMAGE_WIDTH=640 IMAGE_OUT=doc/$(VIEW)_layout.png \
	    QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/layout_image.tcl

# Picture of the floorplan: SRAMs, blocked channels, taps and pins
floorplan-image: $(FLOW_RESULTS)/2_floorplan.odb
	DESIGN_DB=$< DEF_OUT=$(FLOORPLAN_DIR)/floorplan.def $(ROUTER_RUN) flow/write_def.tcl > $(FLOORPLAN_DIR)/floorplan_def.log 2>&1 \
	    || { tail -5 $(FLOORPLAN_DIR)/floorplan_def.log; exit 1; }
	IMAGE_LEFS="$(IMAGE_LEFS)" IMAGE_DEF=$(FLOORPLAN_DIR)/floorplan.def IMAGE_WIDTH=800 IMAGE_OUT=runs/$(VIEW)_floorplan.png \
	    QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/layout_image.tcl

# Cells of the final layout coloured by unit, with each unit's extent printed.
# The Python must have the klayout module.
PYTHON_EXE ?= python3

unit-image: $(FLOW_RESULTS)/6_final.def
	$(PYTHON_EXE) scripts/unit_image.py $(FLOW_RESULTS)/6_final.def doc/$(VIEW)_units.png 1000 $(LEFS)

# ==============================================================================
# Sign-off
# ==============================================================================

# Supply feed points of the level, written from its routed DEF. make
# power-sources copies them into signoff/, and sign-off holds the committed
# file to the built one.
POWER_SOURCES  = signoff/$(GRADE).power.toml
POWER_BUILT    = $(FLOW_BUILD)/$(GRADE).power.toml

$(POWER_BUILT): $(BASE_RESULTS)/6_final.def scripts/power_sources.py
	{ printf '%s\n' '# $(RULE)' '# $(GRADE).power.toml : supply feed points of the $(GRADE) grade' '# $(RULE)' \
	      '# Generated by make power-sources with scripts/power_sources.py from the' \
	      '# routed DEF of the level. Do not edit.' ''; \
	  python3 scripts/power_sources.py $<; } > $@

.PHONY: power-sources

power-sources: $(POWER_BUILT)
	cp $< $(POWER_SOURCES)

RULE           = ============================================================================

# The layout from the sources to GDS and its views, the sign-off command, and
# the project's own checks, which cover what sign-off does not measure. Every
# check runs, and the target fails if any of them failed.
OWN_CHECKS = check-clocks check-slvt check-utilization check-flat-timing check-scan-shift power-srams \
             check-handoff-sdc check-liberty-arcs check-floorplan xcheck check-hold-cells check-spares \
             $(if $(filter xei_1250 xei_w128,$(GRADE)),check-abstract)

# SIGNOFF_FLAGS=--release passes the release bars to the command.
SIGNOFF_FLAGS ?=

signoff: build/eco5/rtl.patched build/eco5/w128.patched build/eco4/tb.patched gds views $(POWER_BUILT) placed-def
	status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# IR drop with the bump array moved by one strap pitch of its rail in x and y,
# as a sign-off run whose configuration includes other feed points in place
# of the grade's: make ir-shifted IR_SHIFT="8 8"
IR_SHIFT      ?= 8 8
IR_SHIFT_NAME  = $(subst $(eval) ,_,$(strip $(IR_SHIFT)))
IR_SHIFT_DIR   = build/ir_shifted/$(VIEW)_$(IR_SHIFT_NAME)
IR_SHIFT_OUT   = build/signoff_ir_shifted$(VIEW:xei%=%)

ir-shifted: $(FLOW_RESULTS)/6_final.def
	mkdir -p $(IR_SHIFT_DIR)
	python3 scripts/power_sources.py $< $(IR_SHIFT) > $(IR_SHIFT_DIR)/power.toml
	sed 's#"$(POWER_SOURCES)"#"$(IR_SHIFT_DIR)/power.toml"#' $(SIGNOFF_CONFIG) > $(IR_SHIFT_DIR)/$(VIEW).toml
	grep -q '"$(IR_SHIFT_DIR)/power.toml"' $(IR_SHIFT_DIR)/$(VIEW).toml
	signoff run $(IR_SHIFT_DIR)/$(VIEW).toml --only ir --out $(IR_SHIFT_OUT)_$(IR_SHIFT_NAME)

# Every position of the array on the 8 um grid within one bump pitch, four
# runs at a time: make -j4 ir-positions, then make ir-table
IR_STEPS       = 0 8 16 24 32
IR_POSITIONS   = $(filter-out 0_0,$(foreach x,$(IR_STEPS),$(foreach y,$(IR_STEPS),$(x)_$(y))))

ir-positions: $(IR_POSITIONS:%=$(IR_SHIFT_OUT)_%/report.json)

$(IR_SHIFT_OUT)_%/report.json: $(FLOW_RESULTS)/6_final.def $(SIGNOFF_CONFIG) scripts/power_sources.py
	$(MAKE) --no-print-directory ir-shifted IR_SHIFT="$(subst _, ,$*)" > $(IR_SHIFT_OUT)_$*.log 2>&1 \
	    || { tail -5 $(IR_SHIFT_OUT)_$*.log; exit 1; }
	test -s $@

ir-table:
	python3 scripts/ir_table.py $(SIGNOFF_OUT) $(IR_POSITIONS:%=$(IR_SHIFT_OUT)_%)

-include scripts/checks.mk
-include eco/eco.mk
-include eco/spare.mk
