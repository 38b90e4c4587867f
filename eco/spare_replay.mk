# ==============================================================================
# spare_replay.mk : engineering changes made again from spare cells
# ==============================================================================

SPARE_REPLAY_PLAN = $(FLOW_BUILD)/spare/spare_plan.tsv
SPARE_REPLAY_DIR  = $(FLOW_BUILD)/spare/replay
SPARE_REPLAY_LIBS = $(foreach group,AO INVBUF OA SEQ SIMPLE,\
                      $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_LVT_SS_nldm_*.lib*))

.PHONY: spare-replay

# Each change of the grade, built from the spare types of the plan and set
# against the spares near its own cells. The target has no prerequisites on
# purpose: it reads the routed changes and the plan as they stand and fails
# on a missing one, where a prerequisite would start a layout run.
spare-replay:
	python3 scripts/spare_replay.py --grade $(GRADE) --plan $(SPARE_REPLAY_PLAN) --out $(SPARE_REPLAY_DIR) \
	    --synthesize "$(SPARE_SYNTHESIZE)" $(SPARE_REPLAY_LIBS:%=--lib %) $(LEFS:%=--lef %) \
	    $(foreach name,$(ECO_NAMES),--eco $(name) $(FLOW_BUILD)/results/asap7/xei/$(BASE_VARIANT)_$(name))
