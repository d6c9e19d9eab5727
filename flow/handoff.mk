# Views for the chip and their read-back

HANDOFF := $(BUILD)/handoff$(GRADE_SUFFIX)
HANDOFF_WORK := $(HANDOFF)/work
TOP_FINAL_DIR := $(TOP)/final

.PHONY: handoff run-handoff handoff-copies handoff-lef handoff-lib handoff-sdc handoff-test handoff-spares handoff-readback

# From a clean checkout: both layouts and the partition's abstract first
handoff: final-moorea_rob abstract-rob_bank
	$(MAKE) --no-print-directory run-handoff

# The views alone, from the final layouts as they stand
run-handoff:
	rm -rf $(HANDOFF)
	mkdir -p $(addprefix $(HANDOFF)/,gds lef lib netlist spef sdc test spares work)
	$(MAKE) --no-print-directory handoff-copies
	$(MAKE) --no-print-directory handoff-lef
	$(MAKE) --no-print-directory handoff-lib
	$(MAKE) --no-print-directory handoff-sdc
	$(MAKE) --no-print-directory handoff-test
	$(MAKE) --no-print-directory handoff-spares
	cd $(HANDOFF) && find gds lef lib netlist spef sdc test spares -type f | sort

# Views that the layouts give as they are
HANDOFF_CORNERS := $(ABSTRACT_CORNERS)
handoff-copies:
	cp $(TOP_FINAL_DIR)/6_final.gds $(HANDOFF)/gds/moorea_rob.gds
	cp $(BANK_FINAL)/rob_bank.gds $(HANDOFF)/gds/rob_bank.gds
	cp $(BANK)/abstract/rob_bank.lef $(HANDOFF)/lef/rob_bank.lef
	cp $(foreach corner,$(HANDOFF_CORNERS),$(BANK)/abstract/rob_bank_$(corner).lib) $(HANDOFF)/lib/
	cp $(TOP_FINAL_DIR)/6_final.v $(HANDOFF)/netlist/moorea_rob.v
	cp $(BANK_FINAL)/rob_bank.v $(HANDOFF)/netlist/rob_bank.v
	cp $(TOP_FINAL_DIR)/6_final.spef $(HANDOFF)/spef/moorea_rob.spef
	cp $(BANK_FINAL)/rob_bank.spef $(HANDOFF)/spef/rob_bank.spef

# LEF of the top: the router's abstract is a rectangle, so it is cut to the L of the die
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
handoff-lef:
	STAGE_DB=$(TOP_FINAL_DIR)/6_final.odb LEF=$(HANDOFF_WORK)/moorea_rob_box.lef \
	  $(call pnr_script,$(TOP_FLOW)/abstract_lef.tcl,$(HANDOFF_WORK)/abstract_lef.log)
	$(PYTHON) $(TOP_FLOW)/lef_outline.py --lef $(HANDOFF_WORK)/moorea_rob_box.lef --def $(TOP_FINAL_DIR)/6_final.def \
	  --tech-lef $(TECH_LEF) --output $(HANDOFF)/lef/moorea_rob.lef

# Liberty of the top, one corner a session, from the SDC without port drivers
handoff-lib:
	for corner in $(HANDOFF_CORNERS); do \
	  CORNER=$$corner LIBS="$$(ls $(foreach vt,$(VT_TAGS),$(LIB_DIR)/asap7sc7p5t_*_$(vt)_$${corner}_nldm_2*.lib*) | grep -v _250407) \
	    $(LIB_DIR)/fakeregfile_128x64.lib $(BANK)/abstract/rob_bank_$$corner.lib" \
	    STAGE_DB=$(TOP_FINAL_DIR)/6_final.odb SPEF=$(TOP_FINAL_DIR)/6_final.spef SDC=$(TOP_SDC) SDC_PORT_DRIVERS=0 \
	    OUT=$(HANDOFF)/lib $(PNR_RUN) $(TOP_FLOW)/timing_view.tcl > $(HANDOFF_WORK)/timing_view_$$corner.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/timing_view_$$corner.log; exit 1; }; \
	done

# Constraints of each level and mode, resolved on the final netlist with the routed tree
HANDOFF_MODES := func shift capture mbist
HANDOFF_LEFS = $(TECH_LEF) $(filter-out $(TECH_LEF),$(SYNTH_LEFS))
handoff-sdc:
	for mode in $(HANDOFF_MODES); do \
	  SIGNOFF_MODE=$$mode LEFS="$(HANDOFF_LEFS)" SLOW_LIBS="$(call corner_lib_files,SS)" \
	    FAST_LIBS="$(call corner_lib_files,FF)" NETLIST=$(HANDOFF)/netlist/rob_bank.v DESIGN=rob_bank \
	    SPEF=$(HANDOFF)/spef/rob_bank.spef SDC=$(BANK_SDC) OUT=$(HANDOFF)/sdc/rob_bank_$$mode.sdc \
	    $(PNR_RUN) $(ROOT)/scripts/write_mode_sdc.tcl > $(HANDOFF_WORK)/sdc_rob_bank_$$mode.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/sdc_rob_bank_$$mode.log; exit 1; }; \
	  SIGNOFF_MODE=$$mode LEFS="$(HANDOFF_LEFS) $(HANDOFF)/lef/rob_bank.lef" \
	    SLOW_LIBS="$(call corner_lib_files,SS) $(HANDOFF)/lib/rob_bank_SS.lib" \
	    FAST_LIBS="$(call corner_lib_files,FF) $(HANDOFF)/lib/rob_bank_FF.lib" \
	    NETLIST=$(HANDOFF)/netlist/moorea_rob.v DESIGN=moorea_rob SPEF=$(HANDOFF)/spef/moorea_rob.spef SDC=$(TOP_SDC) \
	    OUT=$(HANDOFF)/sdc/moorea_rob_$$mode.sdc \
	    $(PNR_RUN) $(ROOT)/scripts/write_mode_sdc.tcl > $(HANDOFF_WORK)/sdc_moorea_rob_$$mode.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/sdc_moorea_rob_$$mode.log; exit 1; }; \
	done

# Scan, TAP and MBIST description from the chain files, the netlists, the constraints and the RTL
handoff-test:
	$(PYTHON) $(TEST_SOURCES)/scripts/test_description.py --top-netlist $(HANDOFF)/netlist/moorea_rob.v \
	  --partition-netlist $(HANDOFF)/netlist/rob_bank.v --chains $(TOP_CHAINS) --partition-chains $(BANK_CHAINS) \
	  --stitch-log $(TOP)/stitch/stitch.log --partition-stitch-log $(BANK)/stitch/stitch.log --sdc-dir $(HANDOFF)/sdc \
	  --rtl $(TEST_SOURCES)/rtl --modes $(HANDOFF_MODES) --output $(HANDOFF)/test

# Spare cells of both levels for ECO planning: instance, cell, place of its lower left corner in
# the level's own coordinates, orientation, tie net, and the clock net of each spare flop
handoff-spares:
	$(MAKE) --no-print-directory check-spares SPARES_FOLDER=$(HANDOFF)/spares

# Every view read back once in a clean session
READBACK_FOLDER ?= $(HANDOFF)/readback
READBACK_ARGS ?=
handoff-readback:
	$(PYTHON) scripts/handoff_readback.py --views $(HANDOFF) --platform $(PLATFORM_DIR) --die-def $(TOP_FINAL_DEF) \
	  --folder $(READBACK_FOLDER) --threads $(TOOL_THREADS) $(READBACK_ARGS)
