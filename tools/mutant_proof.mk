# ==============================================================================
# mutant_proof.mk : sequential proofs of sign-off mutants against the RTL
# ==============================================================================
# Included by tools/tools.mk. Each proof writes the RTL with one mutant of the
# sign-off draw (scripts/mutant_rtl.py), takes both designs to word-level
# references with gatesyn, lowers the mutant's to Yosys's gate cells, and has
# eqcheck compare the two from the reset, with the relation of
# tests/mutant_proofs/mNUMBER.lec as its hints. Only exit 0 passes: exit 2
# (no answer) is no proof.
#
#   make mutant-proof                     mutants 106 and 30 on ECO 3's sources
#   make mutant-proof MUTANT_SOURCES=eco2 the same on ECO 2's sources (base: rtl/)
#   make mutant-proof-fault               mutant 9, which the bench catches,
#                                         must end NOT-EQUIVALENT (exit 1)

MUTANT_SOURCES       ?= eco3
MUTANT_PROOF_THREADS ?= 4
MUTANT_PROOF_BUDGET  ?= 900
MUTANTS_TO_PROVE     ?= 106 30
MUTANT_BAD_INPUT      = 9

MUTANT_RTL_DIR        = $(if $(filter base,$(MUTANT_SOURCES)),rtl,build/$(MUTANT_SOURCES)/rtl)
MUTANT_DESIGN         = $(if $(filter base,$(MUTANT_SOURCES)),design.json,eco/xei_$(MUTANT_SOURCES).json)
MUTANT_RTL_NAMES      = $(notdir $(shell python3 -c 'import json; print(" ".join(json.load(open("$(MUTANT_DESIGN)"))["files"]))'))
MUTANT_PROOF_DIR      = $(realpath build)/mutants_proof/$(MUTANT_SOURCES)

# The register that a mutant changes, and the clock gates whose latch it
# changes, renamed in its netlist so that the proof pairs them with the
# RTL's only through the relation of the hints
MUTANT_NET_106        = u_pass_sequencer.shift
MUTANT_NET_30         = g_cluster[1].u_cluster.stall_copy
MUTANT_CELLS_30       = g_cluster[1].u_cluster.u_stall_gate.u_cell

# Library cells of the RTL, as boxes for the lowering
define MUTANT_BOXES
(* blackbox *) module ICGx2_ASAP7_75t_L(output GCLK, input CLK, input ENA, input SE); endmodule
(* blackbox *) module fakeram_256x64(output [63:0] rd_out, input [7:0] addr_in, input we_in, input [63:0] wd_in, input clk, input ce_in); endmodule
endef
export MUTANT_BOXES

# Word cells to Yosys's gate cells; x of the mutant's word cells reads as 0
define MUTANT_LOWER
read_verilog -lib in/boxes.v
read_verilog -icells in/mutant_words.v
hierarchy -top xei
setundef -zero
techmap
opt_clean
write_verilog -noattr -noexpr in/mutant_lowered.v
endef
export MUTANT_LOWER

# The reference against the mutant from a reset of both domains held for
# four cycles, one way (each power-up of the mutant acts as one of the RTL),
# with scan free. A mutant with a relation in tests/mutant_proofs adds it as
# the hints.
define MUTANT_JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/mutant.v', 'in/ref.v.boxes']
verilog_design1_top: 'xei'
verilog_design2_top: 'xei'
liberty_files: [$(subst $(eval) ,$(comma) ,$(EQUIV_LIBS:%='%'))]
mode: replace
registers: free
coarse_cells: true
fine_cells: both
golden_x: free
clock: ['clk']
reset: {rst_n: 0, axi_rst_n: 0}
reset_cycles: 4
control_rule: off
clock_gates: as_enables
threads: $(MUTANT_PROOF_THREADS)
budget_wall_s: $(MUTANT_PROOF_BUDGET)
report_json: 'report.json'
log_file: 'eqcheck.log'
endef
export MUTANT_JOB

.PHONY: mutant-proof mutant-proof-fault

mutant-proof: $(MUTANTS_TO_PROVE:%=mutant-proof-%)

