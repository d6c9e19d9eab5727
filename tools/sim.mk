# Four-state simulation, included by flow/checks.mk

# $(call four_state_sim,FILE_LIST,TOP,LOG)
# The simulator exits 1 on $error, and starts every register at X.
SIM_SEED ?= 1
define four_state_sim
	status=0; $(SIMULATOR_EXE) sim -f $(1) --top $(2) --seed $(SIM_SEED) > $(3) 2>&1 || status=$$?; \
	  grep -E "XCHECK|unknown" $(3) | head -12 || true; \
	  if [ $$status -ne 0 ] || ! grep -q "XCHECK PASS" $(3); then echo "four-state reset check: FAIL (exit $$status, see $(3))"; exit 1; fi
endef

# $(call checked_sim,FILE_LIST,TOP,LOG,WORD)
# Shows the bench's lines that begin with WORD. The run passes on exit 0 with a line "WORD SUMMARY PASS".
define checked_sim
	status=0; $(SIMULATOR_EXE) sim -f $(1) --top $(2) --seed $(SIM_SEED) --threads $(TOOL_THREADS) \
	  --build-threads $(TOOL_THREADS) > $(3) 2>&1 || status=$$?; \
	  grep -E "^$(4) " $(3) || true; \
	  if [ $$status -ne 0 ] || ! grep -q "^$(4) SUMMARY PASS" $(3); then \
	    tail -5 $(3); echo "$(4) simulation: FAIL (exit $$status, see $(3))"; exit 1; fi
endef

# Builder of the scan shift bench, which takes Verilator's options
SIMULATOR_BUILD = $(SIMULATOR_EXE) verilate

# Simulation with SDF: $(call timed_sim,FILE_LIST,TOP,SDF,VALUE,SCOPE,LOG,CHECKS)
# VALUE takes min or max of each SDF triple, SCOPE is the instance that the SDF describes. With
# CHECKS=x a violation makes the flop's output unknown; with CHECKS=report it is only listed.
# Negative limits act, and the wires to the scope's own ports are annotated too. The run starts
# in the log's folder, where a bench finds its pattern files, and its exit status goes to LOG.status.
# Every path must be absolute.
define timed_sim
	cd $(dir $(6)) && { status=0; $(SIMULATOR_EXE) sim -f $(1) --top $(2) --seed $(SIM_SEED) --threads $(TOOL_THREADS) \
	  --build-threads $(TOOL_THREADS) -neg_tchk -sdf_port_wires $(if $(filter x,$(7)),-tchk_xgen) -sdf $(strip $(4)):$(strip $(5))=$(strip $(3)) \
	  -tchk_report $(6:.log=.violations) > $(6) 2>&1 || status=$$?; echo $$status > $(6).status; }
endef

# $(call timed_result,LOG,SDF,VALUE,FIRST_STAGES)
# Fails unless every cell, IOPATH, INTERCONNECT and timing check of the SDF was applied, no
# delay of the VALUE taken is negative, and no violation is left but the setup and hold of the
# D pin on an instance that FIRST_STAGES (a pattern) matches.
timed_result = $(PYTHON) $(TOOLS_DIR)/sdf_report.py --log $(1) --sdf $(2) --violations $(1:.log=.violations) \
  --value $(3) $(if $(4),--exempt '$(4)')

# A bench without SDF: $(call zero_delay_sim,FILE_LIST,TOP,LOG,PLUSARGS)
# Paths and checks are off. The run starts in the log's folder and its exit status goes to LOG.status.
define zero_delay_sim
	cd $(dir $(3)) && { status=0; $(SIMULATOR_EXE) sim -f $(1) --top $(2) --seed $(SIM_SEED) --threads $(TOOL_THREADS) \
	  --build-threads $(TOOL_THREADS) -nospecify $(4) > $(3) 2>&1 || status=$$?; echo $$status > $(3).status; }
endef

# $(call timed_probe,LOG,WORD,LABEL)
# Plain lines of a short timed run: the SDF's timing checks applied and those with negative limits
# that the simulator calls infeasible, then for each bench line "WORD INSTANCE TEXT" the instance's
# violations and TEXT. Fails when the run failed or a line it reads is missing.
timed_probe = $(PYTHON) $(TOOLS_DIR)/sdf_report.py --log $(1) --violations $(1:.log=.violations) --probe $(2) --label '$(3)'
