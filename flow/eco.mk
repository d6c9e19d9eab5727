# Revision 2 of the top: a metal-only change on release 1.4's routed top of each grade

# Sources of revision 2
# The frozen rtl/, model/, tb/ and scripts stay as they are, so that make rebuilds release 1.4's
# databases. Revision 2's change of RTL, model and every test source that its checks compile is
# eco/rev2.patch, which is applied here to a copy.
REV2_PATCH := $(ROOT)/eco/rev2.patch
REV2_SOURCES := $(BUILD)/rev2/src
REV2_COPIED := rtl model tb scripts tests macros
REV2_INPUTS = $(sort $(shell cd $(ROOT) && git ls-files $(REV2_COPIED) 2>/dev/null || find $(REV2_COPIED) -type f))

.PHONY: rev2-sources run-rev2-sources check-revision-designs revision-designs
rev2-sources:
	$(STAMP) $(REV2_SOURCES)/stage.sha256 --word rev2 $(REV2_PATCH) $(REV2_INPUTS) \
	  -- $(MAKE) --no-print-directory run-rev2-sources

run-rev2-sources:
	rm -rf $(REV2_SOURCES)
	mkdir -p $(REV2_SOURCES)
	cp -r $(REV2_COPIED) $(REV2_SOURCES)/
	patch -p1 -s --no-backup-if-mismatch -d $(REV2_SOURCES) < $(REV2_PATCH)
	cd $(REV2_SOURCES) && grep -h "^+++ " $(REV2_PATCH) | sed 's|^+++ [^/]*/||' | sort

# The reference model's self-test on the patched copy
.PHONY: rev2-model-selftest
rev2-model-selftest: rev2-sources
	cd $(REV2_SOURCES) && $(PYTHON) -m model.selftest

# The revision's design descriptions against those of revision 1
check-revision-designs:
	$(PYTHON) scripts/revision_designs.py
revision-designs:
	$(PYTHON) scripts/revision_designs.py --write

# Synthesis of revision 2
# Sign-off's equivalence compares the ECO's netlist with this netlist of the patched RTL.
REV2_TOP := $(BUILD)/moorea_rob$(GRADE_SUFFIX)_rev2
REV2_RTL_FILES = $(patsubst rtl/%,$(REV2_SOURCES)/rtl/%,$(RTL_FILES))
.PHONY: synth-moorea_rob-rev2 run-synth-moorea_rob-rev2
synth-moorea_rob-rev2: rev2-sources abstract-rob_bank
	$(STAMP) $(REV2_TOP)/synth/stage.sha256 --word "$(SYNTHESIS_VERSION) $(CLK_PERIOD_PS) $(SYNTH_DONT_USE)" \
	  $(REV2_RTL_FILES) $(TOP_SDC) $(SYNTH_SCRIPT) $(SYNTH_LIBS) $(BANK_SS_LIB) -- $(MAKE) --no-print-directory run-synth-moorea_rob-rev2

run-synth-moorea_rob-rev2:
	$(call synthesize,moorea_rob,$(REV2_TOP)/synth,$(TOP_SDC),$(REV2_RTL_FILES),rob_bank,$(BANK_SS_LIB))
	$(PYTHON) flow/cell_count.py $(REV2_TOP)/synth/moorea_rob.v $(REV2_TOP)/synth/cell_usage.rpt | tee $(REV2_TOP)/synth/cell_count.txt

# The ECO on the routed top
# The gate-level record moves pins of spare and existing cells (eco/moorea_rob_rev2.tsv at
# 937.5 MHz, eco/moorea_rob_1066_rev2.tsv at 1,066.7 MHz). The stage applies it to release 1.4's
# final database, routes the changed nets alone with every other net held, takes their wiring into
# the patched DEF, and runs the final stage of the top on it: parasitics, netlist, reports, the
# GDS merged with the partition's, the port references and the clock schedule's figures.
REV2_RECORD := $(ROOT)/eco/moorea_rob$(GRADE_SUFFIX)_rev2.tsv
REV2_ECO := $(REV2_TOP)/eco
REV2_FINAL := $(REV2_TOP)/final
REV2_FILL_CELLS := $(foreach vt,R L SL,$(addsuffix $(vt),FILLERxp5_ASAP7_75t_ FILLER_ASAP7_75t_ DECAPx1_ASAP7_75t_ DECAPx2_ASAP7_75t_ \
  DECAPx4_ASAP7_75t_ DECAPx6_ASAP7_75t_ DECAPx10_ASAP7_75t_))
REV2_ECO_FILES := $(REV2_RECORD) $(TOP_FLOW)/eco_connect.tcl $(TOP_FLOW)/eco_estimate.tcl $(TOP_FLOW)/eco_route.tcl $(TOP_FLOW)/eco_final.tcl $(ROOT)/scripts/eco_splice.py \
  $(TOP_FLOW)/fastroute.tcl
