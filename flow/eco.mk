# Metal-only change of the routed top: a gate-level record applied to the routed base

ECO_TOP ?= $(BUILD)/moorea_rob$(GRADE_SUFFIX)_eco

# The ECO on the routed top
# ECO_RECORD names a gate-level record (instance, pin, from_net, to_net, note, tab-separated) that
# moves pins of spare and existing cells. The stage applies it to the grade's routed top (the
# final database of make final-moorea_rob), routes the changed nets alone with every other net
# held, takes their wiring into the changed DEF, and runs the final stage of the top on it:
# parasitics, netlist, reports, the GDS merged with the partition's, the port references and the
# clock schedule's figures. Its results go to build/moorea_rob_eco (moorea_rob_1066_eco).
ECO_RECORD ?=
ECO_WORK := $(ECO_TOP)/eco
ECO_FINAL := $(ECO_TOP)/final
ECO_FILL_CELLS := $(foreach vt,R L SL,$(addsuffix $(vt),FILLERxp5_ASAP7_75t_ FILLER_ASAP7_75t_ DECAPx1_ASAP7_75t_ DECAPx2_ASAP7_75t_ \
  DECAPx4_ASAP7_75t_ DECAPx6_ASAP7_75t_ DECAPx10_ASAP7_75t_))
ECO_STAGE_FILES = $(abspath $(ECO_RECORD)) $(TOP_FLOW)/eco_connect.tcl $(TOP_FLOW)/eco_estimate.tcl $(TOP_FLOW)/eco_route.tcl $(TOP_FLOW)/eco_final.tcl $(ROOT)/scripts/eco_splice.py \
  $(TOP_FLOW)/fastroute.tcl
.PHONY: eco-moorea_rob run-eco-moorea_rob
eco-moorea_rob: final-moorea_rob
	@test -f "$(ECO_RECORD)" || { echo "eco-moorea_rob: FAIL (ECO_RECORD must name a gate-level record, not '$(ECO_RECORD)')"; exit 1; }
	$(STAMP) $(ECO_FINAL)/stage.sha256 --word "$(PNR_VERSION) $(CLK_PERIOD_PS) $(TOOL_THREADS)" \
	  $(TOP_FINAL)/6_final.odb $(TOP_FINAL)/5_route.sdc $(TOP_FINAL)/6_1_fill.sdc $(TOP_BANK_GDS) $(TOP_BANK_LEF) $(ECO_STAGE_FILES) \
	  $(TOP_FLOW)/config.mk $(ROOT)/flow/parasitics.tcl $(TOP_FLOW)/final_pre.tcl $(TOP_FLOW)/stage_report.tcl \
	  $(TOP_FLOW)/clock_schedule.tcl $(TOP_FLOW)/libraries.tcl $(TOP_FLOW)/picture.tcl $(TOP_FLOW)/final_reference.tcl \
	  $(TOP_FLOW)/port_references.tcl -- $(MAKE) --no-print-directory run-eco-moorea_rob

run-eco-moorea_rob:
	rm -rf $(ECO_WORK) $(ECO_FINAL)
	mkdir -p $(ECO_WORK)/reports $(ECO_FINAL)
	BASE_DB=$(TOP_FINAL)/6_final.odb ECO_RECORD=$(abspath $(ECO_RECORD)) CHANGED_NETS=$(ECO_WORK)/changed_nets.txt \
	  OUT_DB=$(ECO_WORK)/connected.odb OUT_DEF=$(ECO_WORK)/connected.def \
	  $(call pnr_script,$(TOP_FLOW)/eco_connect.tcl,$(ECO_WORK)/connect.log)
	grep "^eco: [0-9]" $(ECO_WORK)/connect.log
	ECO_DB=$(ECO_WORK)/connected.odb CHANGED_NETS=$(ECO_WORK)/changed_nets.txt SDC=$(TOP_SDC) BANK_LIB_SLOW=$(BANK_SS_LIB) \
	  BANK_LIB_FAST=$(TOP_BANK_LIB_FAST) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(call pnr_script,$(TOP_FLOW)/eco_estimate.tcl,$(ECO_WORK)/estimate.log)
	grep "^eco estimate" $(ECO_WORK)/estimate.log
	ECO_DB=$(ECO_WORK)/connected.odb CHANGED_NETS=$(ECO_WORK)/changed_nets.txt ECO_REPORTS=$(ECO_WORK)/reports \
	  OUT_DEF=$(ECO_WORK)/routed.def MOOREA_ROB_FLOW=$(TOP_FLOW) MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 OR_SEED=1 \
	  $(call pnr_script,$(TOP_FLOW)/eco_route.tcl,$(ECO_WORK)/route.log)
	grep -h "^eco route\|Total wire length =\|Number of violations" $(ECO_WORK)/route.log | tail -3
	$(PYTHON) scripts/eco_splice.py --routed $(ECO_WORK)/routed.def --changed $(ECO_WORK)/changed_nets.txt \
	  --output $(ECO_WORK)/changed_wires.tcl
	ECO_DB=$(ECO_WORK)/connected.odb ECO_WIRES=$(ECO_WORK)/changed_wires.tcl FILL_CELLS="$(ECO_FILL_CELLS)" \
	  OUT_DB=$(ECO_FINAL)/6_1_fill.odb OUT_DEF=$(ECO_WORK)/wired.def $(call pnr_script,$(TOP_FLOW)/eco_final.tcl,$(ECO_WORK)/final_db.log)
	grep "^eco splice\|^eco final" $(ECO_WORK)/final_db.log
	$(PYTHON) scripts/eco_splice.py --routed $(ECO_WORK)/routed.def --changed $(ECO_WORK)/changed_nets.txt --check $(ECO_WORK)/wired.def
	cp $(TOP_FINAL)/5_route.sdc $(TOP_FINAL)/6_1_fill.sdc $(ECO_FINAL)/
	/usr/bin/time -f "%e s" -o $(ECO_FINAL)/run.time $(call TOP_STAGE,$(ECO_FINAL)) do-6_final.sdc do-6_report do-gds \
	  > $(ECO_FINAL)/final.log 2>&1 || { tail -30 $(ECO_FINAL)/final.log; exit 1; }
	STAGE_DB=$(ECO_FINAL)/6_final.odb STAGE_SPEF=$(ECO_FINAL)/6_final.spef STAGE_SDC=$(ECO_FINAL)/6_final.sdc \
	  BANK_LIB_SLOW=$(BANK_SS_LIB) BANK_LIB_FAST=$(TOP_BANK_LIB_FAST) PLATFORM_DIR=$(PLATFORM_DIR) \
	  REFERENCE_STAGE=final $(call pnr_script,$(TOP_FLOW)/final_reference.tcl,$(ECO_FINAL)/final_reference.log)
	grep "^final reference" $(ECO_FINAL)/final_reference.log
	$(call TOP_STAGE_REPORT,$(ECO_FINAL)/6_final.odb,$(ECO_FINAL)/6_final.spef,$(ECO_FINAL)/timing.rpt)
	head -20 $(ECO_FINAL)/timing.rpt
	$(PYTHON) scripts/eco_splice.py --routed $(ECO_WORK)/routed.def --changed $(ECO_WORK)/changed_nets.txt \
	  --check $(ECO_FINAL)/6_final.def
	grep -h "^clock schedule" $(TOP_FINAL)/timing.rpt | sed 's/^/base /'
	mkdir -p $(ECO_TOP)/scan $(ECO_TOP)/stitch
	cp $(TOP)/scan/chains.json $(ECO_TOP)/scan/
	cp $(TOP)/stitch/stitch.log $(ECO_TOP)/stitch/
	$(MAKE) --no-print-directory image-moorea_rob-routed TOP=$(ECO_TOP)

