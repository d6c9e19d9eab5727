# Tool commands and versions, included by the root Makefile

SYNTHESIS_EXE ?= gatesyn
PNR_EXE ?= /usr/local/bin/laypnr
SIMULATOR_EXE ?= poppy
EQUIVALENCE_EXE ?= eqcheck

SYNTHESIS_VERSION := 0.19.0
PNR_VERSION := 0.25.0
SIMULATOR_VERSION := 2026-12-14
EQUIVALENCE_VERSION := 0.14.0

# Thread count of every tool run
TOOL_THREADS ?= 4

# Synthesis of one level: $(call synthesize,TOP,OUTPUT_FOLDER,SDC,FILES,BLACKBOXES,MORE_LIBS)
SYNTH_SCRIPT := $(TOOLS_DIR)/synth.tcl
define synthesize
	mkdir -p $(2)
	SYNTH_TOP=$(1) SYNTH_OUT=$(abspath $(2)) SYNTH_SDC=$(abspath $(3)) SYNTH_FILES="$(abspath $(4))" \
	  SYNTH_BLACKBOXES="$(5)" SYNTH_LIBS="$(SYNTH_LIBS) $(6)" SYNTH_LEFS="$(SYNTH_LEFS)" \
	  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_THREADS=$(TOOL_THREADS) SYNTH_RC=$(PLATFORM_DIR)/setRC.tcl \
	  $(SYNTHESIS_EXE) --run-record $(abspath $(2))/run.json $(SYNTH_SCRIPT) > $(2)/synth.log 2>&1 \
	  || { tail -30 $(2)/synth.log; exit 1; }
endef

# The flow's layout steps run on the router through the stock make flow
ORFS_TOOL_VARS = OPENROAD_EXE=$(PNR_EXE) PNR_TOOL=laypnr NUM_CORES=$(TOOL_THREADS)

# A script in the router's session: $(PNR_RUN) SCRIPT, or $(call pnr_script,SCRIPT,LOG)
PNR_RUN = $(PNR_EXE) -threads $(TOOL_THREADS) -no_init -exit
define pnr_script
	$(PNR_RUN) $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }
endef

# The router's warnings when a constraint names nothing or does nothing
SDC_NO_MATCH := STA-0366|STA-0473|STA-9730|not found|names nothing|does nothing
