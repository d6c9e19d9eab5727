# Top-level layout targets of moorea_rob, included by the root Makefile

TOP_FLOW := $(ROOT)/flow/moorea_rob
TOP_WORK := $(TOP)/work
TOP_RESULTS := $(TOP_WORK)/results/asap7/moorea_rob/base
TOP_REPORTS := $(TOP_WORK)/reports/asap7/moorea_rob/base
TOP_NETLIST ?= $(TOP)/synth/moorea_rob.v
TOP_BANK_LEF ?= $(BANK)/abstract/rob_bank.lef
TOP_FLOW_FILES := $(TOP_FLOW)/config.mk $(ROOT)/flow/parasitics.tcl $(TOP_FLOW)/outline.py $(TOP_FLOW)/scan_swap.tcl $(TOP_FLOW)/macro_place.tcl \
  $(TOP_FLOW)/pins.tcl $(TOP_FLOW)/regions.tcl $(TOP_FLOW)/pdn.tcl $(TOP_FLOW)/placed_report.tcl $(ROOT)/flow/floorplan_dont_use.tcl
TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TOP_FLOW)/config.mk \
  $(ORFS_TOOL_VARS) DONT_USE_CELLS="$(DONT_USE)" WORK_HOME=$(TOP_WORK) \
  BANK_LEF=$(TOP_BANK_LEF) BANK_LIB_SLOW=$(BANK_SS_LIB) BANK_LIB_FAST=$(TOP_BANK_LIB_FAST) BANK_GDS=$(TOP_BANK_GDS) \
  SDC_FILE=$(TOP_SDC) TOP_GRID_M7_PITCH=$(word 1,$(TOP_GRID)) TOP_GRID_UPPER_WIDTH=$(word 2,$(TOP_GRID))

.PHONY: floorplan-moorea_rob place-moorea_rob run-floorplan-moorea_rob run-place-moorea_rob image-moorea_rob check-floorplan

floorplan-moorea_rob: synth-moorea_rob
	$(MAKE) --no-print-directory run-floorplan-moorea_rob

place-moorea_rob: synth-moorea_rob
	$(STAMP) $(TOP)/place/stage.sha256 --word "$(PNR_VERSION) $(CLK_PERIOD_PS) $(DONT_USE) $(TOP_GRID)" \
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

# Scan stitching, clock tree, routing and final views of the top. Each stage starts from a copy
# of the last one's database in its own folder, and runs again only when its inputs change.
TOP_STITCH := $(TOP)/stitch
TOP_CTS := $(TOP)/cts
TOP_ROUTE := $(TOP)/route
TOP_FINAL := $(TOP)/final
TOP_BANK_LIB_FAST ?= $(BANK)/abstract/rob_bank_FF.lib
TOP_BANK_GDS ?= $(BANK)/final/rob_bank.gds
# The partition's mean clock arrival at its registers at FF from its timing-view session, as transition:mean pairs by the
# transition at its clock pin, and the margin over its hold budgets that the top's repair asks for beyond its own hold
# margin (flow/moorea_rob/partition_hold.tcl)
BANK_CLOCK_MEAN_FILE = $(BANK)/abstract/rob_bank_FF.clock_mean
BANK_CLOCK_MEAN_FF = $(shell awk '$$1 == "clock_mean_at_transition_ps" {printf "%s%s:%s", sep, $$2, $$3; sep = ","}' \
  $(BANK_CLOCK_MEAN_FILE))
BANK_HOLD_BUDGET_MARGIN := 0
BANK_CLOCK_MEAN_SS_FILE = $(BANK)/abstract/rob_bank_SS.clock_mean
BANK_CLOCK_MEAN_SS = $(shell awk '$$1 == "clock_mean_at_transition_ps" {printf "%s%s:%s", sep, $$2, $$3; sep = ","}' \
  $(BANK_CLOCK_MEAN_SS_FILE))
