# Moorea-ROB build: synthesis, layout stages, abstracts and checks

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := help

ROOT := $(abspath .)
TOOLS_DIR := $(ROOT)/tools
BUILD := $(ROOT)/build
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
PYTHON ?= python3
STAMP := $(PYTHON) $(ROOT)/flow/stamp.py

# Sources
# The partition's own list keeps a change of the top's RTL from redoing its layout.
RTL_FILES ?= rtl/rob_pkg.sv $(filter-out rtl/rob_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BANK_RTL_FILES ?= rtl/rob_pkg.sv $(sort $(wildcard rtl/rob_bank*.sv)) rtl/rob_sram_128x64.sv rtl/rob_mbist_engine.sv \
  rtl/rob_clock_gate.sv

# Libraries at SS
# RVT first, with LVT and SLVT for the paths that need them. The SRAM's typical
# view goes last, since the first library sets the units.
VT_TAGS := RVT LVT SLVT
corner_libs = $(foreach vt,$(VT_TAGS),$(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_$(1)_nldm_2*.lib*))
SS_LIBS := $(filter-out %_250407.lib.gz,$(call corner_libs,SS))
SYNTH_LIBS := $(SS_LIBS) $(LIB_DIR)/fakeregfile_128x64.lib
SYNTH_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

# Cells kept out
# The platform's thin cells and scan cells, and DFFHQx4, which has no scan twin.
# ICGs are instantiated by the RTL, never inferred.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
SYNTH_DONT_USE := $(DONT_USE)

include tools/tools.mk

.PHONY: help
help:
	@echo "targets: lint synth-rob_bank floorplan-rob_bank place-rob_bank abstract-rob_bank synth-moorea_rob ci-flow"

# Lint
.PHONY: lint
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-SPECIFYIGN --top-module moorea_rob flow/lint.vlt \
	  $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v macros/fakeregfile_128x64.sv $(RTL_FILES)

# rob_bank
BANK := $(BUILD)/rob_bank
BANK_FLOW := $(ROOT)/flow/rob_bank
BANK_SDC := $(ROOT)/constraints/rob_bank.sdc
BANK_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(BANK_FLOW)/config.mk \
  $(ORFS_TOOL_VARS) DONT_USE_CELLS="$(DONT_USE)" WORK_HOME=$(BANK)/work \
  RESULTS_DIR=$(BANK)/$(1) LOG_DIR=$(BANK)/$(1)/logs REPORTS_DIR=$(BANK)/$(1)/reports OBJECTS_DIR=$(BANK)/work/objects
BANK_FLOW_FILES := $(BANK_FLOW)/config.mk $(BANK_FLOW)/die_area.tcl $(BANK_FLOW)/scan_swap.tcl $(BANK_FLOW)/pins.tcl \
  $(BANK_FLOW)/macros.tcl $(BANK_FLOW)/tapcell.tcl $(BANK_FLOW)/pdn.tcl

.PHONY: synth-rob_bank floorplan-rob_bank place-rob_bank abstract-rob_bank
synth-rob_bank:
	$(STAMP) $(BANK)/synth/stage.sha256 --word "$(SYNTHESIS_VERSION) $(SYNTH_DONT_USE)" \
	  $(BANK_RTL_FILES) $(BANK_SDC) $(SYNTH_SCRIPT) $(SYNTH_LIBS) -- $(MAKE) --no-print-directory run-synth-rob_bank

.PHONY: run-synth-rob_bank
run-synth-rob_bank:
	$(call synthesize,rob_bank,$(BANK)/synth,$(BANK_SDC),$(BANK_RTL_FILES),)
	$(PYTHON) flow/cell_count.py $(BANK)/synth/rob_bank.v $(BANK)/synth/cell_usage.rpt | tee $(BANK)/synth/cell_count.txt

floorplan-rob_bank: synth-rob_bank
	$(STAMP) $(BANK)/floorplan/stage.sha256 --word "$(PNR_VERSION) $(DONT_USE)" \
	  $(BANK)/synth/rob_bank.v $(BANK_SDC) $(BANK_FLOW_FILES) -- $(MAKE) --no-print-directory run-floorplan-rob_bank

.PHONY: run-floorplan-rob_bank
run-floorplan-rob_bank:
	rm -rf $(BANK)/floorplan
	mkdir -p $(BANK)/floorplan
	cp $(BANK)/synth/rob_bank.v $(BANK)/floorplan/1_2_yosys.v
	cp $(BANK_SDC) $(BANK)/floorplan/1_2_yosys.sdc
	NETLIST=$(BANK)/floorplan/1_2_yosys.v DIE_MK=$(BANK)/floorplan/die.mk PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(call pnr_script,$(BANK_FLOW)/die_area.tcl,$(BANK)/floorplan/die_area.log)
	$(call BANK_ORFS,floorplan) do-1_synth do-floorplan
	STAGE_DB=$(BANK)/floorplan/2_floorplan.odb STAGE_DEF=$(BANK)/floorplan/2_floorplan.def LIBS="$(SS_LIBS) $(LIB_DIR)/fakeregfile_128x64.lib" \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(call pnr_script,$(BANK_FLOW)/write_def.tcl,$(BANK)/floorplan/write_def.log)

place-rob_bank: floorplan-rob_bank
	$(STAMP) $(BANK)/place/stage.sha256 --word "$(PNR_VERSION) $(DONT_USE)" \
	  $(BANK)/floorplan/2_floorplan.odb $(BANK)/floorplan/2_floorplan.sdc $(BANK_SDC) $(BANK_FLOW_FILES) $(BANK_FLOW)/report_placed.tcl \
	  -- $(MAKE) --no-print-directory run-place-rob_bank

.PHONY: run-place-rob_bank
run-place-rob_bank:
	rm -rf $(BANK)/place
	mkdir -p $(BANK)/place
	cp $(BANK)/floorplan/2_floorplan.odb $(BANK)/floorplan/2_floorplan.sdc $(BANK)/place/
	$(call BANK_ORFS,place) do-place
	STAGE_DB=$(BANK)/place/3_place.odb STAGE_DEF=$(BANK)/place/3_place.def LIBS="$(SS_LIBS) $(LIB_DIR)/fakeregfile_128x64.lib" \
	  SDC=$(BANK_SDC) REPORTS=$(BANK)/place/reports PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(call pnr_script,$(BANK_FLOW)/report_placed.tcl,$(BANK)/place/report_placed.log)
	$(MAKE) --no-print-directory image-rob_bank

# Picture of the placed partition, drawn by OpenROAD from the DEF
.PHONY: image-rob_bank
image-rob_bank:
	cd $(BANK)/place && QT_QPA_PLATFORM=offscreen DEF=$(BANK)/place/3_place.def IMAGE=$(BANK)/rob_bank_placed.png \
	  PLATFORM_DIR=$(PLATFORM_DIR) openroad -no_init -exit $(BANK_FLOW)/image.tcl > image.log 2>&1 || { tail -20 image.log; exit 1; }

# Timing views and LEF of the placed partition, one corner a session
ABSTRACT_CORNERS := SS TT FF
abstract-rob_bank: place-rob_bank
	$(STAMP) $(BANK)/abstract/stage.sha256 --word "$(PNR_VERSION)" \
	  $(BANK)/place/3_place.odb $(BANK_SDC) $(BANK_FLOW)/abstract.tcl -- $(MAKE) --no-print-directory run-abstract-rob_bank

.PHONY: run-abstract-rob_bank
run-abstract-rob_bank:
	rm -rf $(BANK)/abstract
	mkdir -p $(BANK)/abstract
	for corner in $(ABSTRACT_CORNERS); do \
	  CORNER=$$corner LIBS="$$(ls $(foreach vt,$(VT_TAGS),$(LIB_DIR)/asap7sc7p5t_*_$(vt)_$${corner}_nldm_2*.lib*) | grep -v _250407) $(LIB_DIR)/fakeregfile_128x64.lib" \
	    STAGE_DB=$(BANK)/place/3_place.odb SDC=$(BANK_SDC) OUT=$(BANK)/abstract PLATFORM_DIR=$(PLATFORM_DIR) SDC_PORT_DRIVERS=0 \
	    $(PNR_RUN) $(BANK_FLOW)/abstract.tcl > $(BANK)/abstract/abstract_$$corner.log 2>&1 \
	    || { tail -20 $(BANK)/abstract/abstract_$$corner.log; exit 1; }; \
	done
	ls -l $(BANK)/abstract

# Checks of the placed partition in every mode
CHECK_MODES := flow func mbist shift capture
.PHONY: check-rob_bank
check-rob_bank:
	for mode in $(CHECK_MODES); do \
	  MODE=$$mode STAGE_DB=$(BANK)/place/3_place.odb SDC=$(BANK_SDC) LIBS="$(SS_LIBS) $(LIB_DIR)/fakeregfile_128x64.lib" \
	    PLATFORM_DIR=$(PLATFORM_DIR) $(PNR_RUN) $(BANK_FLOW)/check_layout.tcl \
	    > $(BANK)/place/check_$$mode.log 2>&1 || { tail -30 $(BANK)/place/check_$$mode.log; exit 1; }; \
	  if grep -E "$(SDC_NO_MATCH)" $(BANK)/place/check_$$mode.log; then echo "check_layout $$mode: a constraint matches nothing"; exit 1; fi; \
	  tail -1 $(BANK)/place/check_$$mode.log; \
	done

.PHONY: ci-flow
ci-flow: place-rob_bank
	$(MAKE) --no-print-directory check-rob_bank

# Top level, with rob_bank as a black box timed by its SS view
TOP := $(BUILD)/moorea_rob
TOP_SDC := $(ROOT)/constraints/moorea_rob.sdc
BANK_SS_LIB := $(BANK)/abstract/rob_bank_SS.lib

.PHONY: synth-moorea_rob
synth-moorea_rob: abstract-rob_bank
	$(STAMP) $(TOP)/synth/stage.sha256 --word "$(SYNTHESIS_VERSION) $(SYNTH_DONT_USE)" \
	  $(RTL_FILES) $(TOP_SDC) $(SYNTH_SCRIPT) $(SYNTH_LIBS) $(BANK_SS_LIB) -- $(MAKE) --no-print-directory run-synth-moorea_rob

.PHONY: run-synth-moorea_rob
run-synth-moorea_rob:
	$(call synthesize,moorea_rob,$(TOP)/synth,$(TOP_SDC),$(RTL_FILES),rob_bank,$(BANK_SS_LIB))
	$(PYTHON) flow/cell_count.py $(TOP)/synth/moorea_rob.v $(TOP)/synth/cell_usage.rpt | tee $(TOP)/synth/cell_count.txt

# Top-level layout targets
-include flow/moorea_rob/flow.mk
