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