# Segment lengths of the stitched partition, which the top segments make up for
TOP_BANK_CHAINS ?= $(wildcard $(BANK)/scan/chains.json)
TOP_STAGE = $(TOP_ORFS) MOOREA_ROB_SDC=$(TOP_SDC) BANK_SDC_FILE=$(BANK_SDC) BANK_CLOCK_MEAN_FF=$(BANK_CLOCK_MEAN_FF) \
  BANK_CLOCK_MEAN_SS=$(BANK_CLOCK_MEAN_SS) \
  BANK_HOLD_BUDGET_MARGIN=$(BANK_HOLD_BUDGET_MARGIN) \
  RESULTS_DIR=$(1) LOG_DIR=$(1)/logs REPORTS_DIR=$(1)/reports OBJECTS_DIR=$(1)/objects
TOP_STAGE_REPORT = STAGE_DB=$(1) STAGE_SPEF=$(2) SDC=$(TOP_SDC) BANK_LIB_SLOW=$(BANK_SS_LIB) BANK_LIB_FAST=$(TOP_BANK_LIB_FAST) \
  BANK_CLOCK_MEAN_SS=$(BANK_CLOCK_MEAN_SS) BANK_CLOCK_MEAN_FF=$(BANK_CLOCK_MEAN_FF) \
  PLATFORM_DIR=$(PLATFORM_DIR) $(call pnr_script,$(TOP_FLOW)/stage_report.tcl,$(3))

.PHONY: stitch-moorea_rob cts-moorea_rob route-moorea_rob final-moorea_rob signoff-moorea_rob
.PHONY: run-stitch-moorea_rob run-cts-moorea_rob run-route-moorea_rob run-final-moorea_rob image-moorea_rob-routed

# Spare cell sets among the top's logic, before the chains and the tree (see the partition's
# stage in the root Makefile). The gather and retire logic, the counters and the AHB registers
# are covered twice. The scan plan moves a flop or two across the long hop beyond u_bank1, so
# its moves are made first and the sets are planned around the flops where they end up.
TOP_SPARES := $(TOP)/spares
TOP_SPARE_PRIORITY := u_retire u_counters u_ahb
.PHONY: spares-moorea_rob run-spares-moorea_rob
spares-moorea_rob: place-moorea_rob
	$(STAMP) $(TOP_SPARES)/stage.sha256 --word "$(PNR_VERSION) $(SPARE_RADIUS) $(TOP_SPARE_PRIORITY)" \
	  $(TOP_RESULTS)/3_place.odb $(TOP)/place/3_place.def $(TOP_NETLIST) $(SPARE_FILES) $(TOP_BANK_LEF) $(TOP_FLOW)/stitch.tcl \
	  $(TOP_FLOW)/scan_plan.py $(TOP_FLOW)/outline.py $(TOP_BANK_CHAINS) -- $(MAKE) --no-print-directory run-spares-moorea_rob

run-spares-moorea_rob:
	rm -rf $(TOP_SPARES)
	mkdir -p $(TOP_SPARES)
	mkdir -p $(TOP_SPARES)/moves
	PLACED_DB=$(TOP_RESULTS)/3_place.odb STITCH_DIR=$(TOP_SPARES)/moves CHAINS_JSON=$(TOP_SPARES)/moves/chains.json \
	  PARTITION_CHAINS=$(TOP_BANK_CHAINS) MOOREA_ROB_FLOW=$(TOP_FLOW) BANK_LEF=$(TOP_BANK_LEF) STITCH_MOVES_ONLY=1 \
	  $(call pnr_script,$(TOP_FLOW)/stitch.tcl,$(TOP_SPARES)/moves/stitch.log)
	grep "^-	move" $(TOP_SPARES)/moves/plan.tsv || true
	$(PYTHON) flow/spares_plan.py --def $(TOP_SPARES)/moves/3_moved.def --netlist $(TOP_NETLIST) --level moorea_rob \
	  --lef "$(SPARE_LEFS)" $(addprefix --priority ,$(TOP_SPARE_PRIORITY)) --radius $(SPARE_RADIUS) \
	  --plan $(TOP_SPARES)/plan.tsv | tee $(TOP_SPARES)/plan.log
	STAGE_DB=$(TOP_SPARES)/moves/3_moved.odb SPARE_PLAN=$(TOP_SPARES)/plan.tsv STAGE_DB_OUT=$(TOP_SPARES)/3_spares.odb \
	  STAGE_DEF_OUT=$(TOP_SPARES)/3_spares.def $(call pnr_script,$(ROOT)/flow/spares.tcl,$(TOP_SPARES)/spares.log)
	grep "^spares: [0-9w]" $(TOP_SPARES)/spares.log