# Its bad input: an example record found on the routed base, one spare inverter of a whole set
# from a nearby net into a new net on the same set's NAND2, goes through the stage into a folder
# of its own. The wired DEF must match the scratch routing there, and fail with the new net's
# wiring taken out.
ECO_SELFTEST = $(SELFTEST)/eco
ECO_SELFTEST_WORK = $(ECO_SELFTEST)/moorea_rob_eco/eco
.PHONY: eco-selftest
eco-selftest:
	@test -f $(TOP_FINAL)/6_final.odb -a -f $(TOP_FINAL)/6_final.def \
	  || { echo "selftest eco: FAIL (no routed top in $(TOP_FINAL))"; exit 1; }
	rm -rf $(ECO_SELFTEST)
	mkdir -p $(ECO_SELFTEST)
	$(PYTHON) tests/cases/spare_examples.py eco --def $(TOP_FINAL)/6_final.def --netlist $(TOP)/synth/moorea_rob.v \
	  --record $(ECO_SELFTEST)/record.tsv
	$(MAKE) --no-print-directory run-eco-moorea_rob ECO_RECORD=$(ECO_SELFTEST)/record.tsv ECO_TOP=$(ECO_SELFTEST)/moorea_rob_eco \
	  > $(ECO_SELFTEST)/stage.log 2>&1 || { tail -30 $(ECO_SELFTEST)/stage.log; echo "selftest eco: FAIL, the stage stopped on its example"; exit 1; }
	grep "^eco: [0-9]\|^eco splice: the" $(ECO_SELFTEST)/stage.log
	$(PYTHON) tests/cases/spare_examples.py unwire --def $(ECO_SELFTEST_WORK)/wired.def --net eco_example_inverted \
	  --output $(ECO_SELFTEST)/unwired.def
	$(call expect_failure,eco_wiring,eco splice: FAIL .net eco_example_inverted of .* differs from,$(PYTHON) scripts/eco_splice.py \
	  --routed $(ECO_SELFTEST_WORK)/routed.def --changed $(ECO_SELFTEST_WORK)/changed_nets.txt --check $(ECO_SELFTEST)/unwired.def)

# Own checks of the changed top
# Each check of the top runs again on the changed top's files: its final database, netlist, SPEF
# and GDS, the base's chains (which a metal-only change keeps) and the record for the spare check.
# The hold buffers are listed by the base's stages and the ECO. eco-check-CHECK runs CHECK so, and
# gds-compare takes the base's GDS against the changed one.
ECO_CHECKS := $(BUILD)/checks$(GRADE_SUFFIX)_eco
ECO_HOLD_STAGES = $(HOLD_BUFFER_STAGES) eco=$(ECO_FINAL)/6_final.odb
ECO_CHECK_VARS = TOP=$(ECO_TOP) CHECKS=$(ECO_CHECKS) SPARE_RECORD=$(abspath $(ECO_RECORD)) \
  FLAT_CHANGED_NETS=$(ECO_WORK)/changed_nets.txt HOLD_BUFFER_STAGES="$(ECO_HOLD_STAGES)" HOLD_BUFFER_COPIES="$(HOLD_BUFFER_COPIES)" \
  HOLD_BUFFER_NETLIST=$(TOP)/synth/moorea_rob.v \
  GDS_BEFORE=$(TOP_FINAL)/6_final.gds GDS_AFTER=$(ECO_FINAL)/6_final.gds
eco-check-%:
	$(MAKE) --no-print-directory $* $(ECO_CHECK_VARS)
