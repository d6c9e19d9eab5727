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

# Speed grade
# GRADE is empty for the 937.5 MHz grade and 1066 for the 1,066.7 MHz grade. Each grade builds in
# folders of its own (build/rob_bank, build/rob_bank_1066 and so on) and is signed off by
# signoff/rob_bank$(GRADE_SUFFIX).toml and signoff/moorea_rob$(GRADE_SUFFIX).toml. Both SDCs
# take the core clock's period from CLK_PERIOD_PS, which every step gets from here. Each SRAM
# counts in the drop analysis with at least 3 mW at 937.5 MHz, scaled with the access rate.
# TOP_GRID is the top's M7 strap pitch and M8 and M9 strap width in um (flow/moorea_rob/pdn.tcl).
GRADE ?=
GRADE_1066_PERIOD_NS := 0.9375
ifeq ($(GRADE),)
GRADE_SUFFIX :=
CLK_PERIOD_PS := 1066.7
CLK_PERIOD_NS := 1.0667
SRAM_MIN_MW := 3.0
TOP_GRID := 5.4 1.9
else ifeq ($(GRADE),1066)
GRADE_SUFFIX := _1066
CLK_PERIOD_PS := 937.5
CLK_PERIOD_NS := $(GRADE_1066_PERIOD_NS)
SRAM_MIN_MW := 3.41
TOP_GRID := 2.7 2.0
else
$(error GRADE is empty (937.5 MHz) or 1066 (1,066.7 MHz), not '$(GRADE)')
endif
export CLK_PERIOD_PS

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
# The partition takes the thin cells (*xp*) as well. The platform keeps them out to ease
# congestion, but in the partition they route clean and take about 4 points of its core off
# the netlist, which its utilization target needs (runs/2026-12-21_rob_bank_area.rst).
# The thin AOI3 and OAI3 cells stay out. Synthesis ties two of their pins to one net, which the
# router's timer takes as switching together, and their early delay at FF then goes below 0,
# which the simulator clamps (runs/2026-12-21_negative_delays.rst).
NEGATIVE_DELAY_DONT_USE := AOI3*xp*_ASAP7* OAI3*xp*_ASAP7*
BANK_DONT_USE := $(filter-out *xp*_ASAP7*,$(DONT_USE)) $(NEGATIVE_DELAY_DONT_USE)

include tools/tools.mk

.PHONY: help
help:
	@echo "targets: lint synth-rob_bank floorplan-rob_bank place-rob_bank stitch-rob_bank cts-rob_bank route-rob_bank"
	@echo "         final-rob_bank abstract-rob_bank signoff-rob_bank synth-moorea_rob ci-flow"
	@echo "         handoff run-handoff handoff-readback"
	@echo "         any of them with GRADE=1066 for the 1,066.7 MHz speed grade"

# Lint
.PHONY: lint
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-SPECIFYIGN --top-module moorea_rob flow/lint.vlt \
	  $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v macros/fakeregfile_128x64.sv $(RTL_FILES)

# rob_bank
BANK := $(BUILD)/rob_bank$(GRADE_SUFFIX)
BANK_FLOW := $(ROOT)/flow/rob_bank
BANK_SDC := $(ROOT)/constraints/rob_bank.sdc
BANK_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(BANK_FLOW)/config.mk \
  $(ORFS_TOOL_VARS) DONT_USE_CELLS="$(BANK_DONT_USE)" WORK_HOME=$(BANK)/work \
  RESULTS_DIR=$(BANK)/$(1) LOG_DIR=$(BANK)/$(1)/logs REPORTS_DIR=$(BANK)/$(1)/reports OBJECTS_DIR=$(BANK)/work/objects
BANK_FLOW_FILES := $(BANK_FLOW)/config.mk $(BANK_FLOW)/die_area.tcl $(BANK_FLOW)/scan_swap.tcl $(BANK_FLOW)/pins.tcl \
  $(BANK_FLOW)/macros.tcl $(BANK_FLOW)/tapcell.tcl $(BANK_FLOW)/pdn.tcl $(ROOT)/flow/floorplan_dont_use.tcl $(ROOT)/flow/parasitics.tcl

.PHONY: synth-rob_bank floorplan-rob_bank place-rob_bank abstract-rob_bank
synth-rob_bank:
	$(STAMP) $(BANK)/synth/stage.sha256 --word "$(SYNTHESIS_VERSION) $(CLK_PERIOD_PS) $(BANK_DONT_USE)" \
	  $(BANK_RTL_FILES) $(BANK_SDC) $(SYNTH_SCRIPT) $(SYNTH_LIBS) -- $(MAKE) --no-print-directory run-synth-rob_bank