stitch-moorea_rob: spares-moorea_rob
	$(STAMP) $(TOP_STITCH)/stage.sha256 --word "$(PNR_VERSION) $(CLK_PERIOD_PS)" \
	  $(TOP_SPARES)/3_spares.odb $(TOP_RESULTS)/3_place.sdc $(TOP_BANK_LEF) $(TOP_FLOW)/stitch.tcl $(TOP_FLOW)/scan_plan.py \
	  $(TOP_FLOW)/outline.py $(TOP_BANK_CHAINS) -- $(MAKE) --no-print-directory run-stitch-moorea_rob

# Chains by placement after global placement, lockup latches and scan_out flops, and chains.json
# for the shift simulation and the floorplan check
run-stitch-moorea_rob:
	rm -rf $(TOP_STITCH) $(TOP)/scan
	mkdir -p $(TOP_STITCH) $(TOP)/scan
	PLACED_DB=$(TOP_SPARES)/3_spares.odb STITCH_DIR=$(TOP_STITCH) CHAINS_JSON=$(TOP)/scan/chains.json PARTITION_CHAINS=$(TOP_BANK_CHAINS) \
	  MOOREA_ROB_FLOW=$(TOP_FLOW) BANK_LEF=$(TOP_BANK_LEF) $(call pnr_script,$(TOP_FLOW)/stitch.tcl,$(TOP_STITCH)/stitch.log)
	cp $(TOP_RESULTS)/3_place.sdc $(TOP_STITCH)/3_stitch.sdc
	grep "^scan plan\|^stitch" $(TOP_STITCH)/stitch.log

cts-moorea_rob: stitch-moorea_rob
	$(STAMP) $(TOP_CTS)/stage.sha256 --word "$(PNR_VERSION) $(CLK_PERIOD_PS) $(DONT_USE) $(TOP_SHIFT_HOLD_MARGIN) $(BANK_HOLD_BUDGET_MARGIN) $(TOP_SCHEDULE_SHIFT)" \
	  $(TOP_STITCH)/3_stitch.odb $(TOP_STITCH)/3_stitch.sdc $(TOP_SDC) $(BANK_SS_LIB) $(TOP_BANK_LIB_FAST) \
	  $(TOP_FLOW)/config.mk $(ROOT)/flow/parasitics.tcl $(TOP_FLOW)/cts_post.tcl $(TOP_FLOW)/shift_hold.tcl \
	  $(TOP_FLOW)/stage_report.tcl $(TOP_FLOW)/libraries.tcl $(TOP_FLOW)/partition_hold.tcl $(BANK_SDC) $(BANK_CLOCK_MEAN_FILE) \
	  $(BANK_CLOCK_MEAN_SS_FILE) $(TOP_FLOW)/clock_schedule.tcl $(TOP_FLOW)/final_reference.tcl $(TOP_FLOW)/port_references.tcl \
	  -- $(MAKE) --no-print-directory run-cts-moorea_rob

# Clock schedule
# The partition SDC's clock_schedule is the offset at FF of the partitions' registers ahead of the
# top's reference register, which the stage sets with delay buffers on the tree's branches
# (flow/moorea_rob/clock_schedule.tcl). TOP_SCHEDULE_SHIFT moves the target, to see how the
# hold repair takes a tree that lands off it.
TOP_CLOCK_SCHEDULE = $(shell awk '$$1 == "set" && $$2 == "clock_schedule" {print $$3}' $(BANK_SDC))
# At SS every partition must land between the partition's SS terms
TOP_CLOCK_SCHEDULE_INPUT_SS = $(shell awk '$$1 == "set" && $$2 == "schedule_input_ss" {print $$3}' $(BANK_SDC))
TOP_CLOCK_SCHEDULE_OUTPUT_SS = $(shell awk '$$1 == "set" && $$2 == "schedule_output_ss" {print $$3}' $(BANK_SDC))
TOP_SCHEDULE_SHIFT ?= 0