.PHONY: eco-moorea_rob run-eco-moorea_rob
eco-moorea_rob: final-moorea_rob
	$(STAMP) $(REV2_FINAL)/stage.sha256 --word "$(PNR_VERSION) $(CLK_PERIOD_PS) $(TOOL_THREADS)" \
	  $(TOP_FINAL)/6_final.odb $(TOP_FINAL)/5_route.sdc $(TOP_FINAL)/6_1_fill.sdc $(TOP_BANK_GDS) $(TOP_BANK_LEF) $(REV2_ECO_FILES) \
	  $(TOP_FLOW)/config.mk $(ROOT)/flow/parasitics.tcl $(TOP_FLOW)/final_pre.tcl $(TOP_FLOW)/stage_report.tcl \
	  $(TOP_FLOW)/clock_schedule.tcl $(TOP_FLOW)/libraries.tcl $(TOP_FLOW)/picture.tcl $(TOP_FLOW)/final_reference.tcl \
	  -- $(MAKE) --no-print-directory run-eco-moorea_rob

run-eco-moorea_rob:
	rm -rf $(REV2_ECO) $(REV2_FINAL)
	mkdir -p $(REV2_ECO)/reports $(REV2_FINAL)
	BASE_DB=$(TOP_FINAL)/6_final.odb ECO_RECORD=$(REV2_RECORD) CHANGED_NETS=$(REV2_ECO)/changed_nets.txt \
	  OUT_DB=$(REV2_ECO)/connected.odb OUT_DEF=$(REV2_ECO)/connected.def \
	  $(call pnr_script,$(TOP_FLOW)/eco_connect.tcl,$(REV2_ECO)/connect.log)
	grep "^eco: [0-9]" $(REV2_ECO)/connect.log
	ECO_DB=$(REV2_ECO)/connected.odb CHANGED_NETS=$(REV2_ECO)/changed_nets.txt SDC=$(TOP_SDC) BANK_LIB_SLOW=$(BANK_SS_LIB) \
	  BANK_LIB_FAST=$(TOP_BANK_LIB_FAST) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(call pnr_script,$(TOP_FLOW)/eco_estimate.tcl,$(REV2_ECO)/estimate.log)
	grep "^eco estimate" $(REV2_ECO)/estimate.log
	ECO_DB=$(REV2_ECO)/connected.odb CHANGED_NETS=$(REV2_ECO)/changed_nets.txt ECO_REPORTS=$(REV2_ECO)/reports \
	  OUT_DEF=$(REV2_ECO)/routed.def MOOREA_ROB_FLOW=$(TOP_FLOW) MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 OR_SEED=1 \
	  $(call pnr_script,$(TOP_FLOW)/eco_route.tcl,$(REV2_ECO)/route.log)
	grep -h "^eco route\|Total wire length =\|Number of violations" $(REV2_ECO)/route.log | tail -3
	$(PYTHON) scripts/eco_splice.py --routed $(REV2_ECO)/routed.def --changed $(REV2_ECO)/changed_nets.txt \
	  --output $(REV2_ECO)/changed_wires.tcl
	ECO_DB=$(REV2_ECO)/connected.odb ECO_WIRES=$(REV2_ECO)/changed_wires.tcl FILL_CELLS="$(REV2_FILL_CELLS)" \
	  OUT_DB=$(REV2_FINAL)/6_1_fill.odb OUT_DEF=$(REV2_ECO)/wired.def $(call pnr_script,$(TOP_FLOW)/eco_final.tcl,$(REV2_ECO)/final_db.log)
	grep "^eco splice\|^eco final" $(REV2_ECO)/final_db.log
	$(PYTHON) scripts/eco_splice.py --routed $(REV2_ECO)/routed.def --changed $(REV2_ECO)/changed_nets.txt --check $(REV2_ECO)/wired.def
	cp $(TOP_FINAL)/5_route.sdc $(TOP_FINAL)/6_1_fill.sdc $(REV2_FINAL)/
	/usr/bin/time -f "%e s" -o $(REV2_FINAL)/run.time $(call TOP_STAGE,$(REV2_FINAL)) do-6_final.sdc do-6_report do-gds \
	  > $(REV2_FINAL)/final.log 2>&1 || { tail -30 $(REV2_FINAL)/final.log; exit 1; }
	STAGE_DB=$(REV2_FINAL)/6_final.odb STAGE_SPEF=$(REV2_FINAL)/6_final.spef STAGE_SDC=$(REV2_FINAL)/6_final.sdc \
	  BANK_LIB_SLOW=$(BANK_SS_LIB) BANK_LIB_FAST=$(TOP_BANK_LIB_FAST) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(call pnr_script,$(TOP_FLOW)/final_reference.tcl,$(REV2_FINAL)/final_reference.log)
	grep "^final reference" $(REV2_FINAL)/final_reference.log
	$(call TOP_STAGE_REPORT,$(REV2_FINAL)/6_final.odb,$(REV2_FINAL)/6_final.spef,$(REV2_FINAL)/timing.rpt)
	head -20 $(REV2_FINAL)/timing.rpt
	$(PYTHON) scripts/eco_splice.py --routed $(REV2_ECO)/routed.def --changed $(REV2_ECO)/changed_nets.txt \
	  --check $(REV2_FINAL)/6_final.def
	grep -h "^clock schedule" $(TOP_FINAL)/timing.rpt | sed 's/^/release 1.4 /'
	mkdir -p $(REV2_TOP)/scan $(REV2_TOP)/stitch
	cp $(TOP)/scan/chains.json $(REV2_TOP)/scan/
	cp $(TOP)/stitch/stitch.log $(REV2_TOP)/stitch/
	$(MAKE) --no-print-directory image-moorea_rob-routed TOP=$(REV2_TOP)