.PHONY: run-synth-rob_bank
run-synth-rob_bank: SYNTH_DONT_USE := $(BANK_DONT_USE)
run-synth-rob_bank:
	$(call synthesize,rob_bank,$(BANK)/synth,$(BANK_SDC),$(BANK_RTL_FILES),)
	$(PYTHON) flow/cell_count.py $(BANK)/synth/rob_bank.v $(BANK)/synth/cell_usage.rpt | tee $(BANK)/synth/cell_count.txt

floorplan-rob_bank: synth-rob_bank
	$(STAMP) $(BANK)/floorplan/stage.sha256 --word "$(PNR_VERSION) $(CLK_PERIOD_PS) $(BANK_DONT_USE)" \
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
	$(STAMP) $(BANK)/place/stage.sha256 --word "$(PNR_VERSION) $(CLK_PERIOD_PS) $(BANK_DONT_USE)" \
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

# Picture of the partition, drawn by OpenROAD from the DEF
IMAGE_DEF ?= $(BANK)/place/3_place.def
IMAGE_PNG ?= $(BANK)/rob_bank_placed.png
IMAGE_RESOLUTION ?= 0.05
.PHONY: image-rob_bank
image-rob_bank:
	cd $(dir $(IMAGE_DEF)) && QT_QPA_PLATFORM=offscreen DEF=$(IMAGE_DEF) IMAGE=$(IMAGE_PNG) RESOLUTION=$(IMAGE_RESOLUTION) \
	  PLATFORM_DIR=$(PLATFORM_DIR) openroad -no_init -exit $(BANK_FLOW)/image.tcl > image.log 2>&1 || { tail -20 image.log; exit 1; }

# Libraries of each corner, for reports and views
corner_lib_files = $(shell ls $(call corner_libs,$(1)) | grep -v _250407) $(LIB_DIR)/fakeregfile_128x64.lib
BANK_REPORT = WC_LIBS="$(call corner_lib_files,SS)" BC_LIBS="$(call corner_lib_files,FF)" SDC=$(BANK_SDC) PLATFORM_DIR=$(PLATFORM_DIR)
# From the clock tree on, every stage times SS and FF together.
BANK_CORNER_NAMES := WC BC
# Scan flops are in by then, so repair may size them, and no plain flop comes back.
LAYOUT_DONT_USE := $(filter-out SDF*,$(BANK_DONT_USE)) DFF*
BANK_CORNERS := CORNERS="$(BANK_CORNER_NAMES)" DONT_USE_CELLS="$(LAYOUT_DONT_USE)"

# Spare cell sets, placed among the logic before the chains and the tree
# Each set reaches every synthesized cell within SPARE_RADIUS um of its farthest cell, which leaves
# 1.5 um of the 15 um that the ECOs may ask for to legalization. The likeliest ECO logic is
# reached by two sets: here the completion window, the writeback registers and the exception logic.
SPARE_FILES := $(ROOT)/flow/spares_plan.py $(ROOT)/flow/spares.tcl
SPARE_RADIUS := 13.5
SPARE_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef
BANK_SPARE_PRIORITY := u_window g_writeback writeback_valid u_exception
.PHONY: spares-rob_bank run-spares-rob_bank
spares-rob_bank: place-rob_bank
	$(STAMP) $(BANK)/spares/stage.sha256 --word "$(PNR_VERSION) $(SPARE_RADIUS) $(BANK_SPARE_PRIORITY)" \
	  $(BANK)/place/3_place.odb $(BANK)/place/3_place.def $(BANK)/synth/rob_bank.v $(SPARE_FILES) \
	  -- $(MAKE) --no-print-directory run-spares-rob_bank

run-spares-rob_bank:
	rm -rf $(BANK)/spares
	mkdir -p $(BANK)/spares
	$(PYTHON) flow/spares_plan.py --def $(BANK)/place/3_place.def --netlist $(BANK)/synth/rob_bank.v --level rob_bank \
	  --lef "$(SPARE_LEFS)" $(addprefix --priority ,$(BANK_SPARE_PRIORITY)) --radius $(SPARE_RADIUS) \
	  --plan $(BANK)/spares/plan.tsv | tee $(BANK)/spares/plan.log
	STAGE_DB=$(BANK)/place/3_place.odb SPARE_PLAN=$(BANK)/spares/plan.tsv STAGE_DB_OUT=$(BANK)/spares/3_spares.odb \
	  STAGE_DEF_OUT=$(BANK)/spares/3_spares.def $(call pnr_script,$(ROOT)/flow/spares.tcl,$(BANK)/spares/spares.log)
	grep "^spares: [0-9w]" $(BANK)/spares/spares.log

# Scan chains, stitched in placement order
.PHONY: stitch-rob_bank run-stitch-rob_bank
stitch-rob_bank: spares-rob_bank
	$(STAMP) $(BANK)/stitch/stage.sha256 --word "$(PNR_VERSION) $(CLK_PERIOD_PS)" \
	  $(BANK)/spares/3_spares.odb $(BANK_FLOW)/scan_stitch.tcl -- $(MAKE) --no-print-directory run-stitch-rob_bank

