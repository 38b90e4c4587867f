# ==============================================================================
# spare.mk : spare cell groups in the routed layout of engineering change 2
# ==============================================================================

# The spare layout of a grade starts from the routed database of engineering
# change 2 and keeps its sources, netlist function and sign-off limits. Only
# the spare groups, their tie nets and the fill around them are new.
SPARE_START      = $(FLOW_BUILD)/results/asap7/xei/$(BASE_VARIANT)_eco2
SPARE_DIR        = $(FLOW_BUILD)/spare
SPARE_PLAN       = $(SPARE_DIR)/spare_plan.tsv
SPARE_RESULTS    = $(FLOW_BUILD)/results/asap7/xei/$(BASE_VARIANT)_spare

# Tiles of the grid, the spare area over the placed cell area in percent, and
# the floorplan check's bound on utilization, which the spares count against
# (Specification, section 14.3), from the grade's design file
SPARE_PLAN_ARGS  = --tiles $(call floorplan_field,["spares"]["tiles"]) \
                   --share $(call floorplan_field,["spares"]["share"]) \
                   --utilization-most $(call floorplan_field,["spares"]["utilization_most"])

.PHONY: spare spare-plan check-spares spare-image

# ==============================================================================
# Plan
# ==============================================================================

spare-plan: $(SPARE_PLAN)

# Levels that plan their spares in their own route stage skip this rule.
ifeq ($(ROUTE_SPARES),)
$(SPARE_PLAN): $(SPARE_START)/6_final.def flow/spare_plan.py scripts/layout_reader.py scripts/check_floorplan.py \
               eco/spare.mk
	python3 flow/spare_plan.py $< $(SPARE_DIR) $(LEFS) $(SPARE_PLAN_ARGS)
endif

# ==============================================================================
# Layout
# ==============================================================================

# make spare builds engineering change 2 of the grade if needed, then the
# spare layout, its GDS and views.
spare: eco
	$(MAKE) --no-print-directory ECO=spare gds views

ifeq ($(ECO),spare)

# Spare groups on the planned sites with every start cell held, tie nets
# routed incrementally, fill put back
$(FLOW_RESULTS)/5_route.odb: $(SPARE_PLAN) $(SPARE_START)/6_final.odb flow/spare_insert.tcl
	mkdir -p $(FLOW_RESULTS)
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/spare_insert.tcl SPARE_START=$(SPARE_START)/6_final.odb \
	    SPARE_PLAN=$(SPARE_PLAN) SPARE_OUTPUT=5_route SPARE_REPORT=$(FLOW_RESULTS)/spare_changes.txt \
	    RUN_LOG_NAME_STEM=5_1_spare
	cp $(SPARE_START)/5_route.sdc $(FLOW_RESULTS)/5_route.sdc

# The layout without fill, as the floorplan check reads a placed design
$(FLOW_RESULTS)/placed.def: $(FLOW_RESULTS)/6_final.odb flow/write_placed_def.tcl
	DESIGN_DB=$< DEF_OUT=$@ $(ROUTER_RUN) flow/write_placed_def.tcl > $(FLOW_RESULTS)/placed_def.log 2>&1 \
	    || { tail -5 $(FLOW_RESULTS)/placed_def.log; exit 1; }

OWN_CHECKS += check-spares

endif

# ==============================================================================
# Checks and pictures
# ==============================================================================

# Every spare of the plan in the final netlist, tied and unloaded, on no
# clock net and no scan chain. A change made from the spares sets the
# layout, its start and its patch, whose spares it then checks as connected.
SPARE_CHECK_RESULTS = $(SPARE_RESULTS)
SPARE_CHECK_START   = $(SPARE_START)
SPARE_CHECK_PATCH   =

SPARE_CHECK_PLAN    = $(SPARE_PLAN)
SPARE_CHECK_BEFORE  = $(SPARE_CHECK_START)/6_final.v

# Spares placed in the route stage of the level, after the
# repair of the routed layout, which is the start.
ifneq ($(ROUTE_SPARES),)
SPARE_CHECK_RESULTS = $(FLOW_RESULTS)
SPARE_CHECK_PLAN    = $(ROUTE_SPARE_DIR)/spare_plan.tsv
SPARE_CHECK_BEFORE  = $(ROUTE_SPARE_DIR)/5_4_eco_func.v
endif

check-spares: $(SPARE_CHECK_PLAN)
	@$(call require,$(SPARE_CHECK_RESULTS)/6_final.v $(SPARE_CHECK_RESULTS)/6_final.def $(SPARE_CHECK_BEFORE) $(SPARE_CHECK_PATCH))
	python3 scripts/check_spares.py $(SPARE_CHECK_PLAN) $(SPARE_CHECK_RESULTS)/6_final.v $(SPARE_CHECK_RESULTS)/6_final.def \
	    $(SPARE_CHECK_BEFORE) $(SPARE_CHECK_PATCH)

# Picture of the spare layout with the spares marked by type. The Python must
# have the klayout module.
spare-image:
	cd scripts && $(PYTHON_EXE) spare_image.py $(SPARE_RESULTS)/6_final.def $(SPARE_PLAN) \
	    ../runs/$(GRADE)_spare_layout.png 900 "$(GRADE)_spare" $(LEFS)