# Sign-off of revision 2, after the partition's own run
.PHONY: signoff-moorea_rob-rev2
signoff-moorea_rob-rev2: eco-moorea_rob synth-moorea_rob-rev2
	signoff run signoff/moorea_rob$(GRADE_SUFFIX)_rev2.toml -j $(TOOL_THREADS) --out $(BUILD)/signoff/moorea_rob$(GRADE_SUFFIX)_rev2

# Own checks of revision 2
# Each check of the top runs again on revision 2's files: its final database, netlist, SPEF and
# GDS, the chains of release 1.4 (which the change keeps), the patched test sources and RTL, and
# the gate-level record for the spare check. The hold buffers are listed by release 1.4's stages
# and the ECO. rev2-CHECK runs CHECK so.
REV2_CHECKS := $(BUILD)/checks$(GRADE_SUFFIX)_rev2
REV2_HOLD_STAGES := $(HOLD_BUFFER_STAGES) eco=$(REV2_FINAL)/6_final.odb
REV2_HOLD_COPIES := $(HOLD_BUFFER_COPIES)
REV2_CHECK_VARS = TOP=$(REV2_TOP) CHECKS=$(REV2_CHECKS) TEST_SOURCES=$(REV2_SOURCES) TOP_LEVEL=moorea_rob$(GRADE_SUFFIX)_rev2 \
  HANDOFF=$(BUILD)/handoff$(GRADE_SUFFIX)_rev2 XCHECK_RTL="$(REV2_RTL_FILES)" SPARE_RECORD=$(REV2_RECORD) \
  FLAT_CHANGED_NETS=$(REV2_ECO)/changed_nets.txt FLAT_SETUP_FLOOR_PS=15 \
  HOLD_BUFFER_STAGES="$(REV2_HOLD_STAGES)" HOLD_BUFFER_COPIES="$(REV2_HOLD_COPIES)" \
  SDF_RUNS="shift-moorea_rob-ss shift-moorea_rob-ff capture-moorea_rob-ss capture-moorea_rob-ff mbist-moorea_rob-ss mbist-moorea_rob-ff"
rev2-%:
	$(MAKE) --no-print-directory $* $(REV2_CHECK_VARS)

# Revision 2's own checks in make signoff, and the masks against release 1.4's GDS
REV2_SIGNOFF_CHECKS := rev2-scan-sim-moorea_rob rev2-tap-sim rev2-mbist-faults-final rev2-sdf-write rev2-sdf-sim \
  rev2-negative-delays rev2-xcheck rev2-flat-timing rev2-hold-view-compare rev2-hold-buffers rev2-sram-clocks \
  rev2-check-targets rev2-check-floorplan-routed rev2-check-spares rev2-gds-compare rev2-xcheck-final
REV2_CHECK_VARS += GDS_BEFORE=$(TOP_FINAL)/6_final.gds GDS_AFTER=$(REV2_FINAL)/6_final.gds

# The four-state reset check of the ECO's final netlists as well, since the flag's spare flop has
# no reset pin and clears through its D input
.PHONY: rev2-xcheck-final
rev2-xcheck-final:
	$(MAKE) --no-print-directory xcheck-netlist $(REV2_CHECK_VARS) XCHECK_TOP_NETLIST=$(REV2_FINAL)/6_final.v \
	  XCHECK_BANK_NETLIST=$(BANK_FINAL)/rob_bank.v XCHECK_FOLDER=$(REV2_CHECKS)/xcheck_final
