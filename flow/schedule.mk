# Clock schedule moved either way on the nominal stitched top, included by the root Makefile

# Each shift builds the top's clock tree, routes and final stage in a folder of its own
# (build/moorea_rob_shift_p8, build/moorea_rob_1066_shift_m8 and so on) from a copy of the
# nominal top up to the stitched database, so the nominal build is left as it is. The same
# recipes run with TOP pointed at the copy, then the hold-cell count and flat timing with their
# results in build/checks_shift_p8 (checks_1066_shift_m8). p8 moves the target 8 ps further ahead.
SCHEDULE_SHIFTS := p8 m8
# Cells that a move may add on partition-pin paths, over the nominal layout's, whatever their name
# (inside the partition each counts four times)
SCHEDULE_ADDED_TARGET := 300
SCHEDULE_THREADS := 4
SCHEDULE_COPIED := synth place spares stitch scan work
schedule_shift_ps = $(patsubst m%,-%,$(patsubst p%,%,$(1)))
SHIFT_TOP = $(TOP)_shift_$(1)
SHIFT_CHECKS = $(CHECKS)_shift_$(1)
SHIFT_VARS = TOP=$(call SHIFT_TOP,$(1)) CHECKS=$(call SHIFT_CHECKS,$(1)) TOP_SCHEDULE_SHIFT=$(call schedule_shift_ps,$(1)) \
  TOOL_THREADS=$(SCHEDULE_THREADS)

.PHONY: schedule-shifts
schedule-shifts:
	failed=""; \
	for shift in $(SCHEDULE_SHIFTS); do \
	  $(MAKE) --no-print-directory schedule-shift-$$shift || failed="$$failed $$shift"; \
	done; \
	for shift in $(SCHEDULE_SHIFTS); do \
	  cat $(CHECKS)_shift_$$shift/schedule_summary.txt 2>/dev/null || echo "schedule shift $$shift: no summary"; \
	done; \
	if [ -n "$$failed" ]; then echo "schedule-shifts: failed:$$failed"; exit 1; fi

# Layout of one shift
schedule-layout-%:
	@for folder in $(SCHEDULE_COPIED); do \
	  test -d $(TOP)/$$folder || { echo "schedule shift $*: FAIL (no nominal $(TOP)/$$folder)"; exit 1; }; done
	rm -rf $(call SHIFT_TOP,$*) $(call SHIFT_CHECKS,$*)
	mkdir -p $(call SHIFT_TOP,$*) $(call SHIFT_CHECKS,$*)
	cp -a $(addprefix $(TOP)/,$(SCHEDULE_COPIED)) $(call SHIFT_TOP,$*)/
	$(MAKE) --no-print-directory run-cts-moorea_rob $(call SHIFT_VARS,$*)
	$(MAKE) --no-print-directory run-route-moorea_rob $(call SHIFT_VARS,$*)
	$(MAKE) --no-print-directory run-final-moorea_rob $(call SHIFT_VARS,$*)

# Layout, count and flat timing of one shift, and its summary. The nominal hold-cell targets are
# printed, not failed; the move's own targets are the cells it adds over the nominal layout and
# flat timing's hold contract. The partition's SS terms hold for the nominal schedule only, so
# flat timing's verdict on them is left in its log.
schedule-shift-%:
	test -f $(CHECKS)/hold_buffers/summary.tsv || { echo "schedule shift $*: FAIL (no count of the nominal layout: run make hold-buffers)"; exit 1; }
	$(MAKE) --no-print-directory schedule-layout-$* || { mkdir -p $(call SHIFT_CHECKS,$*); \
	  echo "schedule shift $* ($(call schedule_shift_ps,$*) ps) of $(notdir $(TOP)): FAIL (layout stopped, see the log above)" \
	  | tee $(call SHIFT_CHECKS,$*)/schedule_summary.txt; exit 1; }
	status=0; \
	$(MAKE) --no-print-directory hold-buffers $(call SHIFT_VARS,$*) HOLD_BUFFER_FAIL_ON_TARGET=0 \
	  > $(call SHIFT_CHECKS,$*)/hold_buffers.log 2>&1 || status=1; \
	$(MAKE) --no-print-directory flat-timing $(call SHIFT_VARS,$*) > $(call SHIFT_CHECKS,$*)/flat_timing.log 2>&1 || true; \
	grep -q "^hold budgets: PASS" $(call SHIFT_CHECKS,$*)/flat_timing.log || status=1; \
	{ echo "schedule shift $* ($(call schedule_shift_ps,$*) ps) of $(notdir $(TOP)), in $(call SHIFT_TOP,$*)"; \
	  grep -h "^clock schedule" $(call SHIFT_TOP,$*)/cts/cts.log | sed 's/^/cts: /'; \
	  grep -h "^clock schedule" $(call SHIFT_TOP,$*)/final/timing.rpt | sed 's/^/final: /'; \
	  sed -n '/^group /,/^in_database/p;/^master /,/^all /p;/^hold buffers/p;/^added cells/p;/^hold cells/p' \
	    $(call SHIFT_CHECKS,$*)/hold_buffers.log; \
	  $(PYTHON) scripts/schedule_added.py --nominal $(CHECKS)/hold_buffers/summary.tsv \
	    --shifted $(call SHIFT_CHECKS,$*)/hold_buffers/summary.tsv --target $(SCHEDULE_ADDED_TARGET) || status=1; \
	  grep -h "^hold budget" $(call SHIFT_CHECKS,$*)/flat_timing.log; \
	  echo "schedule shift $*: $$([ $$status = 0 ] && echo done || echo FAIL, see $(call SHIFT_CHECKS,$*))"; \
	} | tee $(call SHIFT_CHECKS,$*)/schedule_summary.txt; \
	exit $$status
