# ==============================================================================
# eco3.mk : engineering change 3 from the spares, metal layers only
# ==============================================================================

# Change 3 starts from the spare layout of the grade and keeps every cell.
# Its new logic is built from spares alone, and its wires stay on M1 to M5.
ECO3_START       = $(FLOW_BUILD)/results/asap7/xei/$(BASE_VARIANT)_spare
ECO3_DIR         = $(FLOW_BUILD)/eco3/spare
ECO3_PATCH       = $(ECO3_DIR)/patch.tcl
ECO3_SYNTH       = $(FLOW_BUILD)/eco3/synth/synth.v
ECO3_CONES       = flow/eco3_cones.v
ECO3_LIBS        = $(call check_libs,SS)

# The flag's cone is copied from the synthesized netlist of the patched RTL.
# The read data bits are patched at their next state by eco3_cones.v, which
# keeps the old next state and adds the ID revision and the flag.
ECO3_REGISTERS   = u_pass_sequencer\.saturated.*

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
	    --synthesize "$(SPARE_SYNTHESIZE)" --prefix eco3 --out $(ECO3_DIR) | tee $(ECO3_DIR)/spare_patch.log

# ==============================================================================
# Layout
# ==============================================================================

# make eco3 builds the spare layout of the grade if needed, then the change,
# its GDS and views.
eco3: spare
	$(MAKE) --no-print-directory ECO=eco3 eco-sources gds views
