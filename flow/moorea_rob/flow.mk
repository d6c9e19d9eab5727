# Top-level layout targets of moorea_rob, included by the root Makefile

TOP_FLOW := $(ROOT)/flow/moorea_rob
TOP_WORK := $(TOP)/work
TOP_RESULTS := $(TOP_WORK)/results/asap7/moorea_rob/base
TOP_REPORTS := $(TOP_WORK)/reports/asap7/moorea_rob/base
TOP_NETLIST ?= $(TOP)/synth/moorea_rob.v
TOP_BANK_LEF ?= $(BANK)/abstract/rob_bank.lef
TOP_FLOW_FILES := $(TOP_FLOW)/config.mk $(TOP_FLOW)/outline.py $(TOP_FLOW)/scan_swap.tcl $(TOP_FLOW)/macro_place.tcl \
  $(TOP_FLOW)/pins.tcl $(TOP_FLOW)/regions.tcl $(TOP_FLOW)/pdn.tcl $(TOP_FLOW)/placed_report.tcl
TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TOP_FLOW)/config.mk \
  $(ORFS_TOOL_VARS) DONT_USE_CELLS="$(DONT_USE)" WORK_HOME=$(TOP_WORK) \
  BANK_LEF=$(TOP_BANK_LEF) BANK_LIB_SLOW=$(BANK_SS_LIB) SDC_FILE=$(TOP_SDC)

.PHONY: floorplan-moorea_rob place-moorea_rob run-floorplan-moorea_rob run-place-moorea_rob image-moorea_rob check-floorplan

floorplan-moorea_rob: synth-moorea_rob
	$(MAKE) --no-print-directory run-floorplan-moorea_rob

place-moorea_rob: synth-moorea_rob
	$(STAMP) $(TOP)/place/stage.sha256 --word "$(PNR_VERSION) $(DONT_USE)" \
	  $(TOP_NETLIST) $(TOP_SDC) $(TOP_BANK_LEF) $(BANK_SS_LIB) $(TOP_FLOW_FILES) \
	  -- $(MAKE) --no-print-directory run-place-moorea_rob

# The netlist and SDC go in as the flow's synthesis results, so the flow starts from them
.PHONY: top-flow-inputs
top-flow-inputs:
	rm -rf $(TOP_WORK)
	mkdir -p $(TOP_RESULTS) $(TOP)/place
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc

run-floorplan-moorea_rob: top-flow-inputs
	$(TOP_ORFS) do-1_synth do-floorplan

run-place-moorea_rob: top-flow-inputs
	/usr/bin/time -f "%e s" -o $(TOP)/place/run.time $(TOP_ORFS) do-1_synth do-floorplan do-place
	cp $(TOP_RESULTS)/3_place.def $(TOP_REPORTS)/3_placed_timing.rpt $(TOP)/place/
	head -2 $(TOP)/place/3_placed_timing.rpt
	$(MAKE) --no-print-directory image-moorea_rob

# Picture of the placed top, drawn by OpenROAD from the DEF
image-moorea_rob:
	cd $(TOP)/place && QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TOP)/place/3_place.def PICTURE_PNG=$(TOP)/moorea_rob_placed.png \
	  BANK_LEF=$(TOP_BANK_LEF) openroad -no_init -exit $(TOP_FLOW)/picture.tcl > image.log 2>&1 || { tail -20 image.log; exit 1; }
	convert $(TOP)/moorea_rob_placed.png -resize 600x600 $(TOP)/moorea_rob_placed.png

# Floorplan and scan targets of both levels
check-floorplan:
	$(PYTHON) scripts/check_floorplan.py --top-def $(TOP)/place/3_place.def \
	  --partition-def $(BANK)/place/3_place.def --partition-floorplan-def $(BANK)/floorplan/2_floorplan.def \
	  --lef "$(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef" --lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
	  --lef $(TOP_BANK_LEF)
