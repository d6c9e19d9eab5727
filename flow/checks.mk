# Own checks: equivalence, scan shift, four-state reset, flat timing, timed simulation and targets

CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
include $(CHECKS_ROOT)/tools/equiv.mk $(CHECKS_ROOT)/tools/sim.mk

CHECKS = $(BUILD)/checks$(GRADE_SUFFIX)
SELFTEST = $(CHECKS)/selftest
FF_LIBS = $(filter-out %_250407.lib.gz,$(call corner_libs,FF))
SRAM_LIB = $(LIB_DIR)/fakeregfile_128x64.lib
SRAM_MODEL = $(ROOT)/macros/fakeregfile_128x64.sv
FLAT_MODES = func shift capture mbist
# Test sources that the checks compile: the repository's own, or revision 2's patched copy
TEST_SOURCES ?= $(ROOT)

# Final files of both levels
BANK_FINAL_NETLIST ?= $(BANK)/final/rob_bank.v
BANK_FINAL_DEF ?= $(BANK)/final/rob_bank.def
BANK_CHAINS ?= $(BANK)/scan/chains.json
TOP_FINAL_NETLIST ?= $(TOP)/final/6_final.v
TOP_FINAL_DEF ?= $(TOP)/final/6_final.def
TOP_CHAINS ?= $(TOP)/scan/chains.json
BANK_SPEF_SS ?= $(BANK)/final/rob_bank.spef
BANK_SPEF_FF ?= $(BANK_SPEF_SS)
TOP_SPEF_SS ?= $(TOP)/final/6_final.spef
TOP_SPEF_FF ?= $(TOP_SPEF_SS)

# Equivalence of the last netlist of the CI flow
BANK_CI_DB ?= $(BANK)/place/3_place.odb
EQUIV_NETLIST ?= $(CHECKS)/equiv/rob_bank_ci.v
EQUIV_FOLDER ?= $(CHECKS)/equiv/rob_bank
.PHONY: equiv-rob_bank equiv-rob_bank-netlist run-equiv-rob_bank
equiv-rob_bank: equiv-rob_bank-netlist
	$(MAKE) --no-print-directory run-equiv-rob_bank

equiv-rob_bank-netlist:
	@test -f $(BANK_CI_DB) || { echo "equivalence of rob_bank: FAIL ($(BANK_CI_DB) is missing)"; exit 1; }
	mkdir -p $(CHECKS)/equiv
	STAGE_DB=$(BANK_CI_DB) NETLIST=$(CHECKS)/equiv/rob_bank_ci.v \
	  $(call pnr_script,$(ROOT)/scripts/write_netlist.tcl,$(CHECKS)/equiv/write_netlist.log)

run-equiv-rob_bank:
	$(call equivalence_check,rob_bank,$(EQUIV_NETLIST),$(EQUIV_FOLDER),$(BANK_RTL_FILES),$(SS_LIBS) $(SRAM_LIB),clk,scan_out,scan_en=0)

# Cell models and the file list of a bench over both netlists of the design:
# $(call netlist_bench_files,FOLDER,TOP_NETLIST,BANK_NETLIST,SRAM_MODEL,FILES_BEFORE_MODEL,BENCH_FILES,LIST)
# cells.v stays first, because the benches take their timescale from it.
define netlist_bench_files
	$(PYTHON) scripts/scan_shift_sim.py --models-only --top moorea_rob --netlist $(2) --netlist $(3) --model $(4) \
	  --cells $(PLATFORM_DIR)/verilog/stdcell --folder $(1)
	printf '%s\n' $(1)/cells.v $(TEST_SOURCES)/rtl/rob_pkg.sv $(5) $(abspath $(4)) $(abspath $(3)) $(abspath $(2)) $(6) > $(7)
endef

# Scan shift through every chain of the final netlists
.PHONY: scan-sim-rob_bank scan-sim-moorea_rob
scan-sim-rob_bank:
	$(PYTHON) scripts/scan_shift_sim.py --top rob_bank --netlist $(BANK_FINAL_NETLIST) --chains $(BANK_CHAINS) \
	  --model $(SRAM_MODEL) --cells $(PLATFORM_DIR)/verilog/stdcell --folder $(CHECKS)/scan/rob_bank --jobs $(TOOL_THREADS) --verilator "$(SIMULATOR_BUILD)"

scan-sim-moorea_rob:
	$(PYTHON) scripts/scan_shift_sim.py --top moorea_rob --netlist $(TOP_FINAL_NETLIST) --netlist $(BANK_FINAL_NETLIST) \
	  --chains $(TOP_CHAINS) --partition-chains 'u_bank[0-3]=$(BANK_CHAINS)' --model $(SRAM_MODEL) \
	  --cells $(PLATFORM_DIR)/verilog/stdcell --folder $(CHECKS)/scan/moorea_rob --jobs $(TOOL_THREADS) --verilator "$(SIMULATOR_BUILD)"

# TAP access and MBIST through the TAP and AHB, on the final netlists of both levels
TAP_TOP_NETLIST ?= $(TOP_FINAL_NETLIST)
TAP_BANK_NETLIST ?= $(BANK_FINAL_NETLIST)
TAP_SRAM_MODEL ?= $(SRAM_MODEL)
TAP_FOLDER ?= $(CHECKS)/tap
TAP_BENCH ?= $(TEST_SOURCES)/scripts/tap_final_tb.sv
.PHONY: tap-sim
tap-sim:
	mkdir -p $(TAP_FOLDER)
	$(call netlist_bench_files,$(TAP_FOLDER),$(TAP_TOP_NETLIST),$(TAP_BANK_NETLIST),$(TAP_SRAM_MODEL),,$(TAP_BENCH),$(TAP_FOLDER)/files.f)
	echo "+clk_period_ns=$(CLK_PERIOD_NS)" >> $(TAP_FOLDER)/files.f
	$(call checked_sim,$(TAP_FOLDER)/files.f,tap_final_tb,$(TAP_FOLDER)/tap.log,TAP)