# The proof of one mutant; its folder keeps the inputs, job, log and report
mutant-proof-%:
	rm -rf $(MUTANT_PROOF_DIR)/m$*
	mkdir -p $(MUTANT_PROOF_DIR)/m$*/in
	python3 scripts/mutant_rtl.py --mutant $* --src $(MUTANT_RTL_DIR) --out $(MUTANT_PROOF_DIR)/m$*/in/rtl
	$(REFERENCE) -o $(MUTANT_PROOF_DIR)/m$*/in/ref.v $(MUTANT_RTL_NAMES:%=$(MUTANT_RTL_DIR)/%) \
	    > $(MUTANT_PROOF_DIR)/m$*/reference.log 2>&1 || { tail -5 $(MUTANT_PROOF_DIR)/m$*/reference.log; exit 1; }
	$(REFERENCE) -o $(MUTANT_PROOF_DIR)/m$*/in/mutant_words.v $(MUTANT_RTL_NAMES:%=$(MUTANT_PROOF_DIR)/m$*/in/rtl/%) \
	    > $(MUTANT_PROOF_DIR)/m$*/mutant_reference.log 2>&1 || { tail -5 $(MUTANT_PROOF_DIR)/m$*/mutant_reference.log; exit 1; }
	printf '%s\n' "$$MUTANT_BOXES" > $(MUTANT_PROOF_DIR)/m$*/in/boxes.v
	printf '%s\n' "$$MUTANT_LOWER" > $(MUTANT_PROOF_DIR)/m$*/lower.ys
	cd $(MUTANT_PROOF_DIR)/m$* && yosys -q -l lower.log lower.ys > /dev/null
	$(if $(MUTANT_NET_$*),python3 scripts/mutant_hints.py rename --net '$(MUTANT_NET_$*)' $(MUTANT_CELLS_$*:%=--cell '%') \
	    $(MUTANT_PROOF_DIR)/m$*/in/mutant_lowered.v $(MUTANT_PROOF_DIR)/m$*/in/mutant.v,\
	    cp $(MUTANT_PROOF_DIR)/m$*/in/mutant_lowered.v $(MUTANT_PROOF_DIR)/m$*/in/mutant.v)
	$(if $(wildcard tests/mutant_proofs/m$*.lec),python3 scripts/mutant_hints.py hints \
	    --reference $(MUTANT_PROOF_DIR)/m$*/in/ref.v tests/mutant_proofs/m$*.lec $(MUTANT_PROOF_DIR)/m$*/in/hints/hints.lec)
	printf '%s\n' "$$MUTANT_JOB" $(if $(wildcard tests/mutant_proofs/m$*.lec),"hints: ['in/hints']") \
	    > $(MUTANT_PROOF_DIR)/m$*/job.yaml
	cd $(MUTANT_PROOF_DIR)/m$* && $(PROVE) job.yaml > eqcheck.out 2>&1; \
	    status=$$?; grep -v 'is at work' eqcheck.out | grep -E 'Verdict|diagnosis' | cut -c1-400; \
	    echo "mutant $*: eqcheck exit $$status"; echo $$status > eqcheck.status; exit $$status

# The bad input: mutant 9 changes axi_phase in the first cycle after a core
# reset, and the check must find the difference
mutant-proof-fault:
	rm -f $(MUTANT_PROOF_DIR)/m$(MUTANT_BAD_INPUT)/eqcheck.status
	-$(MAKE) --no-print-directory mutant-proof-$(MUTANT_BAD_INPUT)
	status=$$(cat $(MUTANT_PROOF_DIR)/m$(MUTANT_BAD_INPUT)/eqcheck.status 2>/dev/null || echo none); \
	if [ "$$status" = 1 ] && grep -q 'Verdict: NOT-EQUIVALENT' $(MUTANT_PROOF_DIR)/m$(MUTANT_BAD_INPUT)/eqcheck.out; then \
	    echo "PASS  mutant $(MUTANT_BAD_INPUT) found NOT-EQUIVALENT"; \
	else \
	    echo "FAIL  mutant $(MUTANT_BAD_INPUT) ended with exit $$status, not NOT-EQUIVALENT"; exit 1; \
	fi