# Trees of clk, hclk and tck, then setup and hold repair at SS and FF, and hold in shift in a
# session of its own. Routing took up to 11 ps of shift hold from the placement estimate on the
# TAP's start request into the clk domain, so shift is repaired to 20 ps. A 50 ps margin spent
# the repair's whole buffer budget on the scan paths.
TOP_SHIFT_HOLD_MARGIN := 20
run-cts-moorea_rob:
	rm -rf $(TOP_CTS)
	mkdir -p $(TOP_CTS)
	cp $(TOP_STITCH)/3_stitch.odb $(TOP_CTS)/3_place.odb
	cp $(TOP_STITCH)/3_stitch.sdc $(TOP_CTS)/3_place.sdc
	test -n "$(TOP_CLOCK_SCHEDULE)" || { echo "clock schedule: FAIL (no clock_schedule in $(BANK_SDC))"; exit 1; }
	test -n "$(TOP_CLOCK_SCHEDULE_INPUT_SS)" -a -n "$(TOP_CLOCK_SCHEDULE_OUTPUT_SS)" \
	  || { echo "clock schedule: FAIL (no schedule_input_ss and schedule_output_ss in $(BANK_SDC))"; exit 1; }
	/usr/bin/time -f "%e s" -o $(TOP_CTS)/run.time $(call TOP_STAGE,$(TOP_CTS)) do-cts CLOCK_SCHEDULE=$(TOP_CLOCK_SCHEDULE) \
	  CLOCK_SCHEDULE_INPUT_SS=$(TOP_CLOCK_SCHEDULE_INPUT_SS) CLOCK_SCHEDULE_OUTPUT_SS=$(TOP_CLOCK_SCHEDULE_OUTPUT_SS) \
	  CLOCK_SCHEDULE_SHIFT=$(TOP_SCHEDULE_SHIFT) > $(TOP_CTS)/cts.log 2>&1 || { tail -30 $(TOP_CTS)/cts.log; exit 1; }
	grep "^clock schedule" $(TOP_CTS)/cts.log
	STAGE_DB=$(TOP_CTS)/4_cts.odb SDC=$(TOP_SDC) BANK_LIB_SLOW=$(BANK_SS_LIB) BANK_LIB_FAST=$(TOP_BANK_LIB_FAST) \
	  PLATFORM_DIR=$(PLATFORM_DIR) DONT_USE="$(DONT_USE)" HOLD_SLACK_MARGIN=$(TOP_SHIFT_HOLD_MARGIN) \
	  $(call pnr_script,$(TOP_FLOW)/shift_hold.tcl,$(TOP_CTS)/shift_hold.log)
	STAGE_DB=$(TOP_CTS)/4_cts.odb STAGE_SPEF= STAGE_SDC=$(TOP_CTS)/4_cts.sdc REFERENCE_STAGE=clock-tree \
	  BANK_LIB_SLOW=$(BANK_SS_LIB) BANK_LIB_FAST=$(TOP_BANK_LIB_FAST) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(call pnr_script,$(TOP_FLOW)/final_reference.tcl,$(TOP_CTS)/reference.log)
	grep "^clock-tree reference" $(TOP_CTS)/reference.log
	$(call TOP_STAGE_REPORT,$(TOP_CTS)/4_cts.odb,,$(TOP_CTS)/timing.rpt)
	head -20 $(TOP_CTS)/timing.rpt

route-moorea_rob: cts-moorea_rob
	$(STAMP) $(TOP_ROUTE)/stage.sha256 --word "$(PNR_VERSION) $(CLK_PERIOD_PS) $(DONT_USE)" \
	  $(TOP_CTS)/4_cts.odb $(TOP_CTS)/4_cts.sdc $(TOP_FLOW)/config.mk $(ROOT)/flow/parasitics.tcl $(TOP_FLOW)/fastroute.tcl $(TOP_FLOW)/stage_report.tcl $(TOP_FLOW)/libraries.tcl \
	  -- $(MAKE) --no-print-directory run-route-moorea_rob

# Global route with repair, detailed route and filler cells
run-route-moorea_rob:
	rm -rf $(TOP_ROUTE)
	mkdir -p $(TOP_ROUTE)
	cp $(TOP_CTS)/4_cts.odb $(TOP_CTS)/4_cts.sdc $(TOP_ROUTE)/
	/usr/bin/time -f "%e s" -o $(TOP_ROUTE)/run.time $(call TOP_STAGE,$(TOP_ROUTE)) do-route > $(TOP_ROUTE)/route.log 2>&1 \
	  || { tail -30 $(TOP_ROUTE)/route.log; exit 1; }
	grep -h "GRT-0012\|overflow" $(TOP_ROUTE)/logs/5_1_grt.log | tail -5
	grep -h "DRT-0199\|Number of violations" $(TOP_ROUTE)/logs/5_2_route.log | tail -3