run-stitch-rob_bank:
	rm -rf $(BANK)/stitch $(BANK)/scan
	mkdir -p $(BANK)/stitch
	STAGE_DB=$(BANK)/spares/3_spares.odb STAGE_DB_OUT=$(BANK)/stitch/3_stitch.odb STAGE_DEF_OUT=$(BANK)/stitch/3_stitch.def \
	  CHAINS_JSON=$(BANK)/scan/chains.json $(call pnr_script,$(BANK_FLOW)/scan_stitch.tcl,$(BANK)/stitch/stitch.log)
	grep -E "^segment|^scan_stitch" $(BANK)/stitch/stitch.log

# Clock tree and timing repair at both corners
BANK_CTS_FILES := $(BANK_FLOW_FILES) $(BANK_FLOW)/cts_pre.tcl $(BANK_FLOW)/cts_post.tcl $(BANK_FLOW)/report_stage.tcl
.PHONY: cts-rob_bank run-cts-rob_bank
cts-rob_bank: stitch-rob_bank
	$(STAMP) $(BANK)/cts/stage.sha256 --word "$(PNR_VERSION) $(CLK_PERIOD_PS) $(LAYOUT_DONT_USE) $(BANK_CORNER_NAMES)" \
	  $(BANK)/stitch/3_stitch.odb $(BANK)/place/3_place.sdc $(BANK_SDC) $(BANK_CTS_FILES) \
	  -- $(MAKE) --no-print-directory run-cts-rob_bank

run-cts-rob_bank:
	rm -rf $(BANK)/cts
	mkdir -p $(BANK)/cts
	cp $(BANK)/stitch/3_stitch.odb $(BANK)/cts/3_place.odb
	cp $(BANK)/place/3_place.sdc $(BANK)/cts/3_place.sdc
	$(call BANK_ORFS,cts) $(BANK_CORNERS) do-cts
	STAGE_DB=$(BANK)/cts/4_cts.odb REPORTS=$(BANK)/cts/reports $(BANK_REPORT) \
	  $(call pnr_script,$(BANK_FLOW)/report_stage.tcl,$(BANK)/cts/report_stage.log)
	cat $(BANK)/cts/reports/summary.txt

# Global and detailed routing, filler cells
.PHONY: route-rob_bank run-route-rob_bank
route-rob_bank: cts-rob_bank
	$(STAMP) $(BANK)/route/stage.sha256 --word "$(PNR_VERSION) $(CLK_PERIOD_PS) $(LAYOUT_DONT_USE) $(BANK_CORNER_NAMES)" \
	  $(BANK)/cts/4_cts.odb $(BANK)/cts/4_cts.sdc $(BANK_CTS_FILES) $(BANK_FLOW)/sram_access.tcl $(BANK_FLOW)/global_route_pre.tcl \
	  -- $(MAKE) --no-print-directory run-route-rob_bank

run-route-rob_bank:
	rm -rf $(BANK)/route
	mkdir -p $(BANK)/route
	cp $(BANK)/cts/4_cts.odb $(BANK)/cts/4_cts.sdc $(BANK)/route/
	$(call BANK_ORFS,route) $(BANK_CORNERS) do-route
	grep -h -E "GRT-0096|overflow|Total wire length" $(BANK)/route/logs/5_1_grt.log | tail -4 || true
	grep -h -E "Number of violations" $(BANK)/route/logs/5_2_route.log | tail -1 || true

# Final database, DEF, netlist, parasitics and GDS, then the views
BANK_FINAL := $(BANK)/final
.PHONY: final-rob_bank run-final-rob_bank
final-rob_bank: route-rob_bank
	$(STAMP) $(BANK_FINAL)/stage.sha256 --word "$(PNR_VERSION) $(CLK_PERIOD_PS) $(LAYOUT_DONT_USE) $(BANK_CORNER_NAMES)" \
	  $(BANK)/route/5_route.odb $(BANK)/route/5_route.sdc $(BANK_FLOW)/config.mk $(ROOT)/flow/parasitics.tcl $(BANK_FLOW)/report_stage.tcl \
	  $(BANK_FLOW)/scan_trace.tcl -- $(MAKE) --no-print-directory run-final-rob_bank
	$(STAMP) $(BANK)/abstract/stage.sha256 --word "$(PNR_VERSION) $(CLK_PERIOD_PS)" \
	  $(BANK_FINAL)/rob_bank.odb $(BANK_FINAL)/rob_bank.spef $(BANK_SDC) $(BANK_FLOW)/abstract.tcl \
	  -- $(MAKE) --no-print-directory run-abstract-rob_bank

