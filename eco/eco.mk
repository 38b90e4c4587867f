# ==============================================================================
# eco.mk : engineering changes on the routed database of each grade
# ==============================================================================

# Each change starts from the routed layout of the one before it, the first
# from the frozen layout of release 1.4. Its patches apply to the sources of
# the one before it, the first's to the frozen sources.
ECO_NAMES       = eco1 eco2
ECO_BEFORE_eco2 = eco1

# Change 3 is made in metal from the spares of the spare layout (eco/eco3.mk).
# Its patches apply to the sources of change 2.
ECO_BEFORE_eco3 = eco2
ECO_PATCH_NAMES = $(ECO_NAMES) eco3

# Change 4 takes the core reset into the AXI side at an axi_clk edge and sets
# the phase of axi_clk only at power-up. Its patches apply to the sources of
# change 3, and every level is laid out anew from them.
ECO_BEFORE_eco4 = eco3

# Change 5 keeps the readies low after both resets until axi_clk divides.
# Its patch applies to the sources of change 4, a second one to the top of
# the wide-word derivative in w128/rtl, and every level is laid out anew
# from them.
ECO_BEFORE_eco5 = eco4
ECO_START_eco3  = $(FLOW_BUILD)/results/asap7/xei/$(BASE_VARIANT)_spare

ECO_NAME        = $(or $(ECO_SOURCE),eco1)
ECO_BEFORE      = $(ECO_BEFORE_$(ECO_NAME))
ECO_SOURCES     = build/$(ECO_NAME)
ECO_SYNTH_DIR   = $(FLOW_BUILD)/$(ECO_NAME)/synth
ECO_RESULTS     = $(FLOW_BUILD)/results/asap7/xei/$(BASE_VARIANT)_$(ECO_NAME)
ECO_START       = $(or $(ECO_START_$(ECO_NAME)),$(if $(ECO_BEFORE),$(FLOW_BUILD)/results/asap7/xei/$(BASE_VARIANT)_$(ECO_BEFORE),$(BASE_RESULTS)))

.PHONY: eco eco-sources eco-synth eco-signoff

# ==============================================================================
# Patched sources
# ==============================================================================

# The RTL and testbench of the change before, or the frozen ones, each copied
# and patched anew whenever its patch or a source before it changes. A
# testbench change leaves the patched RTL, and so the layout, as it is.
# build/NAME/KIND.patched stamps the sources of change NAME.
eco_origin      = $(if $(ECO_BEFORE_$(1)),build/$(ECO_BEFORE_$(1))/$(2),$(2))
ECO_PATCHED     = $(foreach name,$(ECO_PATCH_NAMES),build/$(name)/rtl.patched build/$(name)/tb.patched) \
                  build/eco4/rtl.patched build/eco4/tb.patched build/eco5/rtl.patched

.SECONDEXPANSION:

