# ==============================================================================
# tools.mk : commands of synthesis, router, simulator and equivalence
# ==============================================================================
# The project's Makefile names only the variables below.

# ==============================================================================
# Synthesis
# ==============================================================================

SYNTHESIS      = gatesyn
SYNTH_SCRIPT   = tools/synth.tcl

# SYNTHESIZE OUT_DIR SDC RTL_FILES..
SYNTHESIZE     = $(SYNTHESIS) $(SYNTH_SCRIPT)

# SPARE_SYNTHESIZE CONE_VERILOG TOP OUT_DIR CELLS..: the cone built from
# the named cells alone
SPARE_SYNTHESIZE = $(SYNTHESIS) tools/spare_cones.tcl

# ==============================================================================
# Router
# ==============================================================================

ROUTER         = /usr/local/bin/laypnr

# The stock flow on the router. Without -o on the synthesis results the
# stock Makefile would run its own synthesis again.
ROUTER_FLOW    = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                 OPENROAD_EXE=$(ROUTER) \
                 -o $(abspath $(FLOW_RESULTS))/1_2_yosys.v \
                 -o $(abspath $(FLOW_RESULTS))/1_2_yosys.sdc

# Options of laypnr's repair_timing in the routed ECO. With a hold margin
# above 0 it also pads endpoints that already meet it (RSZ-9495), which
# added 281 cells after the last miss in one ECO of run 37.
# -hold_missed_only leaves such endpoints as they are.
ECO_HOLD_OPTIONS = -hold_missed_only

# Options of laypnr's repair_timing after the clock tree. By default it sizes
# every cell for slack and area together (RSZ-9969), which upsized 1,326 cells
# on paths that met for 16 failing endpoints in the 1.0625 GHz grade's first
# layout of change 4. -few_cells changes the cells of failing paths alone.
export CTS_REPAIR_OPTIONS = -few_cells

# ROUTER_RUN SCRIPT, with arguments in the environment
ROUTER_RUN     = $(ROUTER) -exit -no_init -threads $(THREADS)

# ==============================================================================
# Simulator
# ==============================================================================

SIMULATOR      = poppy

# SIMULATE FILELIST TOP SEED
SIMULATE       = $(SIMULATOR) sim

# $(call SIMULATE_NETLIST,FILELIST,TOP): a netlist with the kit's cell models,
# without delays, on four threads. Registers start from a seeded random state:
# started from unknowns, the synthesized netlist never answered an AXI read
# in the workload run, which passes on the RTL.
SIMULATE_NETLIST = $(SIMULATOR) sim -nospecify --timescale 1ns/1ps --threads 4 \
                   --stop-after-errors 5 -initreg random:1 -f $(1) --top $(2)

# ==============================================================================
# Equivalence checker
# ==============================================================================

EQUIVALENCE    = eqcheck

EQUIV_LIBS     = $(filter-out %SRAM%,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_*.lib* \
                                            $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SLVT_SS_nldm_*.lib*)) \
                 $(FLOW_HOME)/platforms/asap7/lib/NLDM/$(SRAM_CELL).lib

# REFERENCE -o FILE RTL_FILES: the RTL as word-level cells, without the
# scan outputs, which the RTL ties low and the layout drives.
REFERENCE      = $(SYNTHESIS) ref --top xei --remove-port scan_out $(EQUIV_LIBS:%=--lib %)

# The job compares in/netlist.v with in/ref.v, guided by the stages of
# synthesis, with scan held off. The checker refuses paths through a link
# and inputs in its own folder: run it in the real folder above in/.
define EQUIV_JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/netlist.v', 'in/ref.v.boxes']
verilog_design1_top: 'xei'
verilog_design2_top: 'xei'
liberty_files: [$(subst $(eval) ,$(comma) ,$(EQUIV_LIBS:%='%'))]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
control_rule: off
clock_gates: as_enables
hints: ['in/stages']
budget_wall_s: 900
report_json: 'report.json'
endef
comma := ,
export EQUIV_JOB

# PROVE JOB_FILE
PROVE          = $(EQUIVALENCE) --config

# Sequential proofs of sign-off mutants
include tools/mutant_proof.mk