run-final-rob_bank:
	rm -rf $(BANK_FINAL)
	mkdir -p $(BANK_FINAL)
	cp $(BANK)/route/5_route.odb $(BANK)/route/5_route.sdc $(BANK_FINAL)/
	$(call BANK_ORFS,final) $(BANK_CORNERS) do-finish
	$(call BANK_ORFS,final) do-gds
	for kind in odb def v spef gds sdc; do cp $(BANK_FINAL)/6_final.$$kind $(BANK_FINAL)/rob_bank.$$kind; done
	STAGE_DB=$(BANK_FINAL)/rob_bank.odb CHAINS_JSON=$(BANK)/scan/chains.json \
	  $(call pnr_script,$(BANK_FLOW)/scan_trace.tcl,$(BANK_FINAL)/scan_trace.log)
	grep "^segment" $(BANK_FINAL)/scan_trace.log
	STAGE_DB=$(BANK_FINAL)/rob_bank.odb SPEF=$(BANK_FINAL)/rob_bank.spef REPORTS=$(BANK_FINAL)/reports $(BANK_REPORT) \
	  $(call pnr_script,$(BANK_FLOW)/report_stage.tcl,$(BANK_FINAL)/report_stage.log)
	cat $(BANK_FINAL)/reports/summary.txt
	$(MAKE) --no-print-directory image-rob_bank IMAGE_DEF=$(BANK_FINAL)/rob_bank.def IMAGE_PNG=$(BANK)/rob_bank_routed.png \
	  IMAGE_RESOLUTION=0.18

# Timing views and LEF of the routed partition, one corner a session
ABSTRACT_CORNERS := SS TT FF
.PHONY: abstract-rob_bank run-abstract-rob_bank
abstract-rob_bank: final-rob_bank

run-abstract-rob_bank:
	rm -rf $(BANK)/abstract
	mkdir -p $(BANK)/abstract
	for corner in $(ABSTRACT_CORNERS); do \
	  CORNER=$$corner LIBS="$$(ls $(foreach vt,$(VT_TAGS),$(LIB_DIR)/asap7sc7p5t_*_$(vt)_$${corner}_nldm_2*.lib*) | grep -v _250407) $(LIB_DIR)/fakeregfile_128x64.lib" \
	    STAGE_DB=$(BANK_FINAL)/rob_bank.odb SPEF=$(BANK_FINAL)/rob_bank.spef SDC=$(BANK_SDC) OUT=$(BANK)/abstract \
	    PLATFORM_DIR=$(PLATFORM_DIR) SDC_PORT_DRIVERS=0 \
	    $(PNR_RUN) $(BANK_FLOW)/abstract.tcl > $(BANK)/abstract/abstract_$$corner.log 2>&1 \
	    || { tail -20 $(BANK)/abstract/abstract_$$corner.log; exit 1; }; \
	done
	ls -l $(BANK)/abstract

# Sign-off of the routed partition
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the run.
SIGNOFF_FLAGS ?=
.PHONY: signoff-rob_bank
signoff-rob_bank: final-rob_bank
	signoff run signoff/rob_bank$(GRADE_SUFFIX).toml -j $(TOOL_THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/rob_bank$(GRADE_SUFFIX)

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
TOP := $(BUILD)/moorea_rob$(GRADE_SUFFIX)
TOP_SDC := $(ROOT)/constraints/moorea_rob.sdc
BANK_SS_LIB := $(BANK)/abstract/rob_bank_SS.lib

.PHONY: synth-moorea_rob
synth-moorea_rob: abstract-rob_bank
	$(STAMP) $(TOP)/synth/stage.sha256 --word "$(SYNTHESIS_VERSION) $(CLK_PERIOD_PS) $(SYNTH_DONT_USE)" \
	  $(RTL_FILES) $(TOP_SDC) $(SYNTH_SCRIPT) $(SYNTH_LIBS) $(BANK_SS_LIB) -- $(MAKE) --no-print-directory run-synth-moorea_rob

.PHONY: run-synth-moorea_rob
run-synth-moorea_rob:
	$(call synthesize,moorea_rob,$(TOP)/synth,$(TOP_SDC),$(RTL_FILES),rob_bank,$(BANK_SS_LIB))
	$(PYTHON) flow/cell_count.py $(TOP)/synth/moorea_rob.v $(TOP)/synth/cell_usage.rpt | tee $(TOP)/synth/cell_count.txt

# Top-level layout targets
-include flow/moorea_rob/flow.mk

# Project checks and continuous integration
include flow/checks.mk
include flow/ci.mk

# Views for the chip and their read-back
include flow/handoff.mk

# Revision 2 of the top by a metal-only change, and its masks against the release
include flow/eco.mk
include flow/masks.mk

# The top's clock schedule moved either way, with its hold-cell count and flat timing
include flow/schedule.mk