$(ECO_PATCHED): build/%.patched: eco/$$(subst /,_,$$*).patch $$(wildcard $$(notdir $$*)/*.sv) \
                                 $$(if $$(ECO_BEFORE_$$(*D)),build/$$(ECO_BEFORE_$$(*D))/$$(*F).patched)
	rm -rf build/$*
	mkdir -p build/$(*D)
	cp -r $(call eco_origin,$(*D),$(*F)) build/$(*D)/
	patch -p1 --no-backup-if-mismatch -d build/$(*D) < eco/$(subst /,_,$*).patch
	touch $@

# The wide-word derivative's units of change 5, copied from w128 and patched
build/eco5/w128.patched: eco/eco5_w128.patch $(wildcard w128/rtl/*.sv)
	rm -rf build/eco5/w128
	mkdir -p build/eco5
	cp -r w128 build/eco5/
	patch -p1 --no-backup-if-mismatch -d build/eco5 < eco/eco5_w128.patch
	touch $@

ECO_STAMP       = $(ECO_SOURCES)/rtl.patched

eco-sources: $(ECO_SOURCES)/rtl.patched $(ECO_SOURCES)/tb.patched

# ==============================================================================
# Synthesis of the patched RTL
# ==============================================================================

ECO_RTL         = $(addprefix $(ECO_SOURCES)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))

eco-synth: $(ECO_SYNTH_DIR)/synth.v

$(ECO_SYNTH_DIR)/synth.v: $(ECO_STAMP) $(SYNTH_SCRIPT) $(FUNC_SDC)
	mkdir -p $(ECO_SYNTH_DIR)
	$(SYNTHESIZE) $(ECO_SYNTH_DIR) $(FUNC_SDC) $(ECO_RTL) > $(ECO_SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	head -4 $(ECO_SYNTH_DIR)/synth_results.txt

# ==============================================================================
# Layout
# ==============================================================================

# make eco builds the frozen layout of the grade if needed, then each change
# in turn: its patched sources, which its sign-off and checks read, its
# stages, GDS and views in a flow variant of its own.
eco: gds
	for name in $(ECO_NAMES); do \
	    $(MAKE) --no-print-directory ECO=$$name eco-sources gds views || exit 1; \
	done

ifneq ($(filter $(ECO),$(ECO_NAMES)),)

ECO_LIBS        = $(call check_libs,SS)

# Cells and connections that the change needs, from the routed netlist of
# its start and the patched synthesized one. Change 1 adds a register and
# changes the registers that read it. Change 2 adds none, so the registers
# whose next state it changes are named, by regular expressions.
ECO_CONES_eco1     = flow/eco_cones.py
ECO_CONES_eco2     = flow/eco_registers.py
ECO_REGISTERS_eco2 = u_normalizer\.quotient\[[0-3]\]\[15\].* u_pass_sequencer\.saturated.*

$(FLOW_RESULTS)/eco_patch.tcl: $(ECO_SYNTH_DIR)/synth.v $(ECO_START)/6_final.v $(ECO_CONES_$(ECO)) flow/eco_cones.py
	mkdir -p $(FLOW_RESULTS)
	python3 $(ECO_CONES_$(ECO)) $(ECO_START)/6_final.v $(ECO_SYNTH_DIR)/synth.v $(ECO_LIBS:%=--lib %) \
	    $(foreach pattern,$(ECO_REGISTERS_$(ECO)),--register '$(pattern)') --prefix $(ECO) -o $@ \
	    | tee $(FLOW_RESULTS)/eco_cones.log

# New cells placed beside their nets with every start cell held, routed
# incrementally and filled
$(FLOW_RESULTS)/5_1_eco.odb: $(FLOW_RESULTS)/eco_patch.tcl $(ECO_START)/6_final.odb flow/eco_apply.tcl
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco_apply.tcl ECO_START=$(ECO_START)/6_final.odb \
	    ECO_PATCH=$(FLOW_RESULTS)/eco_patch.tcl ECO_SDC=$(CURDIR)/$(FUNC_SDC) ECO_OUTPUT=5_1_eco \
	    ECO_REPORT=$(FLOW_RESULTS)/eco_changes.txt RUN_LOG_NAME_STEM=5_1_eco

# Timing repair of the routed ECO as the frozen flow repairs its routed
# database, shift mode first
$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_1_eco.odb flow/eco.tcl
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl ECO_INPUT=5_1_eco ECO_OUTPUT=5_4_eco_shift \
	    ECO_SDC=$(CURDIR)/$(SHIFT_SDC) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=0 \
	    ECO_REPAIR_OPTIONS="$(ECO_HOLD_OPTIONS)" RUN_LOG_NAME_STEM=5_4_eco_shift
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl ECO_INPUT=5_4_eco_shift ECO_OUTPUT=5_route \
	    ECO_SDC=$(CURDIR)/$(FUNC_SDC) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	    ECO_REPAIR_OPTIONS="$(ECO_HOLD_OPTIONS)" RUN_LOG_NAME_STEM=5_4_eco_func
	cp $(ECO_START)/5_route.sdc $(FLOW_RESULTS)/5_route.sdc

# The ECO's cells without fill, as the floorplan check reads a placed design
$(FLOW_RESULTS)/placed.def: $(FLOW_RESULTS)/6_final.odb flow/write_placed_def.tcl
	DESIGN_DB=$< DEF_OUT=$@ $(ROUTER_RUN) flow/write_placed_def.tcl > $(FLOW_RESULTS)/placed_def.log 2>&1 \
	    || { tail -5 $(FLOW_RESULTS)/placed_def.log; exit 1; }

endif

# ==============================================================================
# Checks of the ECO's layout
# ==============================================================================

# The ECO keeps the frozen floorplan and placement, so the utilization of
# those stages is the frozen layout's. The final layout, its netlist and
# views are the ECO's, and the proof of its netlist against the patched RTL
# joins the project's own checks.
ifneq ($(ECO),)
CHECK_FLOORPLAN_DB = $(BASE_RESULTS)/2_floorplan.odb
CHECK_PLACED_DB    = $(BASE_RESULTS)/3_place.odb
CHECK_NETLIST      = $(ECO_SYNTH_DIR)/synth.v
EQUIV_DIR          = $(realpath build)/$(notdir $(FLOW_BUILD))/equiv_$(ECO)
OWN_CHECKS        += equiv
endif

# Layers on which the ECO's changed nets run, start against ECO (ECO=NAME)
.PHONY: eco-layers

eco-layers:
	python3 scripts/eco_layers.py $(ECO_START)/6_final.def $(ECO_RESULTS)/6_final.def

# Added cells by the register whose cone they build
.PHONY: eco-cells

eco-cells:
	python3 scripts/eco_cells.py $(ECO_RESULTS)/eco_patch.tcl

# Picture of the ECO's layout with its changes marked. The Python must have
# the klayout module.
.PHONY: eco-image

eco-image:
	cd scripts && $(PYTHON_EXE) eco_image.py $(ECO_START)/6_final.def $(ECO_RESULTS)/6_final.def \
	    ../runs/$(GRADE)_$(ECO_NAME)_layout.png 900 "$(GRADE)_$(ECO_NAME)" $(LEFS)
