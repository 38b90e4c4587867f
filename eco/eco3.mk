# ==============================================================================
# eco3.mk : engineering change 3 from the spares, metal layers only
# ==============================================================================

# Change 3 starts from the spare layout of the grade and keeps every cell.
# Its new logic is built from spares alone, and its wires stay on M1 to M5.
ECO3_START       = $(FLOW_BUILD)/results/asap7/xei/$(BASE_VARIANT)_spare
ECO3_RESULTS     = $(FLOW_BUILD)/results/asap7/xei/$(BASE_VARIANT)_eco3
ECO3_DIR         = $(FLOW_BUILD)/eco3/spare
ECO3_PATCH       = $(ECO3_DIR)/patch.tcl
ECO3_SYNTH       = $(FLOW_BUILD)/eco3/synth/synth.v
ECO3_CONES       = flow/eco3_cones.v
ECO3_LIBS        = $(call check_libs,SS)

# The flag's cone is copied from the synthesized netlist of the patched RTL.
# The read data bits are patched at their next state by eco3_cones.v, which
# keeps the old next state and adds the ID revision and the flag.
ECO3_REGISTERS   = u_pass_sequencer\.saturated.*

# Masks that the change keeps: its wires stay on M1 to M5
ECO3_HELD        = M6 M7 M8 M9 V5 V6 V7 V8

.PHONY: eco3 spare-patch

# ==============================================================================
# Plan
# ==============================================================================

spare-patch: $(ECO3_PATCH)

$(ECO3_PATCH): $(ECO3_SYNTH) $(ECO3_START)/6_final.v $(ECO3_START)/6_final.def $(SPARE_PLAN) $(ECO3_CONES) \
               flow/spare_patch.py flow/eco_cones.py scripts/spare_replay.py tools/spare_cones.tcl
	mkdir -p $(ECO3_DIR)
	python3 flow/spare_patch.py $(ECO3_START)/6_final.v $(ECO3_SYNTH) $(ECO3_LIBS:%=--lib %) \
	    $(foreach pattern,$(ECO3_REGISTERS),--register '$(pattern)') --cones $(ECO3_CONES) \
	    --plan $(SPARE_PLAN) --def $(ECO3_START)/6_final.def $(LEFS:%=--lef %) \
	    --synthesize "$(SPARE_SYNTHESIZE)" --prefix eco3 --hold $(ECO3_HELD) --out $(ECO3_DIR) \
	    | tee $(ECO3_DIR)/spare_patch.log

# ==============================================================================
# Layout
# ==============================================================================

# make eco3 builds the spare layout of the grade if needed, then the change,
# its GDS and views.
eco3: spare
	$(MAKE) --no-print-directory ECO=eco3 eco-sources gds views

ifeq ($(ECO),eco3)

ECO3_NETS        = $(FLOW_RESULTS)/eco3_nets.tsv
ECO3_TOP_LAYER   = M5

# Spares joined to the nets of the patch with every cell and the fill in
# place, then the changed nets routed below the held layers while every
# other net is held, and the result compared with the start
$(FLOW_RESULTS)/5_route.odb: $(ECO3_PATCH) $(ECO3_START)/6_final.odb flow/spare_eco_apply.tcl \
                             flow/spare_eco_route.tcl scripts/spare_eco_check.py
	mkdir -p $(FLOW_RESULTS)
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/spare_eco_apply.tcl ECO_START=$(ECO3_START)/6_final.odb \
	    ECO_PATCH=$(ECO3_PATCH) ECO_NETS=$(ECO3_NETS) ECO_NEW_NETS='eco3_*' ECO_OUTPUT=5_1_eco3 \
	    RUN_LOG_NAME_STEM=5_1_eco3
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/spare_eco_route.tcl ECO_INPUT=5_1_eco3 ECO_NETS=$(ECO3_NETS) \
	    ECO_TOP_LAYER=$(ECO3_TOP_LAYER) ECO_OUTPUT=5_route RUN_LOG_NAME_STEM=5_2_eco3_route
	cp $(ECO3_START)/5_route.sdc $(FLOW_RESULTS)/5_route.sdc

# The layout without fill, as the floorplan check reads a placed design
$(FLOW_RESULTS)/placed.def: $(FLOW_RESULTS)/6_final.odb flow/write_placed_def.tcl
	DESIGN_DB=$< DEF_OUT=$@ $(ROUTER_RUN) flow/write_placed_def.tcl > $(FLOW_RESULTS)/placed_def.log 2>&1 \
	    || { tail -5 $(FLOW_RESULTS)/placed_def.log; exit 1; }

SPARE_CHECK_RESULTS = $(FLOW_RESULTS)
SPARE_CHECK_START   = $(ECO3_START)
SPARE_CHECK_PATCH   = $(ECO3_PATCH)
OWN_CHECKS         += check-spares check-eco3-layers

endif

# ==============================================================================
# Checks
# ==============================================================================

# Every net outside the patch, every cell and every shape of the held
# layers as in the spare layout
.PHONY: check-eco3-layers

check-eco3-layers:
	@$(call require,$(ECO3_START)/6_final.def $(ECO3_RESULTS)/6_final.def $(ECO3_RESULTS)/eco3_nets.tsv)
	python3 scripts/spare_eco_check.py $(ECO3_START)/6_final.def $(ECO3_RESULTS)/6_final.def \
	    $(ECO3_RESULTS)/eco3_nets.tsv --held "$(ECO3_HELD)"

# Picture of the change with the used spares and the changed nets marked.
# The Python must have the klayout module.
.PHONY: eco3-image

eco3-image:
	cd scripts && $(PYTHON_EXE) spare_eco_image.py $(ECO3_START)/6_final.def $(ECO3_RESULTS)/6_final.def \
	    $(ECO3_PATCH) ../runs/$(GRADE)_eco3_layout.png 900 "$(GRADE)_eco3" $(LEFS)