# MBIST fault runs of the bench on the final netlists of both levels
# Every register and memory starts from a random state (seeds 1 to 3), then from all ones, as in
# sign-off's gate-level runs. The detailed lines are shown for the first start only.
MBIST_TOP_NETLIST ?= $(TOP_FINAL_NETLIST)
MBIST_BANK_NETLIST ?= $(BANK_FINAL_NETLIST)
MBIST_FOLDER ?= $(CHECKS)/mbist_faults
MBIST_FAULT_HOOKS ?= $(TEST_SOURCES)/tb/sram_faults.sv
MBIST_BENCH ?= $(TEST_SOURCES)/tb/moorea_rob_tb.sv $(TEST_SOURCES)/scripts/mbist_status_monitor.sv
MBIST_STARTS ?= 1 2 3 ones
MBIST_RUNS = write read sweep
MBIST_SHOWN = ^(cycle [0-9]+: |STATUS .*[(](done|idle|unknown)|SRAM |ERROR |BENCH )
.PHONY: mbist-faults-final
mbist-faults-final:
	mkdir -p $(MBIST_FOLDER)
	$(call netlist_bench_files,$(MBIST_FOLDER),$(MBIST_TOP_NETLIST),$(MBIST_BANK_NETLIST),$(SRAM_MODEL),$(MBIST_FAULT_HOOKS),\
	  $(MBIST_BENCH),$(MBIST_FOLDER)/files.f)
	rm -rf $(MBIST_FOLDER)/obj
	$(SIMULATOR_BUILD) --binary --timing -j $(TOOL_THREADS) --build-jobs $(TOOL_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-MULTIDRIVEN -Wno-SPECIFYIGN -Wno-NOLATCH --x-initial unique --x-assign unique -CFLAGS -O1 -DSRAM_FAULTS \
	  --top-module moorea_rob_tb -Mdir $(MBIST_FOLDER)/obj -o moorea_rob_tb -f $(MBIST_FOLDER)/files.f \
	  > $(MBIST_FOLDER)/build.log 2>&1 || { tail -20 $(MBIST_FOLDER)/build.log; echo "MBIST fault runs: FAIL (no build)"; exit 1; }
	status=0; shown=1; \
	for start in $(MBIST_STARTS); do \
	  reset="+verilator+rand+reset+2 +verilator+seed+$$start"; \
	  if [ $$start = ones ]; then reset=+verilator+rand+reset+1; fi; \
	  for run in $(MBIST_RUNS); do \
	    plusargs="+test=mbist_faults +sram_fault_side=$$run"; \
	    if [ $$run = sweep ]; then plusargs=+test=mbist_sweep; fi; \
	    log=$(MBIST_FOLDER)/$${run}_$$start.log; code=0; \
	    timeout 600 $(MBIST_FOLDER)/obj/moorea_rob_tb $$reset $$plusargs +period_ns=$(CLK_PERIOD_NS) > $$log 2>&1 || code=$$?; \
	    if [ $$shown = 1 ]; then echo "== $$plusargs, start $$start"; grep -E "$(MBIST_SHOWN)" $$log || true; \
	    else grep -E "^ERROR " $$log | head -5 || true; fi; \
	    if [ $$code -ne 0 ] || ! grep -q "^BENCH PASS" $$log; then \
	      echo "MBIST $$run, start $$start: FAIL (exit $$code, see $$log)"; status=1; \
	    else echo "MBIST $$run, start $$start: PASS"; fi; \
	  done; \
	  shown=0; \
	done; \
	if [ $$status -ne 0 ]; then echo "MBIST fault runs on the final netlists: FAIL"; exit 1; fi; \
	echo "MBIST fault runs on the final netlists: PASS"

# Four-state reset of the RTL, then of the synthesized netlists with the kit's cells
XCHECK_RTL ?= $(RTL_FILES)
XCHECK_FOLDER ?= $(CHECKS)/xcheck
XCHECK_BENCH ?= $(TEST_SOURCES)/scripts/xcheck_reset.sv
XCHECK_TOP_NETLIST ?= $(TOP)/synth/moorea_rob.v
XCHECK_BANK_NETLIST ?= $(BANK)/synth/rob_bank.v
.PHONY: xcheck xcheck-rtl xcheck-netlist
xcheck: xcheck-rtl xcheck-netlist

xcheck-rtl:
	mkdir -p $(XCHECK_FOLDER)
	printf '%s\n' $(abspath $(XCHECK_RTL)) $(SRAM_MODEL) $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	  $(XCHECK_BENCH) > $(XCHECK_FOLDER)/rtl.f
	$(call four_state_sim,$(XCHECK_FOLDER)/rtl.f,xcheck_reset,$(XCHECK_FOLDER)/rtl.log)

xcheck-netlist:
	mkdir -p $(XCHECK_FOLDER)/netlist
	$(call netlist_bench_files,$(XCHECK_FOLDER)/netlist,$(XCHECK_TOP_NETLIST),$(XCHECK_BANK_NETLIST),$(SRAM_MODEL),,\
	  $(XCHECK_BENCH),$(XCHECK_FOLDER)/netlist.f)
	$(call four_state_sim,$(XCHECK_FOLDER)/netlist.f,xcheck_reset,$(XCHECK_FOLDER)/netlist.log)

# Flat timing of the top with its partitions, every mode at SS and FF, then the top's arrivals
# at the partition pins against the partition's hold budgets (reported against a 5 ps margin),
# each partition's clock offset at both corners, the SS offsets against the partition SDC's SS
# terms, and the SS setup slack through its pins by the partition SDC's input and output groups
FLAT_FOLDER ?= $(CHECKS)/flat_timing
# The nets of an ECO, whose paths flat timing names (revision 2)
FLAT_CHANGED_NETS ?=
# Least setup slack at SS in every mode, the specification's flat-timing target
FLAT_SETUP_FLOOR_PS ?= 15
HOLD_BUDGET_MARGIN ?= 5
.PHONY: flat-timing
flat-timing:
	mkdir -p $(FLAT_FOLDER)
	@for file in $(TOP_FINAL_NETLIST) $(BANK_FINAL_NETLIST); do \
	  test -f $$file || { echo "flat timing: FAIL ($$file is missing)"; exit 1; }; done
	status=0; \
	for mode in $(FLAT_MODES); do \
	  SIGNOFF_MODE=$$mode REPORTS=$(FLAT_FOLDER) SDC=$(TOP_SDC) SS_LIBS="$(SS_LIBS) $(SRAM_LIB)" FF_LIBS="$(FF_LIBS) $(SRAM_LIB)" \
	    TOP_NETLIST=$(TOP_FINAL_NETLIST) PARTITION_NETLIST=$(BANK_FINAL_NETLIST) \
	    TOP_SPEF_SS=$(TOP_SPEF_SS) TOP_SPEF_FF=$(TOP_SPEF_FF) PARTITION_SPEF_SS=$(BANK_SPEF_SS) PARTITION_SPEF_FF=$(BANK_SPEF_FF) \
	    PARTITION_SDC=$(BANK_SDC) MOOREA_ROB_FLOW=$(TOP_FLOW) CHANGED_NETS=$(FLAT_CHANGED_NETS) \
	    SETUP_FLOOR_PS=$(FLAT_SETUP_FLOOR_PS) $(PNR_RUN) $(ROOT)/scripts/flat_timing.tcl > $(FLAT_FOLDER)/$$mode.log 2>&1 || status=1; \
	  grep -h "^FLAT" $(FLAT_FOLDER)/$$mode.log || { tail -5 $(FLAT_FOLDER)/$$mode.log; status=1; }; \
	done; \
	$(PYTHON) scripts/hold_contract.py --margin $(HOLD_BUDGET_MARGIN) \
	  $(foreach mode,$(FLAT_MODES),$(FLAT_FOLDER)/$(mode)_partition_inputs.rpt) || status=1; \
	exit $$status

# Its bad input for the SS terms: a partition SDC whose input term lies under the greatest
# offset and whose output and offer terms lie over the least
.PHONY: flat-timing-schedule-selftest
flat-timing-schedule-selftest:
	mkdir -p $(SELFTEST)
	sed -f tests/cases/flat_timing_schedule_terms.sed $(BANK_SDC) > $(SELFTEST)/rob_bank_schedule_terms.sdc
	test "$$(diff $(BANK_SDC) $(SELFTEST)/rob_bank_schedule_terms.sdc | grep -c '^>')" = 3
	$(call expect_failure,flat_timing_schedule,FLAT func FAIL: .*schedule_input_ss 5 ps is under the greatest SS offset,\
	  $(MAKE) --no-print-directory flat-timing FLAT_MODES=func FLAT_FOLDER=$(SELFTEST)/flat_timing_schedule \
	  BANK_SDC=$(SELFTEST)/rob_bank_schedule_terms.sdc)
	for reason in "schedule_output_ss 60 ps exceeds the least SS offset" "schedule_offer_ss 60 ps exceeds the least SS offset"; do \
	  grep -q "FLAT func FAIL: .*$$reason" $(SELFTEST)/flat_timing_schedule.log \
	    || { echo "selftest flat_timing_schedule: FAIL, no '$$reason'"; exit 1; }; \
	  echo "selftest flat_timing_schedule: fails as it should: $$reason"; \
	done

# Partition hold budgets as the top's clock-tree stage counts them, redone on the final database
# at FF alone with the final parasitics and the layout's port references, against flat timing's
# figures in the functional mode (run flat-timing first). A group's least figure may differ by
# HOLD_VIEW_LIMIT_PS. The largest difference at one pin is listed too, without a limit.
# The scan_in group launches on the falling edge, and the stage leaves it to flat timing.
HOLD_VIEW_FOLDER ?= $(CHECKS)/hold_view_compare
HOLD_VIEW_LIMIT_PS ?= 2.0
HOLD_VIEW_FALLING := scan_in
TOP_FINAL_DB ?= $(TOP_FINAL)/6_final.odb
TOP_FINAL_SDC ?= $(TOP_FINAL)/6_final.sdc
# $(call hold_view_compare,VIEW_LOG,FLAT_LOG,OPTIONS)
hold_view_compare = $(PYTHON) scripts/partition_hold_compare.py --view $(1) --flat $(2) --limit $(HOLD_VIEW_LIMIT_PS) \
  --falling $(HOLD_VIEW_FALLING) $(3)
.PHONY: hold-view-compare hold-view-compare-selftest
hold-view-compare:
	mkdir -p $(HOLD_VIEW_FOLDER)
	@for file in $(TOP_FINAL_DB) $(TOP_FINAL_SDC) $(TOP_SPEF_FF) $(TOP_BANK_LIB_FAST) $(BANK_CLOCK_MEAN_FILE) \
	  $(FLAT_FOLDER)/func.log $(FLAT_FOLDER)/func_partition_inputs.rpt; do \
	  test -f $$file || { echo "hold view compare: FAIL ($$file is missing)"; exit 1; }; done
	REPORTS=$(HOLD_VIEW_FOLDER) FF_LIBS="$(FF_LIBS) $(SRAM_LIB) $(TOP_BANK_LIB_FAST)" TOP_DB=$(TOP_FINAL_DB) \
	  TOP_SPEF=$(TOP_SPEF_FF) LAYOUT_SDC=$(TOP_FINAL_SDC) SDC=$(TOP_SDC) BANK_SDC_FILE=$(BANK_SDC) \
	  BANK_CLOCK_MEAN_FF=$(BANK_CLOCK_MEAN_FF) MOOREA_ROB_FLOW=$(TOP_FLOW) \
	  $(call pnr_script,$(ROOT)/scripts/partition_hold_compare.tcl,$(HOLD_VIEW_FOLDER)/view.log)
	grep -h "^VIEW" $(HOLD_VIEW_FOLDER)/view.log
	$(call hold_view_compare,$(HOLD_VIEW_FOLDER)/view.log,$(FLAT_FOLDER)/func.log,--view-pins \
	  $(HOLD_VIEW_FOLDER)/view_partition_inputs.rpt --flat-pins $(FLAT_FOLDER)/func_partition_inputs.rpt) | tee $(HOLD_VIEW_FOLDER)/compare.txt

# Terms between the two counts at each group's least pin and at the pin where they differ most
# (run hold-view-compare first): the leaf driver, wire and tree of each partition clock pin, the
# table, the port reference and the data arrival, from the top session, the partition's view
# session and flat timing's session (a listing, no pass or fail)
HOLD_TERMS_FOLDER ?= $(CHECKS)/hold_view_terms
.PHONY: hold-view-terms
hold-view-terms:
	mkdir -p $(HOLD_TERMS_FOLDER)
	@for file in $(HOLD_VIEW_FOLDER)/compare.txt $(HOLD_VIEW_FOLDER)/view.log $(FLAT_FOLDER)/func.log \
	  $(BANK_FINAL)/rob_bank.odb $(BANK_CLOCK_MEAN_FILE); do \
	  test -f $$file || { echo "hold view terms: FAIL ($$file is missing)"; exit 1; }; done
	pins="$$(awk '$$3 ~ /^-?[0-9.]+$$/ && $$5 ~ /^-?[0-9.]+$$/ {sub(/,$$/, "", $$6); print $$6} \
	  /largest difference at one pin/ {print $$NF}' $(HOLD_VIEW_FOLDER)/compare.txt | sort -u)"; \
	layout="$$(awk '$$1 == "VIEW" && $$2 == "reference" && $$3 == "clk" {print $$4}' $(HOLD_VIEW_FOLDER)/view.log)"; \
	flat="$$(awk '$$1 == "FLAT" && $$3 == "reference" && $$4 == "clk" {sub(/,$$/, "", $$5); print $$5}' $(FLAT_FOLDER)/func.log)"; \
	test -n "$$pins" -a -n "$$layout" -a -n "$$flat" || { echo "hold view terms: FAIL (no least pins or port references)"; exit 1; }; \
	export PINS="$$pins" REPORTS=$(HOLD_TERMS_FOLDER) SDC=$(TOP_SDC); \
	for side in "top:$$layout:top" "flat_reference:$$flat:top"; do \
	  TERMS_SIDE=$${side##*:} REFERENCE=$$(echo $$side | cut -d: -f2) FF_LIBS="$(FF_LIBS) $(SRAM_LIB) $(TOP_BANK_LIB_FAST)" \
	    TOP_DB=$(TOP_FINAL_DB) TOP_SPEF=$(TOP_SPEF_FF) $(PNR_RUN) $(ROOT)/scripts/partition_hold_terms.tcl \
	    > $(HOLD_TERMS_FOLDER)/$${side%%:*}.log 2>&1 || { tail -5 $(HOLD_TERMS_FOLDER)/$${side%%:*}.log; exit 1; }; \
	done; \
	TERMS_SIDE=view LIBS="$(FF_LIBS) $(SRAM_LIB)" STAGE_DB=$(BANK_FINAL)/rob_bank.odb SPEF=$(BANK_SPEF_FF) SDC=$(BANK_SDC) \
	  SDC_PORT_DRIVERS=0 $(PNR_RUN) $(ROOT)/scripts/partition_hold_terms.tcl > $(HOLD_TERMS_FOLDER)/view.log 2>&1 \
	  || { tail -5 $(HOLD_TERMS_FOLDER)/view.log; exit 1; }; \
	TERMS_SIDE=flat REFERENCE=$$flat FF_LIBS="$(FF_LIBS) $(SRAM_LIB)" TOP_NETLIST=$(TOP_FINAL_NETLIST) \
	  PARTITION_NETLIST=$(BANK_FINAL_NETLIST) TOP_SPEF=$(TOP_SPEF_FF) PARTITION_SPEF=$(BANK_SPEF_FF) \
	  $(PNR_RUN) $(ROOT)/scripts/partition_hold_terms.tcl > $(HOLD_TERMS_FOLDER)/flat.log 2>&1 \
	  || { tail -5 $(HOLD_TERMS_FOLDER)/flat.log; exit 1; }; \
	$(PYTHON) scripts/partition_hold_terms.py --folder $(HOLD_TERMS_FOLDER) --clock-mean $(BANK_CLOCK_MEAN_FILE) \
	  --pins $$pins | tee $(HOLD_TERMS_FOLDER)/terms.txt

# Its bad input: layout H's figures, which agree, with flat timing's feed-through figure moved by 3 ps
hold-view-compare-selftest:
	mkdir -p $(SELFTEST)
	$(call hold_view_compare,tests/cases/hold_view_layout_h.rpt,tests/cases/hold_view_layout_h_flat_func.rpt) \
	  > $(SELFTEST)/hold_view_compare_real.log || { cat $(SELFTEST)/hold_view_compare_real.log; \
	  echo "selftest hold_view_compare: FAIL, layout H's figures do not pass"; exit 1; }
	sed -f tests/cases/hold_view_moved_figure.sed tests/cases/hold_view_layout_h_flat_func.rpt > $(SELFTEST)/hold_view_moved_figure.log
	test "$$(diff tests/cases/hold_view_layout_h_flat_func.rpt $(SELFTEST)/hold_view_moved_figure.log | grep -c '^>')" = 1
	$(call expect_failure,hold_view_compare,hold view compare: feed_through differs by -3.5 ps,\
	  $(call hold_view_compare,tests/cases/hold_view_layout_h.rpt,$(SELFTEST)/hold_view_moved_figure.log))

# Read and write clocks of the ten SRAM macros in the functional mode, flat over both levels
# at SS and FF (read with the flat timing's steps) and at TT (a session of its own), against
# the separation that the integration notes let the macro ask for
SRAM_CLOCKS_FOLDER ?= $(CHECKS)/sram_clocks
SRAM_CLOCK_BOUND_PS ?= 150
SRAM_MACROS := $(foreach bank,0 1 2 3,u_bank$(bank)/u_sram0.u_macro u_bank$(bank)/u_sram1.u_macro) \
  u_exception_sram.u_macro u_pc_store.u_macro
TT_LIBS = $(filter-out %_250407.lib.gz,$(call corner_libs,TT))
TOP_SPEF_TT ?= $(TOP_SPEF_SS)
BANK_SPEF_TT ?= $(BANK_SPEF_SS)
.PHONY: sram-clocks
sram-clocks:
	mkdir -p $(SRAM_CLOCKS_FOLDER)
	rm -f $(SRAM_CLOCKS_FOLDER)/arrivals_*.rpt
	@for file in $(TOP_FINAL_NETLIST) $(BANK_FINAL_NETLIST); do \
	  test -f $$file || { echo "SRAM clocks: FAIL ($$file is missing)"; exit 1; }; done
	status=0; \
	for corners in "ss ff" tt; do \
	  log=$(SRAM_CLOCKS_FOLDER)/$${corners// /_}.log; \
	  SIGNOFF_MODE=func SRAM_CORNERS="$$corners" REPORTS=$(SRAM_CLOCKS_FOLDER) SDC=$(TOP_SDC) \
	    SS_LIBS="$(SS_LIBS) $(SRAM_LIB)" FF_LIBS="$(FF_LIBS) $(SRAM_LIB)" TT_LIBS="$(TT_LIBS) $(SRAM_LIB)" \
	    TOP_NETLIST=$(TOP_FINAL_NETLIST) PARTITION_NETLIST=$(BANK_FINAL_NETLIST) \
	    TOP_SPEF_SS=$(TOP_SPEF_SS) TOP_SPEF_FF=$(TOP_SPEF_FF) TOP_SPEF_TT=$(TOP_SPEF_TT) \
	    PARTITION_SPEF_SS=$(BANK_SPEF_SS) PARTITION_SPEF_FF=$(BANK_SPEF_FF) PARTITION_SPEF_TT=$(BANK_SPEF_TT) \
	    $(PNR_RUN) $(ROOT)/scripts/sram_clocks.tcl > $$log 2>&1 || status=1; \
	  grep -h "^SRAM_CLOCKS" $$log || { tail -5 $$log; status=1; }; \
	done; \
	$(PYTHON) scripts/sram_clocks.py --macros "$(SRAM_MACROS)" --corners ss tt ff --bound-ps $(SRAM_CLOCK_BOUND_PS) \
	  --period-ps $(CLK_PERIOD_PS) --table $(SRAM_CLOCKS_FOLDER)/table.rst \
	  $(SRAM_CLOCKS_FOLDER)/arrivals_ss_ff.rpt $(SRAM_CLOCKS_FOLDER)/arrivals_tt.rpt || status=1; \
	exit $$status

# SDF of both levels' final netlists at SS and FF, from their signed-off parasitics
# The top's file covers its partitions, each read with its own netlist and SPEF. The scan
# shift runs take the shift mode's file, the capture runs that of the capture mode and the
# TAP and MBIST run that of the mbist mode.
SDF_FOLDER ?= $(CHECKS)/sdf
SDF_PARTITIONS := u_bank0 u_bank1 u_bank2 u_bank3
# $(call sdf_write,TOP,MODE,FILES)
define sdf_write
	SIGNOFF_MODE=$(2) SDF_TOP=$(1) REPORTS=$(SDF_FOLDER) SS_LIBS="$(SS_LIBS) $(SRAM_LIB)" FF_LIBS="$(FF_LIBS) $(SRAM_LIB)" \
	  SDF_SS=$(SDF_FOLDER)/$(1)_$(2)_ss.sdf SDF_FF=$(SDF_FOLDER)/$(1)_$(2)_ff.sdf $(3) \
	  $(PNR_RUN) $(ROOT)/scripts/sdf_write.tcl > $(SDF_FOLDER)/$(1)_$(2).log 2>&1 || { tail -20 $(SDF_FOLDER)/$(1)_$(2).log; exit 1; }
	grep -h "^SDF" $(SDF_FOLDER)/$(1)_$(2).log
endef
SDF_BANK_FILES = NETLISTS=$(BANK_FINAL_NETLIST) SPEF_SS=$(BANK_SPEF_SS) SPEF_FF=$(BANK_SPEF_FF) SDC=$(BANK_SDC)
SDF_TOP_FILES = NETLISTS="$(BANK_FINAL_NETLIST) $(TOP_FINAL_NETLIST)" SPEF_SS=$(TOP_SPEF_SS) SPEF_FF=$(TOP_SPEF_FF) SDC=$(TOP_SDC) \
  PARTITIONS="$(SDF_PARTITIONS)" PARTITION_SPEF_SS=$(BANK_SPEF_SS) PARTITION_SPEF_FF=$(BANK_SPEF_FF)
.PHONY: sdf-write
sdf-write:
	mkdir -p $(SDF_FOLDER)
	$(call sdf_write,rob_bank,shift,$(SDF_BANK_FILES))
	$(call sdf_write,moorea_rob,shift,$(SDF_TOP_FILES))
	$(call sdf_write,moorea_rob,capture,$(SDF_TOP_FILES))
	$(call sdf_write,moorea_rob,mbist,$(SDF_TOP_FILES))

# Timed simulations of the final netlists on that SDF, at SS with the slow value of each
# triple and at FF with the fast one: sdf-shift-LEVEL-CORNER shifts a pattern through every
# chain with the three clocks in phase at 10 ns, sdf-capture-moorea_rob-CORNER loads every chain
# the same way, gives clk alone a launch and a capture pulse at the grade's period and unloads,
# and sdf-mbist-moorea_rob-CORNER runs the TAP bench, whose MBIST runs start from the TAP and
# from AHB, at the functional periods.
# A capture run compares every bit unloaded with those of the same bench run zero-delay,
# unknown bits included. It fails when no flop changed value in capture, or when none took
# at the capture edge a value other than at the launch edge (the zero-delay bench once more
# without the capture pulse).
# Every run fails on any timing check violation, which in a shift or capture run also makes
# the flop unknown. The benches set their inputs first and start the clocks a period later.
# In the TAP bench the first stages of the synchronizers sample other clocks, so there the
# setup and hold violations of their D pin are listed, not counted, and no violation makes a
# flop unknown.
# SDF_FILE replaces the run's SDF, for the bad input.
SDF_SIM_FOLDER ?= $(CHECKS)/sdf_sim
SDF_SRAM_MODEL ?= $(SRAM_MODEL)
SDF_RUNS ?= shift-rob_bank-ss shift-rob_bank-ff shift-moorea_rob-ss shift-moorea_rob-ff capture-moorea_rob-ss \
  capture-moorea_rob-ff mbist-moorea_rob-ss mbist-moorea_rob-ff
SDF_FILE ?=
SDF_ASYNC_STAGES := _sync[.]stage1
SDF_SHIFT_rob_bank = --netlist $(BANK_FINAL_NETLIST) --chains $(BANK_CHAINS)
SDF_SHIFT_moorea_rob = --netlist $(TOP_FINAL_NETLIST) --netlist $(BANK_FINAL_NETLIST) --chains $(TOP_CHAINS) \
  --partition-chains 'u_bank[0-3]=$(BANK_CHAINS)'
sdf_level = $(firstword $(subst -, ,$(1)))
sdf_corner = $(lastword $(subst -, ,$(1)))
sdf_value = $(if $(filter ff,$(call sdf_corner,$(1))),min,max)
sdf_file = $(or $(SDF_FILE),$(SDF_FOLDER)/$(call sdf_level,$(1))_$(2)_$(call sdf_corner,$(1)).sdf)

.PHONY: sdf-sim
sdf-sim:
	status=0; for run in $(SDF_RUNS); do $(MAKE) --no-print-directory sdf-$$run || status=1; done; \
	if [ $$status -ne 0 ]; then echo "timed simulations: FAIL"; exit 1; fi; \
	echo "timed simulations: PASS"

sdf-shift-%:
	rm -rf $(SDF_SIM_FOLDER)/shift-$*
	$(PYTHON) scripts/sdf_sim.py shift --top $(call sdf_level,$*) $(SDF_SHIFT_$(call sdf_level,$*)) --model $(SRAM_MODEL) \
	  --cells $(PLATFORM_DIR)/verilog/stdcell --folder $(SDF_SIM_FOLDER)/shift-$*
	$(call timed_sim,$(SDF_SIM_FOLDER)/shift-$*/files.f,scan_shift_tb,$(call sdf_file,$*,shift),$(call sdf_value,$*),\
	  scan_shift_tb.dut,$(SDF_SIM_FOLDER)/shift-$*/shift.log,x)
	status=0; \
	$(call timed_result,$(SDF_SIM_FOLDER)/shift-$*/shift.log,$(call sdf_file,$*,shift),$(call sdf_value,$*),) || status=1; \
	$(PYTHON) scripts/sdf_sim.py check --folder $(SDF_SIM_FOLDER)/shift-$* --log $(SDF_SIM_FOLDER)/shift-$*/shift.log \
	  --label "timed scan shift $*" || status=1; \
	if [ $$status -ne 0 ]; then echo "timed scan shift $*: FAIL"; exit 1; fi; \
	echo "timed scan shift $*: PASS"

sdf-capture-%:
	rm -rf $(SDF_SIM_FOLDER)/capture-$*
	$(PYTHON) scripts/sdf_sim.py capture --top $(call sdf_level,$*) $(SDF_SHIFT_$(call sdf_level,$*)) --model $(SRAM_MODEL) \
	  --cells $(PLATFORM_DIR)/verilog/stdcell --folder $(SDF_SIM_FOLDER)/capture-$* --period-ns $(CLK_PERIOD_NS)
	$(call zero_delay_sim,$(SDF_SIM_FOLDER)/capture-$*/zero_delay.f,scan_capture_tb,$(SDF_SIM_FOLDER)/capture-$*/zero_delay.log,)
	$(call zero_delay_sim,$(SDF_SIM_FOLDER)/capture-$*/zero_delay.f,scan_capture_tb,$(SDF_SIM_FOLDER)/capture-$*/launch_only.log,\
	  +launch_only)
	$(call timed_sim,$(SDF_SIM_FOLDER)/capture-$*/files.f,scan_capture_tb,$(call sdf_file,$*,capture),$(call sdf_value,$*),\
	  scan_capture_tb.dut,$(SDF_SIM_FOLDER)/capture-$*/capture.log,x)
	status=0; \
	$(call timed_result,$(SDF_SIM_FOLDER)/capture-$*/capture.log,$(call sdf_file,$*,capture),$(call sdf_value,$*),) \
	  || status=1; \
	$(PYTHON) scripts/sdf_sim.py compare --folder $(SDF_SIM_FOLDER)/capture-$* --timed $(SDF_SIM_FOLDER)/capture-$*/capture.log \
	  --zero-delay $(SDF_SIM_FOLDER)/capture-$*/zero_delay.log --launch-only $(SDF_SIM_FOLDER)/capture-$*/launch_only.log \
	  --label "timed scan capture $*" || status=1; \
	if [ $$status -ne 0 ]; then echo "timed scan capture $*: FAIL"; exit 1; fi; \
	echo "timed scan capture $*: PASS"

sdf-mbist-%:
	rm -rf $(SDF_SIM_FOLDER)/mbist-$*
	$(PYTHON) scripts/sdf_sim.py models --netlist $(TOP_FINAL_NETLIST) --netlist $(BANK_FINAL_NETLIST) --model $(SDF_SRAM_MODEL) \
	  --cells $(PLATFORM_DIR)/verilog/stdcell --folder $(SDF_SIM_FOLDER)/mbist-$*
	printf '%s\n' $(SDF_SIM_FOLDER)/mbist-$*/cells.v $(TEST_SOURCES)/rtl/rob_pkg.sv $(abspath $(SDF_SRAM_MODEL) $(BANK_FINAL_NETLIST) \
	  $(TOP_FINAL_NETLIST)) $(TAP_BENCH) "+clk_period_ns=$(CLK_PERIOD_NS)" > $(SDF_SIM_FOLDER)/mbist-$*/files.f
	$(call timed_sim,$(SDF_SIM_FOLDER)/mbist-$*/files.f,tap_final_tb,$(call sdf_file,$*,mbist),$(call sdf_value,$*),\
	  tap_final_tb.dut,$(SDF_SIM_FOLDER)/mbist-$*/tap.log,report)
	grep -E "^TAP " $(SDF_SIM_FOLDER)/mbist-$*/tap.log || true
	status=0; \
	$(call timed_result,$(SDF_SIM_FOLDER)/mbist-$*/tap.log,$(call sdf_file,$*,mbist),$(call sdf_value,$*),$(SDF_ASYNC_STAGES)) \
	  || status=1; \
	code=$$(cat $(SDF_SIM_FOLDER)/mbist-$*/tap.log.status); \
	if [ "$$code" != 0 ] || ! grep -q "^TAP SUMMARY PASS" $(SDF_SIM_FOLDER)/mbist-$*/tap.log; then \
	  echo "TAP bench on the SDF: FAIL (exit $$code, see $(SDF_SIM_FOLDER)/mbist-$*/tap.log)"; status=1; fi; \
	if [ $$status -ne 0 ]; then echo "timed TAP and MBIST run $*: FAIL"; exit 1; fi; \
	echo "timed TAP and MBIST run $*: PASS"

# Probe of the negative-limit checks that the simulator calls infeasible
# Three scan flops on the probe's SDF: flop_pair has the two SE fall checks that no delay of SE can
# meet together (a negative hold while D is high and SI low, a short setup while D is low and SI high),
# as nearly every scan flop of the routed netlists has; flop_alone has the negative hold check alone, and
# flop_full a routed flop's whole set. With D high, SE falls before the capture edge early, inside the
# negative hold check's window near either end, and late; with D low, inside the short setup check's
# window and before it. Each case runs at SS and FF values. The lines must be those of SDF_PROBE_EXPECT.
SDF_PROBE_FOLDER ?= $(CHECKS)/sdf_probe
SDF_PROBE_SDF ?= $(ROOT)/tests/cases/negative_limit_probe.sdf
SDF_PROBE_EXPECT ?= $(ROOT)/tests/cases/negative_limit_probe.expect
# $(call sdf_probe_case,CASE-CORNER,BENCH,PLUSARGS,LABEL)
define sdf_probe_case
	mkdir -p $(SDF_PROBE_FOLDER)/$(1)
	printf '%s\n' $(SDF_PROBE_FOLDER)/cells.v $(ROOT)/tests/cases/negative_limit_probe.v \
	  $(ROOT)/tests/cases/$(2).sv $(3) > $(SDF_PROBE_FOLDER)/$(1)/files.f
	$(call timed_sim,$(SDF_PROBE_FOLDER)/$(1)/files.f,$(2),$(SDF_PROBE_SDF),$(call sdf_value,$(1)),\
	  $(2).dut,$(SDF_PROBE_FOLDER)/$(1)/probe.log,x)
	@{ $(call timed_probe,$(SDF_PROBE_FOLDER)/$(1)/probe.log,PROBE,$(1) ($(4))); } \
	  | tee -a $(SDF_PROBE_FOLDER)/lines.txt
endef
# $(call sdf_probe_run,CASE-CORNER,D,LEAD_PS)
sdf_probe_run = $(call sdf_probe_case,$(1),negative_limit_probe_tb,+d=$(2) +lead_ps=$(3),D $(2) and SE falling $(3) ps before CLK)
# $(call sdf_probe_si_run,CASE-CORNER,SE,SI_LEAD_PS,D_LEAD_PS)
sdf_probe_si_label = SE $(1)$(COMMA) SI rising $(2) ps $(if $(filter 0,$(3)),before CLK$(COMMA) D steady,and D falling $(3) ps before CLK)
sdf_probe_si_run = $(call sdf_probe_case,$(1),negative_limit_probe_si_tb,+se=$(2) +si_lead_ps=$(3) +d_lead_ps=$(4),$(call sdf_probe_si_label,$(2),$(3),$(4)))
COMMA := ,
.PHONY: sdf-probe
sdf-probe:
	rm -rf $(SDF_PROBE_FOLDER)
	$(PYTHON) scripts/sdf_sim.py models --netlist tests/cases/negative_limit_probe.v --cells $(PLATFORM_DIR)/verilog/stdcell \
	  --folder $(SDF_PROBE_FOLDER)
	$(call sdf_probe_run,early-ss,1,70)
	$(call sdf_probe_run,setup-ss,1,45)
	$(call sdf_probe_run,hold-ss,1,39)
	$(call sdf_probe_run,late-ss,1,30)
	$(call sdf_probe_run,short-ss,0,8)
	$(call sdf_probe_run,clear-ss,0,20)
	$(call sdf_probe_run,early-ff,1,40)
	$(call sdf_probe_run,setup-ff,1,25)
	$(call sdf_probe_run,hold-ff,1,20)
	$(call sdf_probe_run,late-ff,1,12)
	$(call sdf_probe_run,short-ff,0,5)
	$(call sdf_probe_run,clear-ff,0,12)
	$(call sdf_probe_si_run,si-shift-ss,1,20,0)
	$(call sdf_probe_si_run,si-d-moves-ss,1,20,10)
	$(call sdf_probe_si_run,si-functional-ss,0,20,0)
	$(call sdf_probe_si_run,si-shift-ff,1,8,0)
	$(call sdf_probe_si_run,si-d-moves-ff,1,8,1)
	$(call sdf_probe_si_run,si-functional-ff,0,8,0)
	grep -v "^#" $(SDF_PROBE_EXPECT) | diff - $(SDF_PROBE_FOLDER)/lines.txt > $(SDF_PROBE_FOLDER)/lines.diff \
	  || { cat $(SDF_PROBE_FOLDER)/lines.diff; echo "SDF probe: FAIL (lines differ from $(notdir $(SDF_PROBE_EXPECT)))"; exit 1; }
	echo "SDF probe: PASS (every line as in $(notdir $(SDF_PROBE_EXPECT)))"

# Targets that sign-off does not measure, with the top's sign-off level (revision 2 has its own)
TOP_LEVEL ?= moorea_rob$(GRADE_SUFFIX)
.PHONY: check-targets
check-targets:
	$(PYTHON) scripts/check_targets.py --partition-def $(BANK_FINAL_DEF) --top-def $(TOP_FINAL_DEF) \
	  --partition-chains $(BANK_CHAINS) --top-chains $(TOP_CHAINS) --lef '$(PLATFORM_DIR)/lef/*.lef' \
	  --partition-report $(BUILD)/signoff/rob_bank$(GRADE_SUFFIX)/report.json \
	  --top-report $(BUILD)/signoff/$(TOP_LEVEL)/report.json \
	  --partition-power $(BUILD)/signoff/rob_bank$(GRADE_SUFFIX)/power/instances.tsv \
	  --top-power $(BUILD)/signoff/$(TOP_LEVEL)/power/instances.tsv \
	  --partition-config signoff/rob_bank$(GRADE_SUFFIX).toml --top-config signoff/$(TOP_LEVEL).toml \
	  --sram-min-mw $(SRAM_MIN_MW)

# Every check on its bad input from tests/cases, each of which must fail for the stated reason
# $(call expect_failure,NAME,REASON,COMMAND)
define expect_failure
	if ( $(3) ) > $(SELFTEST)/$(1).log 2>&1; then echo "selftest $(1): FAIL, the check passed its bad input"; exit 1; fi
	grep -q -E "$(2)" $(SELFTEST)/$(1).log || { tail -5 $(SELFTEST)/$(1).log; echo "selftest $(1): FAIL, not for the reason '$(2)'"; exit 1; }
	echo "selftest $(1): fails as it should: $$(grep -m1 -E "$(2)" $(SELFTEST)/$(1).log)"
endef

.PHONY: check-selftest
check-selftest:
	rm -rf $(SELFTEST)
	mkdir -p $(SELFTEST)/xcheck/rtl
	test -f $(CHECKS)/equiv/rob_bank_ci.v || $(MAKE) --no-print-directory equiv-rob_bank-netlist
	sed -f tests/cases/equiv_one_gate.sed $(CHECKS)/equiv/rob_bank_ci.v > $(SELFTEST)/rob_bank_one_gate.v
	test "$$(diff $(CHECKS)/equiv/rob_bank_ci.v $(SELFTEST)/rob_bank_one_gate.v | grep -c '^>')" = 1
	$(call expect_failure,equiv,FAIL .exit 1,$(MAKE) --no-print-directory run-equiv-rob_bank \
	  EQUIV_NETLIST=$(SELFTEST)/rob_bank_one_gate.v EQUIV_FOLDER=$(SELFTEST)/equiv)
	$(call expect_failure,scan_sim,FAIL chain 5,$(PYTHON) scripts/scan_shift_sim.py --top scan_toy \
	  --netlist tests/cases/scan_broken_chain.v --chains tests/cases/scan_broken_chain.json \
	  --cells $(PLATFORM_DIR)/verilog/stdcell --folder $(SELFTEST)/scan --jobs $(TOOL_THREADS) --verilator "$(SIMULATOR_BUILD)")
	$(call expect_failure,scan_faults,FAIL chain 1: .* arrives after 3 cycles$$,$(PYTHON) scripts/scan_shift_sim.py \
	  --top scan_faults --netlist tests/cases/scan_shift_faults.v --chains tests/cases/scan_shift_faults.json \
	  --cells $(PLATFORM_DIR)/verilog/stdcell --folder $(SELFTEST)/scan_faults --jobs $(TOOL_THREADS) --verilator "$(SIMULATOR_BUILD)")
	for reason in "FAIL chain 2: .* arrives after 2 cycles with the opposite parity" \
	  "FAIL chain 3: chains.json states 3 flops, its element list gives 2" "FAIL chain 5: .* arrives after 1 cycle$$" \
	  "PASS chain 6: 2 flops, inverted" "scan shift scan_faults: 4 passed, 4 failed"; do \
	  grep -q -E "$$reason" $(SELFTEST)/scan_faults.log || { echo "selftest scan_faults: FAIL, no '$$reason'"; exit 1; }; \
	  echo "selftest scan_faults: as it should: $$(grep -m1 -E "$$reason" $(SELFTEST)/scan_faults.log)"; \
	done
	patch -s -o $(SELFTEST)/fakeregfile_stuck_bit.sv $(SRAM_MODEL) < tests/faults/sram_stuck_bit.patch
	$(call expect_failure,tap_mbist,TAP FAIL MBIST from the TAP: TAP reads 3ffa,$(MAKE) --no-print-directory tap-sim \
	  TAP_SRAM_MODEL=$(SELFTEST)/fakeregfile_stuck_bit.sv TAP_FOLDER=$(SELFTEST)/tap_mbist)
	sed -f tests/cases/tap_tdi_stuck.sed $(TOP_FINAL_NETLIST) > $(SELFTEST)/moorea_rob_tdi_stuck.v
	test "$$(diff $(TOP_FINAL_NETLIST) $(SELFTEST)/moorea_rob_tdi_stuck.v | grep -c '^>')" = 1
	$(call expect_failure,tap_bypass,TAP FAIL BYPASS 1111: a5c3 shifts out as 0000,$(MAKE) --no-print-directory tap-sim \
	  TAP_TOP_NETLIST=$(SELFTEST)/moorea_rob_tdi_stuck.v TAP_FOLDER=$(SELFTEST)/tap_bypass)
	sed -f tests/cases/mbist_fail_tied.sed $(BANK_FINAL_NETLIST) > $(SELFTEST)/rob_bank_fail_tied.v
	test "$$(diff $(BANK_FINAL_NETLIST) $(SELFTEST)/rob_bank_fail_tied.v | grep -c '^>')" = 1
	$(call expect_failure,mbist_faults,ERROR cycle [0-9]+: MBIST_STATUS reads 6. expected 22$$,$(MAKE) --no-print-directory \
	  mbist-faults-final MBIST_BANK_NETLIST=$(SELFTEST)/rob_bank_fail_tied.v MBIST_FOLDER=$(SELFTEST)/mbist_faults)
	cp $(XCHECK_RTL) $(SELFTEST)/xcheck/rtl/
	sed -i -f tests/cases/xcheck_unreset_walk_busy.sed $(SELFTEST)/xcheck/rtl/rob_bank_walk.sv
	! cmp -s rtl/rob_bank_walk.sv $(SELFTEST)/xcheck/rtl/rob_bank_walk.sv
	$(call expect_failure,xcheck,u_bank0.walk_busy is unknown,$(MAKE) --no-print-directory xcheck-rtl \
	  XCHECK_RTL="$(addprefix $(SELFTEST)/xcheck/rtl/,$(notdir $(XCHECK_RTL)))" XCHECK_FOLDER=$(SELFTEST)/xcheck)
	$(call expect_failure,flat_timing_floor,setup at SS under 1000 ps,$(MAKE) --no-print-directory flat-timing FLAT_MODES=func \
	  FLAT_FOLDER=$(SELFTEST)/flat_timing_floor FLAT_SETUP_FLOOR_PS=1000)
	$(call expect_failure,flat_timing,drivers without parasitics,$(MAKE) --no-print-directory flat-timing FLAT_MODES=func \
	  FLAT_FOLDER=$(SELFTEST)/flat_timing TOP_FINAL_NETLIST=$(TOP)/synth/moorea_rob.v BANK_FINAL_NETLIST=$(BANK)/synth/rob_bank.v \
	  BANK_SPEF_SS=tests/cases/flat_timing_wrong.spef TOP_SPEF_SS=tests/cases/flat_timing_wrong.spef)
	sed -f tests/cases/flat_timing_no_window_group.sed $(BANK_SDC) > $(SELFTEST)/rob_bank_no_window_group.sdc
	test "$$(diff $(BANK_SDC) $(SELFTEST)/rob_bank_no_window_group.sdc | grep -c '^<')" = 1
	$(call expect_failure,flat_timing_groups,FAIL: 156 partition pins in no setup group,$(MAKE) --no-print-directory \
	  flat-timing FLAT_MODES=func FLAT_FOLDER=$(SELFTEST)/flat_timing_groups BANK_SDC=$(SELFTEST)/rob_bank_no_window_group.sdc)
	$(call expect_failure,targets,FAIL ir/total,$(PYTHON) scripts/check_targets.py \
	  --partition-def tests/cases/targets_bad_partition.def --top-def tests/cases/targets_bad_partition.def \
	  --partition-chains tests/cases/targets_bad_chains.json --top-chains tests/cases/targets_bad_chains.json \
	  --partition-report tests/cases/targets_bad_ir_rob_bank.json --top-report tests/cases/targets_bad_ir_moorea_rob.json \
	  --partition-power tests/cases/targets_bad_power.tsv --top-power tests/cases/targets_bad_power.tsv --lef '$(PLATFORM_DIR)/lef/*.lef')
	for reason in "FAIL slvt/partition" "FAIL utilization/partition" "FAIL sram_power/partition" \
	  "FAIL chains/partition/lengths" "FAIL chains/partition/hops"; do \
	  grep -q "$$reason" $(SELFTEST)/targets.log || { echo "selftest targets: FAIL, no '$$reason'"; exit 1; }; \
	  echo "selftest targets: fails as it should: $$(grep -m1 "$$reason" $(SELFTEST)/targets.log)"; \
	done
	$(call expect_failure,floorplan,FAIL partition utilization,$(PYTHON) scripts/check_floorplan.py --top-def $(TOP)/place/3_place.def \
	  --partition-def tests/cases/targets_bad_partition.def --partition-floorplan-def tests/cases/targets_bad_partition.def \
	  --lef "$(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef" --lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef --lef $(TOP_BANK_LEF))
	grep -q "FAIL partition core" $(SELFTEST)/floorplan.log || { echo "selftest floorplan: FAIL, no 'FAIL partition core'"; exit 1; }
	$(call expect_failure,handoff_sdc,FAIL .*port 'dispatch_vaild' not found,$(PYTHON) scripts/handoff_readback.py \
	  --views $(HANDOFF) --platform $(PLATFORM_DIR) --die-def $(TOP_FINAL_DEF) --folder $(SELFTEST)/handoff \
	  --only sdc --sdc moorea_rob_func=tests/cases/handoff_unmatched.sdc)
	$(call expect_failure,handoff_lef,obstruction on M1 reaches .* outside the die,$(PYTHON) scripts/handoff_readback.py \
	  --views $(HANDOFF) --platform $(PLATFORM_DIR) --die-def $(TOP_FINAL_DEF) --folder $(SELFTEST)/handoff \
	  --only outline --lef tests/cases/handoff_rectangle.lef)
	sed -f tests/cases/grade_design_lost_run.sed designs/moorea_rob_1066.json > $(SELFTEST)/moorea_rob_1066_lost_run.json
	$(call expect_failure,grade_designs,FAIL .*differs from design.json,$(PYTHON) scripts/grade_designs.py \
	  --grade 1066 --period-ns $(GRADE_1066_PERIOD_NS) --compare design.json $(SELFTEST)/moorea_rob_1066_lost_run.json)
	$(call expect_failure,handoff_corners,FAIL .*arcs not faster at FF than at TT,$(PYTHON) scripts/handoff_readback.py \
	  --views $(HANDOFF) --platform $(PLATFORM_DIR) --die-def $(TOP_FINAL_DEF) --folder $(SELFTEST)/handoff \
	  --only corners --lib rob_bank_FF=$(HANDOFF)/lib/rob_bank_SS.lib)
	sed -f tests/cases/handoff_chains_renamed.sed $(TOP_CHAINS) > $(SELFTEST)/chains_renamed.json
	! cmp -s $(TOP_CHAINS) $(SELFTEST)/chains_renamed.json
	$(call expect_failure,test_description,FAIL .*chain 3: the netlist and the chain file part,$(PYTHON) \
	  scripts/test_description.py --top-netlist $(HANDOFF)/netlist/moorea_rob.v \
	  --partition-netlist $(HANDOFF)/netlist/rob_bank.v --chains $(SELFTEST)/chains_renamed.json \
	  --partition-chains $(BANK_CHAINS) --stitch-log $(TOP)/stitch/stitch.log --partition-stitch-log $(BANK)/stitch/stitch.log \
	  --sdc-dir $(HANDOFF)/sdc --rtl rtl --output $(SELFTEST)/test)
	$(call expect_failure,drc_windows,holds no window GDS,$(PYTHON) scripts/drc_windows.py --total 50 tests/cases)
	test -f $(SDF_FOLDER)/moorea_rob_shift_ff.sdf || $(MAKE) --no-print-directory sdf-write
	$(PYTHON) scripts/sdf_sim.py lockup-skew --chains $(TOP_CHAINS) --partition-chains 'u_bank[0-3]=$(BANK_CHAINS)' \
	  --sdf $(SDF_FOLDER)/moorea_rob_shift_ff.sdf --output $(SELFTEST)/moorea_rob_lockup_skew.sdf > $(SELFTEST)/sdf_lockup_skew.txt \
	  || { cat $(SELFTEST)/sdf_lockup_skew.txt; exit 1; }
	cat $(SELFTEST)/sdf_lockup_skew.txt
	test "$$(diff $(SDF_FOLDER)/moorea_rob_shift_ff.sdf $(SELFTEST)/moorea_rob_lockup_skew.sdf | grep -c '^>')" = 2
	$(call expect_failure,sdf_shift,FAIL chain 0: .* arrives after [0-9]+ cycles$$,$(MAKE) --no-print-directory \
	  sdf-shift-moorea_rob-ff SDF_FILE=$(SELFTEST)/moorea_rob_lockup_skew.sdf SDF_SIM_FOLDER=$(SELFTEST)/sdf_sim)
	cycles="$$(sed -n 's/.* to arrive after \([0-9]*\) cycles$$/\1/p' $(SELFTEST)/sdf_lockup_skew.txt)"; \
	test -n "$$cycles" && grep -q -E "^FAIL chain 0: .* arrives after $$cycles cycles$$" $(SELFTEST)/sdf_shift.log \
	  || { echo "selftest sdf_shift: FAIL, chain 0 does not arrive one cycle early"; exit 1; }
	test -f $(SDF_FOLDER)/moorea_rob_capture_ss.sdf || $(MAKE) --no-print-directory sdf-write
	$(MAKE) --no-print-directory sdf-capture-moorea_rob-ss SDF_SIM_FOLDER=$(SELFTEST)/sdf_reference > $(SELFTEST)/sdf_capture_real.log \
	  || { tail -3 $(SELFTEST)/sdf_capture_real.log; echo "selftest sdf_capture: FAIL, the real run does not pass"; exit 1; }
	$(PYTHON) scripts/sdf_sim.py slow-path --folder $(SELFTEST)/sdf_reference/capture-moorea_rob-ss \
	  --zero-delay $(SELFTEST)/sdf_reference/capture-moorea_rob-ss/zero_delay.log \
	  --launch-only $(SELFTEST)/sdf_reference/capture-moorea_rob-ss/launch_only.log --chains $(TOP_CHAINS) \
	  --partition-chains 'u_bank[0-3]=$(BANK_CHAINS)' --sdf $(SDF_FOLDER)/moorea_rob_capture_ss.sdf \
	  --output $(SELFTEST)/moorea_rob_capture_slow.sdf > $(SELFTEST)/sdf_capture_slow_path.txt \
	  || { cat $(SELFTEST)/sdf_capture_slow_path.txt; exit 1; }
	cat $(SELFTEST)/sdf_capture_slow_path.txt
	test "$$(diff $(SDF_FOLDER)/moorea_rob_capture_ss.sdf $(SELFTEST)/moorea_rob_capture_slow.sdf | grep -c '^>')" = 1
	$(call expect_failure,sdf_capture,FAIL chain [0-7]: unload cycle [0-9]+ .flop [0-9]+ from scan-in.: timed [01]. zero-delay [01]$$,\
	  $(MAKE) --no-print-directory sdf-capture-moorea_rob-ss SDF_FILE=$(SELFTEST)/moorea_rob_capture_slow.sdf \
	  SDF_SIM_FOLDER=$(SELFTEST)/sdf_sim)
	expected="$$(sed -n 's/^slow path: .*, so expect //p' $(SELFTEST)/sdf_capture_slow_path.txt)"; \
	test -n "$$expected" && grep -q -F "$$expected" $(SELFTEST)/sdf_capture.log \
	  && grep -q -E "capture moorea_rob-ss: [0-9]+ bits compared, 1 differ" $(SELFTEST)/sdf_capture.log \
	  || { echo "selftest sdf_capture: FAIL, not exactly the bit behind the slow wire differs"; exit 1; }
	sed -f tests/cases/sdf_negative_delay.sed $(SDF_FOLDER)/rob_bank_shift_ff.sdf > $(SELFTEST)/rob_bank_negative_delay.sdf
	test "$$(diff $(SDF_FOLDER)/rob_bank_shift_ff.sdf $(SELFTEST)/rob_bank_negative_delay.sdf | grep -c '^>')" = 1
	$(call expect_failure,sdf_negative_delay,negative delay: .*IOPATH A Y .-0.250::,$(MAKE) --no-print-directory \
	  sdf-shift-rob_bank-ff SDF_FILE=$(SELFTEST)/rob_bank_negative_delay.sdf SDF_SIM_FOLDER=$(SELFTEST)/sdf_sim)
	grep -q -E "^timed run .*FAIL .*[0-9]+ negative delays clamped" $(SELFTEST)/sdf_negative_delay.log \
	  || { echo "selftest sdf_negative_delay: FAIL, the clamped delay does not fail the run"; exit 1; }
	test -f $(SDF_SIM_FOLDER)/shift-rob_bank-ff/shift.log.status || $(MAKE) --no-print-directory sdf-shift-rob_bank-ff
	sed -f tests/cases/sdf_cut_path.sed $(SDF_FOLDER)/rob_bank_shift_ff.sdf > $(SELFTEST)/rob_bank_cut_path.sdf
	test "$$(diff $(SDF_FOLDER)/rob_bank_shift_ff.sdf $(SELFTEST)/rob_bank_cut_path.sdf | grep -c '^>')" = 1
	$(call expect_failure,sdf_cut_path,^timed run .*FAIL .*rob_bank_cut_path.sdf: line [0-9]+: cannot read '.IOPATH [^']*::',\
	  $(call timed_result,$(SDF_SIM_FOLDER)/shift-rob_bank-ff/shift.log,$(SELFTEST)/rob_bank_cut_path.sdf,min,))
	mkdir -p $(SELFTEST)/sdf_shift_status
	cp $(addprefix $(SDF_SIM_FOLDER)/shift-rob_bank-ff/,expected.json shift.log shift.log.status) $(SELFTEST)/sdf_shift_status/
	$(PYTHON) scripts/sdf_sim.py check --folder $(SELFTEST)/sdf_shift_status --log $(SELFTEST)/sdf_shift_status/shift.log \
	  > $(SELFTEST)/sdf_shift_status_real.log || { tail -3 $(SELFTEST)/sdf_shift_status_real.log; \
	  echo "selftest sdf_shift_status: FAIL, the real run's log does not pass"; exit 1; }
	sed -i -f tests/cases/sdf_shift_exit_error.sed $(SELFTEST)/sdf_shift_status/shift.log.status
	! cmp -s $(SDF_SIM_FOLDER)/shift-rob_bank-ff/shift.log.status $(SELFTEST)/sdf_shift_status/shift.log.status
	$(call expect_failure,sdf_shift_status,FAIL check: the simulation exited with 1; see .*shift.log$$,$(PYTHON) scripts/sdf_sim.py \
	  check --folder $(SELFTEST)/sdf_shift_status --log $(SELFTEST)/sdf_shift_status/shift.log)
	$(call expect_failure,hold_budgets,hold budget exception_ack: FAIL shortest arrival 36.4 ps,$(PYTHON) scripts/hold_contract.py \
	  tests/cases/hold_budgets_layout_e_func_partition_inputs.rpt)
	for reason in "hold budget feed_through: FAIL" "hold budget strobes: FAIL shortest arrival 57.1 ps" "hold budgets: FAIL .3 of 6"; do \
	  grep -q -E "$$reason" $(SELFTEST)/hold_budgets.log || { echo "selftest hold_budgets: FAIL, no '$$reason'"; exit 1; }; \
	  echo "selftest hold_budgets: fails as it should: $$(grep -m1 -E "$$reason" $(SELFTEST)/hold_budgets.log)"; \
	done
	sed -f tests/cases/hold_budgets_lost_budget.sed tests/cases/hold_budgets_layout_e_func_partition_inputs.rpt \
	  > $(SELFTEST)/hold_budgets_lost_budget_func_partition_inputs.rpt
	test "$$(diff tests/cases/hold_budgets_layout_e_func_partition_inputs.rpt \
	  $(SELFTEST)/hold_budgets_lost_budget_func_partition_inputs.rpt | grep -c '^<')" = 1
	$(call expect_failure,hold_budgets_lost_budget,u_bank3/flush_active is in group strobes. which has no budget line,\
	  $(PYTHON) scripts/hold_contract.py $(SELFTEST)/hold_budgets_lost_budget_func_partition_inputs.rpt)
	$(call expect_failure,partition_hold,partition hold: 4 partition inputs have no hold check at fast. so no minimum delay: u_bank0/core_reset,\
	  MOOREA_ROB_FLOW=$(TOP_FLOW) BANK_SDC_FILE=$(BANK_SDC) $(PNR_RUN) tests/cases/partition_hold_lost_check.tcl)
	grep -q "partition hold: u_bank3/test_mode has no hold check at fast, as listed" $(SELFTEST)/partition_hold.log \
	  || { echo "selftest partition_hold: FAIL, test_mode is not taken as listed"; exit 1; }
	$(call expect_failure,sram_clocks,SRAM clocks ss: FAIL wclk less rclk from .* bound 10 ps. 10 macros$$,$(MAKE) --no-print-directory \
	  sram-clocks SRAM_CLOCK_BOUND_PS=10 SRAM_CLOCKS_FOLDER=$(SELFTEST)/sram_clocks)
	sed -f tests/cases/sram_clocks_unclocked_wclk.sed $(SELFTEST)/sram_clocks/arrivals_ss_ff.rpt > $(SELFTEST)/sram_clocks_unclocked.rpt
	test "$$(diff $(SELFTEST)/sram_clocks/arrivals_ss_ff.rpt $(SELFTEST)/sram_clocks_unclocked.rpt | grep -c '^>')" = 1
	$(call expect_failure,sram_clocks_unclocked,FAIL u_pc_store.u_macro/wclk has no arrival of the rising clk at ff,$(PYTHON) \
	  scripts/sram_clocks.py --macros "$(SRAM_MACROS)" --corners ss tt ff --bound-ps $(SRAM_CLOCK_BOUND_PS) \
	  --period-ps $(CLK_PERIOD_PS) $(SELFTEST)/sram_clocks_unclocked.rpt $(SELFTEST)/sram_clocks/arrivals_tt.rpt)
	sed -f tests/cases/negative_limit_probe_feasible.sed tests/cases/negative_limit_probe.sdf > $(SELFTEST)/negative_limit_probe_feasible.sdf
	$(call expect_failure,sdf_probe,late-ss .* flop_pair: no violation reported. QN 1. SI kept,$(MAKE) --no-print-directory sdf-probe \
	  SDF_PROBE_SDF=$(SELFTEST)/negative_limit_probe_feasible.sdf SDF_PROBE_FOLDER=$(SELFTEST)/sdf_probe)
	sed -f tests/cases/negative_limit_probe_no_si_check.sed tests/cases/negative_limit_probe.sdf > $(SELFTEST)/negative_limit_probe_no_si_check.sdf
	test "$$(diff tests/cases/negative_limit_probe.sdf $(SELFTEST)/negative_limit_probe_no_si_check.sdf | grep -c '^<')" = 4
	$(call expect_failure,sdf_probe_si,si-d-moves-ff .* flop_full: no violation reported,$(MAKE) --no-print-directory sdf-probe \
	  SDF_PROBE_SDF=$(SELFTEST)/negative_limit_probe_no_si_check.sdf SDF_PROBE_FOLDER=$(SELFTEST)/sdf_probe_si)
	$(MAKE) --no-print-directory negative-delays-selftest
	$(MAKE) --no-print-directory flat-timing-schedule-selftest
	$(MAKE) --no-print-directory hold-view-compare-selftest
	$(MAKE) --no-print-directory spares-selftest
	$(MAKE) --no-print-directory masks-selftest
	$(MAKE) --no-print-directory eco-selftest
	$(MAKE) --no-print-directory hold-buffers-selftest
	echo "check-selftest: every check failed on its bad input"

# Windows that sampled DRC runs read, over the runs given in DRC_RUNS (sign-off output folders)
.PHONY: drc-windows
drc-windows:
	$(PYTHON) scripts/drc_windows.py --total $(DRC_WINDOWS) $(DRC_RUNS)

# Logic between each input port and its first register, for the interface page (a listing, no pass or fail)
.PHONY: port-cones
port-cones:
	mkdir -p $(CHECKS)/port_cones
	$(PYTHON) scripts/port_cones.py --top moorea_rob --netlist $(TOP)/synth/moorea_rob.v $(addprefix --lib ,$(SS_LIBS) $(SRAM_LIB) $(BANK_SS_LIB)) \
	  > $(CHECKS)/port_cones/moorea_rob.txt
	$(PYTHON) scripts/port_cones.py --top rob_bank --netlist $(BANK)/synth/rob_bank.v $(addprefix --lib ,$(SS_LIBS) $(SRAM_LIB)) \
	  > $(CHECKS)/port_cones/rob_bank.txt
	grep -h "LOGIC" $(CHECKS)/port_cones/*.txt

# Negative delays: the cells whose delay tables go below 0 at SS, TT or FF, with the input slew from
# which they do, the cells of that list that each level may use, and the path delays of the timed
# runs' SDF, which the simulator clamps at 0. A negative path delay in any of those files fails.
# With NEGATIVE_DELAY_MAX_SLEW (such as FF=100 SS=200, in ps), a level also fails when it may use
# a cell whose table goes below 0 at or under that input slew.
NEGATIVE_DELAY_LIBS = $(SS_LIBS) $(FF_LIBS) $(filter-out %_250407.lib.gz,$(call corner_libs,TT))
NEGATIVE_DELAY_RUNS := rob_bank_shift moorea_rob_shift moorea_rob_capture moorea_rob_mbist
NEGATIVE_DELAY_SDF ?= $(foreach run,$(NEGATIVE_DELAY_RUNS),$(SDF_FOLDER)/$(run)_ss.sdf $(SDF_FOLDER)/$(run)_ff.sdf)
NEGATIVE_DELAY_MAX_SLEW ?=
NEGATIVE_DELAY_FOLDER ?= $(CHECKS)/negative_delays
.PHONY: negative-delays negative-delays-selftest
negative-delays:
	mkdir -p $(NEGATIVE_DELAY_FOLDER)
	status=0; $(PYTHON) scripts/negative_delay_cells.py $(NEGATIVE_DELAY_LIBS) --jobs $(TOOL_THREADS) \
	  --dont-use 'moorea_rob=$(DONT_USE)' --dont-use 'rob_bank=$(BANK_DONT_USE)' --dont-use 'rob_bank layout=$(LAYOUT_DONT_USE)' \
	  $(addprefix --max-slew ,$(NEGATIVE_DELAY_MAX_SLEW)) $(addprefix --sdf ,$(NEGATIVE_DELAY_SDF)) \
	  > $(NEGATIVE_DELAY_FOLDER)/report.txt || status=1; \
	grep -E "FAIL|^lowest|^cells with| may use |negative delay" $(NEGATIVE_DELAY_FOLDER)/report.txt | cut -c1-400; \
	echo "full list: $(NEGATIVE_DELAY_FOLDER)/report.txt"; exit $$status

# Its bad inputs: a cell with one negative entry, inside and outside the slew bound, the same file
# with a brace lost, a file that is missing, three path entries of a routed AOI322xp5, and those
# entries with the first one cut short
negative-delays-selftest:
	mkdir -p $(SELFTEST)
	$(call expect_failure,negative_delay_table,negative delays rob_bank: FAIL 1 usable cells go below 0,$(PYTHON) \
	  scripts/negative_delay_cells.py tests/cases/negative_delay_FF_cell.lib --dont-use 'rob_bank=$(BANK_DONT_USE)' --max-slew FF=130)
	$(PYTHON) scripts/negative_delay_cells.py tests/cases/negative_delay_FF_cell.lib --dont-use 'rob_bank=$(BANK_DONT_USE)' \
	  --max-slew FF=120 > $(SELFTEST)/negative_delay_table_bound.log \
	  || { cat $(SELFTEST)/negative_delay_table_bound.log; echo "selftest negative_delay_table: FAIL under the bound"; exit 1; }
	sed -f tests/cases/negative_delay_unclosed.sed tests/cases/negative_delay_FF_cell.lib > $(SELFTEST)/negative_delay_unclosed_FF.lib
	test "$$(diff tests/cases/negative_delay_FF_cell.lib $(SELFTEST)/negative_delay_unclosed_FF.lib | grep -c '^<')" = 1
	$(call expect_failure,negative_delay_unclosed,FAIL .*is never closed,$(PYTHON) scripts/negative_delay_cells.py \
	  $(SELFTEST)/negative_delay_unclosed_FF.lib)
	$(call expect_failure,negative_delay_missing,FAIL .*cannot read,$(PYTHON) scripts/negative_delay_cells.py \
	  tests/cases/negative_delay_FF_cell.lib $(SELFTEST)/no_such_FF.lib.gz)
	$(call expect_failure,negative_delay_path,FAIL 2 negative path delays,$(PYTHON) scripts/negative_delay_cells.py \
	  tests/cases/negative_delay_FF_cell.lib --sdf tests/cases/negative_delay_path.sdf)
	sed -f tests/cases/sdf_cut_path.sed tests/cases/negative_delay_path.sdf > $(SELFTEST)/negative_delay_path_cut.sdf
	test "$$(diff tests/cases/negative_delay_path.sdf $(SELFTEST)/negative_delay_path_cut.sdf | grep -c '^>')" = 1
	$(call expect_failure,negative_delay_path_cut,FAIL line 12: cannot read '.IOPATH B1 Y .9.332::'$$,$(PYTHON) \
	  scripts/negative_delay_cells.py tests/cases/negative_delay_FF_cell.lib --sdf $(SELFTEST)/negative_delay_path_cut.sdf)
	echo "negative-delays-selftest: every bad input failed"

# Spare cell sets of both routed levels: each set whole, its inputs on its own ties and its gates'
# outputs open, every cell of the synthesized netlist within SPARE_LIMIT_UM of the farthest cell
# of a whole set, and the spare cells' share of the level's standard-cell area within
# SPARE_SHARE_PERCENT. The listings go to the hand-off views.
# SPARE_RECORD names the ECO record of a revised top (instance, pin, from_net, to_net, note). The
# top's spare cells in it must then be wired as recorded, every other spare cell as before, and the
# distance to a whole unused set is given as a figure with no limit. The listing marks the used cells.
SPARE_LIMIT_UM := 15.0
SPARE_SHARE_PERCENT := 1.0 2.0
SPARES_FOLDER ?= $(CHECKS)/spares
BANK_SPARES_DEF ?= $(BANK_FINAL_DEF)
TOP_SPARES_DEF ?= $(TOP_FINAL_DEF)
SPARE_RECORD ?=
# $(call check_spares,LEVEL,DEF,SYNTHESIZED_NETLIST,LISTING[,RECORD])
define check_spares
	$(PYTHON) scripts/check_spares.py --level $(1) --def $(2) --netlist $(3) --lef "$(SPARE_LEFS)" --limit $(SPARE_LIMIT_UM) \
	  --share $(SPARE_SHARE_PERCENT) --listing $(4) $(if $(5),--record $(5))
endef
.PHONY: check-spares spares-pictures
check-spares:
	mkdir -p $(SPARES_FOLDER)
	status=0; \
	$(call check_spares,rob_bank,$(BANK_SPARES_DEF),$(BANK)/synth/rob_bank.v,$(SPARES_FOLDER)/rob_bank_spares.tsv) || status=1; \
	$(call check_spares,moorea_rob,$(TOP_SPARES_DEF),$(TOP)/synth/moorea_rob.v,$(SPARES_FOLDER)/moorea_rob_spares.tsv,$(SPARE_RECORD)) \
	  || status=1; \
	exit $$status

# Its bad inputs: the partition without all sets but one (too far and too small a share), the top
# with a tie lost, the top with little but its registers and sets left (too large a share), and an
# example record found on the grade's own top, which must pass, then with the NOR2's inputs swapped
SPARE_EXAMPLE = $(PYTHON) tests/cases/spare_examples.py
.PHONY: spares-selftest
spares-selftest:
	mkdir -p $(SELFTEST)
	sed -f tests/cases/spares_one_set_left.sed $(BANK_FINAL_DEF) > $(SELFTEST)/rob_bank_one_set_left.def
	test "$$(diff $(BANK_FINAL_DEF) $(SELFTEST)/rob_bank_one_set_left.def | grep -c '^<')" -ge 160
	$(call expect_failure,spares_distance,FAIL largest distance to a whole set [0-9.]+ um,\
	  $(call check_spares,rob_bank,$(SELFTEST)/rob_bank_one_set_left.def,$(BANK)/synth/rob_bank.v,$(SELFTEST)/spares_one_set_left.tsv))
	grep -q -E "FAIL spare share [0-9.]+% .* under 1.0%" $(SELFTEST)/spares_distance.log \
	  || { echo "selftest spares_share_low: FAIL, no share under 1.0%"; exit 1; }
	echo "selftest spares_share_low: fails as it should: $$(grep -m1 'FAIL spare share' $(SELFTEST)/spares_distance.log)"
	sed -f tests/cases/spares_open_input.sed $(TOP_FINAL_DEF) > $(SELFTEST)/moorea_rob_open_input.def
	test "$$(diff $(TOP_FINAL_DEF) $(SELFTEST)/moorea_rob_open_input.def | grep -c '^>')" = 1
	$(call expect_failure,spares_tie,FAIL spare_03: spare_03_nand2/B is open,\
	  $(call check_spares,moorea_rob,$(SELFTEST)/moorea_rob_open_input.def,$(TOP)/synth/moorea_rob.v,$(SELFTEST)/spares_open_input.tsv))
	sed -f tests/cases/spares_registers_only.sed $(TOP_FINAL_DEF) > $(SELFTEST)/moorea_rob_registers_only.def
	test "$$(diff $(TOP_FINAL_DEF) $(SELFTEST)/moorea_rob_registers_only.def | grep -c '^<')" -ge 1000
	$(call expect_failure,spares_share_high,FAIL spare share [0-9.]+% .* over 2.0%,\
	  $(call check_spares,moorea_rob,$(SELFTEST)/moorea_rob_registers_only.def,$(TOP)/synth/moorea_rob.v,$(SELFTEST)/spares_registers_only.tsv))
	$(SPARE_EXAMPLE) spares --def $(TOP_FINAL_DEF) --netlist $(TOP)/synth/moorea_rob.v --record $(SELFTEST)/spares_record_example.tsv \
	  --wired $(SELFTEST)/moorea_rob_record_example.def --swapped $(SELFTEST)/moorea_rob_record_swapped.def \
	  --reason $(SELFTEST)/spares_record_swapped.reason
	$(call check_spares,moorea_rob,$(SELFTEST)/moorea_rob_record_example.def,$(TOP)/synth/moorea_rob.v,\
	  $(SELFTEST)/spares_record_example_listing.tsv,$(SELFTEST)/spares_record_example.tsv) > $(SELFTEST)/spares_record_example.log \
	  || { cat $(SELFTEST)/spares_record_example.log; echo "selftest spares_record: FAIL, the example's own wiring does not pass"; exit 1; }
	test "$$(awk -F'\t' 'NR > 1 && $$8 == "used" { print $$1 }' $(SELFTEST)/spares_record_example_listing.tsv | sort | xargs)" \
	  = "$$(awk -F'\t' '$$1 ~ /^spare_/ { print $$1 }' $(SELFTEST)/spares_record_example.tsv | sort -u | xargs)"
	echo "selftest spares_record: the example's own wiring passes: $$(grep -m1 'unused set' $(SELFTEST)/spares_record_example.log)"
	test "$$(diff $(SELFTEST)/moorea_rob_record_example.def $(SELFTEST)/moorea_rob_record_swapped.def | grep -c '^>')" = 2
	$(call expect_failure,spares_record,$$(cat $(SELFTEST)/spares_record_swapped.reason),\
	  $(call check_spares,moorea_rob,$(SELFTEST)/moorea_rob_record_swapped.def,$(TOP)/synth/moorea_rob.v,\
	  $(SELFTEST)/spares_record_swapped_listing.tsv,$(SELFTEST)/spares_record_example.tsv))

# Pictures of both routed levels with the spare cells marked, for the run record
spares-pictures:
	cd $(BANK_FINAL) && QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(BANK_FINAL_DEF) SPARE_RECORD= \
	  PICTURE_PNG=$(BANK)/rob_bank_spares.png PICTURE_RESOLUTION=0.06 openroad -no_init -exit $(ROOT)/flow/spares_picture.tcl \
	  > $(BANK)/rob_bank_spares.log 2>&1 || { tail -20 $(BANK)/rob_bank_spares.log; exit 1; }
	cd $(TOP_FINAL) && QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(TOP_FINAL_DEF) BANK_LEF=$(TOP_BANK_LEF) \
	  SPARE_RECORD=$(SPARE_RECORD) \
	  PICTURE_PNG=$(TOP)/moorea_rob_spares.png PICTURE_RESOLUTION=0.1 openroad -no_init -exit $(ROOT)/flow/spares_picture.tcl \
	  > $(TOP)/moorea_rob_spares.log 2>&1 || { tail -20 $(TOP)/moorea_rob_spares.log; exit 1; }
	grep -h "^picture" $(BANK)/rob_bank_spares.log $(TOP)/moorea_rob_spares.log
	convert $(BANK)/rob_bank_spares.png -resize 300x -colors 32 PNG8:$(BANK)/rob_bank_spares.png
	convert $(TOP)/moorea_rob_spares.png -resize 600x600 -colors 32 PNG8:$(TOP)/moorea_rob_spares.png

# Hold and repair cells at the partition boundary: every cell with one input and one output that the
# layout added to the top (a name not in its synthesized netlist, so the scan swap's flops, which
# keep theirs, are not added), by the stage that added it, by name against the stage before, and by
# where its chain of such cells ends in the final DEF: the budget group of a partition input, the
# partition output that a chain starts from, top registers, SRAM pins, top outputs or other cells.
# A cell that reaches any partition pin counts under the partition groups. The partition's own added
# cells between each port and its first other cell count under the port's group, once for each
# instance. Cells on clock nets and unused spare cells are listed but not counted. Each stage's
# copy in the next stage's folder must hold the same cells.
HOLD_BUFFERS_FOLDER ?= $(CHECKS)/hold_buffers
HOLD_BUFFER_STAGES ?= place=$(TOP_CTS)/3_place.odb cts=$(TOP_CTS)/4_1_cts.odb shift_hold=$(TOP_CTS)/4_cts.odb \
  global_route=$(TOP_ROUTE)/5_1_grt.odb route=$(TOP_ROUTE)/5_route.odb final=$(TOP_FINAL_DB)
HOLD_BUFFER_COPIES ?= shift_hold=$(TOP_ROUTE)/4_cts.odb route=$(TOP_FINAL)/5_route.odb
BANK_FINAL_DB ?= $(BANK)/final/rob_bank.odb
# Targets at the partition pins and in all, which fail the check when missed (HOLD_BUFFER_FAIL_ON_TARGET=0 only prints them)
HOLD_BUFFER_TARGET_PINS := 300
HOLD_BUFFER_TARGET_ALL := 1200
HOLD_BUFFER_FAIL_ON_TARGET ?= 1
HOLD_BUFFER_DEF ?= $(TOP_FINAL_DEF)
HOLD_BUFFER_NETLIST ?= $(TOP)/synth/moorea_rob.v
# Its bad inputs: the clock-tree stage's database missing, and a hold cell at a partition pin renamed
# in the final DEF and database dump, with the partition-pin target one under the layout's count
HOLD_BUFFER_STAGES_MISSING = $(patsubst cts=%,cts=$(SELFTEST)/no_such_4_1_cts.odb,$(HOLD_BUFFER_STAGES))
hold_buffer_labels = $(foreach entry,$(1),$(firstword $(subst =, ,$(entry))))
# $(call hold_buffer_count,FOLDER,DEF,OPTIONS)
define hold_buffer_count
	$(PYTHON) scripts/hold_buffers.py --folder $(1) --stages $(call hold_buffer_labels,$(HOLD_BUFFER_STAGES)) \
	  --copies $(call hold_buffer_labels,$(HOLD_BUFFER_COPIES)) --def $(2) --netlist $(HOLD_BUFFER_NETLIST) \
	  --bank-def $(BANK_FINAL_DEF) --bank-dump $(1)/bank.tsv --bank-netlist $(BANK)/synth/rob_bank.v --title $(notdir $(TOP)) \
	  --target-pins $(HOLD_BUFFER_TARGET_PINS) --target-all $(HOLD_BUFFER_TARGET_ALL) \
	  --table $(1)/hold_buffers.tsv --kinds $(1)/kinds.tsv --cells $(1)/cells.tsv --summary $(1)/summary.tsv $(3)
endef
.PHONY: hold-buffers hold-buffers-selftest
hold-buffers:
	rm -rf $(HOLD_BUFFERS_FOLDER)
	mkdir -p $(HOLD_BUFFERS_FOLDER)
	@for file in $(foreach entry,$(HOLD_BUFFER_STAGES) $(HOLD_BUFFER_COPIES),$(lastword $(subst =, ,$(entry)))) \
	  $(HOLD_BUFFER_DEF) $(BANK_SDC) $(BANK_FINAL_DB) $(BANK_FINAL_DEF) $(HOLD_BUFFER_NETLIST) $(BANK)/synth/rob_bank.v; do \
	  test -f $$file || { echo "hold buffers: FAIL ($$file is missing)"; exit 1; }; done
	for entry in $(HOLD_BUFFER_STAGES) $(addprefix copy_,$(HOLD_BUFFER_COPIES)) bank=$(BANK_FINAL_DB); do \
	  label=$${entry%%=*}; \
	  STAGE_DB=$${entry#*=} HOLD_DUMP=$(HOLD_BUFFERS_FOLDER)/$$label.tsv BANK_SDC_FILE=$(BANK_SDC) MOOREA_ROB_FLOW=$(TOP_FLOW) \
	    $(PNR_RUN) $(ROOT)/scripts/hold_buffers.tcl > $(HOLD_BUFFERS_FOLDER)/$$label.log 2>&1 \
	    || { tail -5 $(HOLD_BUFFERS_FOLDER)/$$label.log; echo "hold buffers: FAIL (no dump of $${entry#*=})"; exit 1; }; \
	done
	$(call hold_buffer_count,$(HOLD_BUFFERS_FOLDER),$(HOLD_BUFFER_DEF),$(if $(filter 1,$(HOLD_BUFFER_FAIL_ON_TARGET)),--fail-on-target))

hold-buffers-selftest:
	mkdir -p $(SELFTEST)
	$(call expect_failure,hold_buffers,hold buffers: FAIL .*no_such_4_1_cts.odb is missing,$(MAKE) --no-print-directory hold-buffers \
	  HOLD_BUFFER_STAGES="$(HOLD_BUFFER_STAGES_MISSING)" HOLD_BUFFERS_FOLDER=$(SELFTEST)/hold_buffers)
	$(MAKE) --no-print-directory hold-buffers HOLD_BUFFERS_FOLDER=$(SELFTEST)/hold_renamed HOLD_BUFFER_FAIL_ON_TARGET=0 \
	  > $(SELFTEST)/hold_renamed_layout.log
	sed -n 's/^hold cells partition pins: \([0-9]*\),.*/\1/p' $(SELFTEST)/hold_renamed_layout.log > $(SELFTEST)/hold_renamed.pins
	awk -F'\t' '$$1 == "$(notdir $(TOP))" && $$2 ~ /^hold[0-9]+$$/ && $$4 ~ /^partition_/ {print $$2; exit}' \
	  $(SELFTEST)/hold_renamed/cells.tsv > $(SELFTEST)/hold_renamed.cell
	test -s $(SELFTEST)/hold_renamed.pins && test -s $(SELFTEST)/hold_renamed.cell \
	  || { echo "selftest hold_renamed: FAIL, no count or no hold cell at a partition pin"; exit 1; }
	sed -E "s/([ (])$$(cat $(SELFTEST)/hold_renamed.cell) /\1repair_selftest /" $(HOLD_BUFFER_DEF) > $(SELFTEST)/hold_renamed.def
	sed -i -E "s/^cell\t$$(cat $(SELFTEST)/hold_renamed.cell)\t/cell\trepair_selftest\t/" $(SELFTEST)/hold_renamed/final.tsv
	test "$$(diff $(HOLD_BUFFER_DEF) $(SELFTEST)/hold_renamed.def | grep -c '^>')" -ge 3
	grep -q -P "^cell\trepair_selftest\t" $(SELFTEST)/hold_renamed/final.tsv
	$(call expect_failure,hold_renamed,hold buffers: FAIL .hold cells at partition pins $$(cat $(SELFTEST)/hold_renamed.pins) over,\
	  $(call hold_buffer_count,$(SELFTEST)/hold_renamed,$(SELFTEST)/hold_renamed.def,--fail-on-target \
	  --target-pins $$(($$(cat $(SELFTEST)/hold_renamed.pins) - 1))))
