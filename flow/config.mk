# ==============================================================================
# config.mk : flow settings of xei by stage
# ==============================================================================

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_BUILD  ?= $(PROJECT_DIR)/build/flow

export DESIGN_NAME             = xei
export PLATFORM                = asap7

# ==============================================================================
# Synthesis
# ==============================================================================

# Synthesis runs before the flow, which takes its netlist as 1_2_yosys.v.
export VERILOG_FILES           = $(FLOW_BUILD)/synth/synth.v
export SDC_FILE                = $(PROJECT_DIR)/constraints/xei_func.sdc

# The SDC holds scan_en at 0 unless this is set. The flow leaves it free, so
# that hold is repaired on the shift paths too.
export SCAN_ENABLE_FREE        = 1

# ==============================================================================
# Libraries and corners
# ==============================================================================

export ASAP7_USE_VT            = LVT SLVT
export CORNER                  = WC
export CORNERS                 = slow fast

# XEI_SRAM names the SRAM of the wide-word derivative.
export SRAM_CELL               = $(or $(XEI_SRAM),fakeram_256x64)
SRAM_LEF                       = $(PLATFORM_DIR)/lef/$(SRAM_CELL).lef
SRAM_LIB                       = $(PLATFORM_DIR)/lib/NLDM/$(SRAM_CELL).lib
DRIVER_SLOW_LIB                = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
DRIVER_TYPICAL_LIB             = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz
DRIVER_FAST_LIB                = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz

# The RVT buffers are read only for the port driver that the SDC names. The
# typical corner serves only the hand-off timing model.
export SLOW_LIB_FILES          = $(WC_NLDM_LIB_FILES) $(DRIVER_SLOW_LIB) $(SRAM_LIB)
export TYPICAL_LIB_FILES       = $(TC_NLDM_LIB_FILES) $(DRIVER_TYPICAL_LIB) $(SRAM_LIB)
export FAST_LIB_FILES          = $(BC_NLDM_LIB_FILES) $(DRIVER_FAST_LIB) $(SRAM_LIB)
export ADDITIONAL_LEFS         = $(SRAM_LEF)
export ADDITIONAL_LIBS         = $(SRAM_LIB)

# The platform sets its own list after this file, so the list is an override.
# Every flop needs a scan twin, which DFFHQx4 and the falling-edge flops lack.
override export DONT_USE_CELLS = *_ASAP7_75t_R *x1p*_ASAP7* *xp*_ASAP7* \
                                 DFFHQx4_* DFFLQ* DHL* DLL* SDFL* ICGx1_* ICG*DC_*

export LAYER_PARASITICS_FILE   = $(PROJECT_DIR)/flow/parasitics.tcl

# ==============================================================================
# Floorplan
# ==============================================================================

# DIE_AREA and CORE_AREA, from floorplan.py on the synthesized netlist
-include $(FLOW_BUILD)/floorplan/floorplan.mk

export MACRO_PLACEMENT_TCL     = $(FLOW_BUILD)/floorplan/macros.tcl
export MACRO_PLACE_HALO        = 2 2
export MACRO_ROWS_HALO_X       = 2
export MACRO_ROWS_HALO_Y       = 2

export POST_FLOORPLAN_TCL      = $(PROJECT_DIR)/flow/scan_replace.tcl
export IO_CONSTRAINTS          = $(PROJECT_DIR)/flow/pins.tcl
export TAPCELL_TCL             = $(PROJECT_DIR)/flow/tapcell.tcl
export PDN_TCL                 = $(PROJECT_DIR)/flow/pdn.tcl

# ==============================================================================
# Placement
# ==============================================================================

export PLACE_DENSITY           = 0.60
export POST_GLOBAL_PLACE_TCL   = $(PROJECT_DIR)/flow/scan_stitch.tcl

# ==============================================================================
# Clock tree
# ==============================================================================

export PRE_CTS_TCL             = $(PROJECT_DIR)/flow/cts_build.tcl
export POST_CTS_TCL            = $(PROJECT_DIR)/flow/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING  = 1

# SDC_FILE is unset by the time POST_CTS_TCL runs.
export XEI_SDC_FILE            = $(SDC_FILE)

# Hold is closed in the routed ECO on extracted wires. Here it is repaired on
# estimates only to just under 0 ps, which also keeps the router from padding
# endpoints that meet hold narrowly. A margin of 15 ps left 3,101 hold
# buffers that no sign-off check needed.
export HOLD_SLACK_MARGIN       = -0.01
export SETUP_SLACK_MARGIN      = 0

# ==============================================================================
# Routing
# ==============================================================================

export MIN_ROUTING_LAYER       = M2
export MAX_ROUTING_LAYER       = M7

# ==============================================================================
# Reports
# ==============================================================================

# scan_mode gates the AXI clock at the divider's phase gate, ahead of the
# reference pin of the port delays, and the stock per-stage reports never end
# on such a clock.
export SKIP_REPORT_METRICS     = 1