final-moorea_rob: route-moorea_rob
	$(STAMP) $(TOP_FINAL)/stage.sha256 --word "$(PNR_VERSION) $(CLK_PERIOD_PS)" \
	  $(TOP_ROUTE)/5_route.odb $(TOP_ROUTE)/5_route.sdc $(TOP_BANK_GDS) $(TOP_FLOW)/config.mk $(ROOT)/flow/parasitics.tcl $(TOP_FLOW)/final_pre.tcl \
	  $(TOP_FLOW)/stage_report.tcl $(TOP_FLOW)/clock_schedule.tcl $(TOP_FLOW)/libraries.tcl $(TOP_FLOW)/picture.tcl $(TOP_FLOW)/final_reference.tcl \
	  $(TOP_FLOW)/port_references.tcl -- $(MAKE) --no-print-directory run-final-moorea_rob

# Final database, DEF, netlist and SPEF, the GDS merged with the partition's, and the figures
run-final-moorea_rob:
	rm -rf $(TOP_FINAL)
	mkdir -p $(TOP_FINAL)
	cp $(TOP_ROUTE)/5_route.odb $(TOP_ROUTE)/5_route.sdc $(TOP_FINAL)/
	/usr/bin/time -f "%e s" -o $(TOP_FINAL)/run.time $(call TOP_STAGE,$(TOP_FINAL)) do-finish do-gds > $(TOP_FINAL)/final.log 2>&1 \
	  || { tail -30 $(TOP_FINAL)/final.log; exit 1; }
	STAGE_DB=$(TOP_FINAL)/6_final.odb STAGE_SPEF=$(TOP_FINAL)/6_final.spef STAGE_SDC=$(TOP_FINAL)/6_final.sdc \
	  BANK_LIB_SLOW=$(BANK_SS_LIB) BANK_LIB_FAST=$(TOP_BANK_LIB_FAST) PLATFORM_DIR=$(PLATFORM_DIR) \
	  REFERENCE_STAGE=final $(call pnr_script,$(TOP_FLOW)/final_reference.tcl,$(TOP_FINAL)/final_reference.log)
	grep "^final reference" $(TOP_FINAL)/final_reference.log
	$(call TOP_STAGE_REPORT,$(TOP_FINAL)/6_final.odb,$(TOP_FINAL)/6_final.spef,$(TOP_FINAL)/timing.rpt)
	head -20 $(TOP_FINAL)/timing.rpt
	$(MAKE) --no-print-directory image-moorea_rob-routed

# Picture of the routed top
image-moorea_rob-routed:
	cd $(TOP_FINAL) && QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TOP_FINAL)/6_final.def PICTURE_PNG=$(TOP)/moorea_rob_routed.png \
	  PICTURE_WIRES=1 BANK_LEF=$(TOP_BANK_LEF) openroad -no_init -exit $(TOP_FLOW)/picture.tcl > image.log 2>&1 \
	  || { tail -20 image.log; exit 1; }
	convert $(TOP)/moorea_rob_routed.png -resize 500x500 $(TOP)/moorea_rob_routed.png

# Floorplan and scan targets on the routed top, with the stitched chains
.PHONY: check-floorplan-routed
check-floorplan-routed:
	$(PYTHON) scripts/check_floorplan.py --top-def $(TOP_FINAL)/6_final.def \
	  --partition-def $(BANK)/final/rob_bank.def --partition-floorplan-def $(BANK)/floorplan/2_floorplan.def \
	  --lef "$(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef" --lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
	  --lef $(TOP_BANK_LEF)

# Whole sign-off of the top, which needs the partition's own run to have passed first
signoff-moorea_rob: final-moorea_rob
	signoff run signoff/moorea_rob$(GRADE_SUFFIX).toml -j $(TOOL_THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/moorea_rob$(GRADE_SUFFIX)
