# Continuous integration: function checks of both levels, the partition and top through placement, equivalence and early sign-off

CI := $(BUILD)/ci
SIGNOFF_JOBS ?= 4
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: ci ci-function ci-layout ci-early
# The function checks run beside the layout in a shell job, not by make -j, because the
# stock flow's make would then run its own goals in parallel too.
ci:
	$(MAKE) --no-print-directory lint
	$(PYTHON) -m model.selftest
	$(MAKE) --no-print-directory check-grade-designs
	mkdir -p $(CI)
	{ $(MAKE) --no-print-directory ci-function > $(CI)/function.log 2>&1; echo $$? > $(CI)/function.rc; } & \
	  layout=0; $(MAKE) --no-print-directory ci-layout || layout=$$?; wait; \
	  cat $(CI)/function.log; \
	  test "$$(cat $(CI)/function.rc)" = 0 && test $$layout = 0

# The grade's design descriptions against those of the 937.5 MHz grade
.PHONY: check-grade-designs grade-designs
check-grade-designs:
	$(PYTHON) scripts/grade_designs.py --grade 1066 --period-ns $(GRADE_1066_PERIOD_NS)
grade-designs:
	$(PYTHON) scripts/grade_designs.py --grade 1066 --period-ns $(GRADE_1066_PERIOD_NS) --write

# Bench, mutants and the lock on each level; the bench of the 1,066.7 MHz grade at its period
GRADE_FUNCTION_CHECKS ?= lock,design,bench
ci-function:
	mkdir -p $(CI)
	for level in rob_bank moorea_rob rob_bank_1066 moorea_rob_1066; do \
	  checks=$(FUNCTION_CHECKS); case $$level in *_1066) checks=$(GRADE_FUNCTION_CHECKS);; esac; \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) --only $$checks --out $(CI)/function_$$level \
	    > $(CI)/function_$$level.log 2>&1 || { tail -40 $(CI)/function_$$level.log; exit 1; }; \
	  tail -3 $(CI)/function_$$level.log; \
	done

# Partition and top through placement, with their checks, equivalence and early sign-off
ci-layout:
	$(MAKE) --no-print-directory ci-flow
	$(MAKE) --no-print-directory place-moorea_rob
	$(MAKE) --no-print-directory check-floorplan
	$(MAKE) --no-print-directory equiv-rob_bank
	$(MAKE) --no-print-directory ci-early

ci-early:
	mkdir -p $(CI)
	signoff run signoff/rob_bank.toml -j $(SIGNOFF_JOBS) --early $(BANK)/place/3_place.def --out $(CI)/early_rob_bank \
	  > $(CI)/early_rob_bank.log 2>&1 || { tail -40 $(CI)/early_rob_bank.log; exit 1; }
	tail -3 $(CI)/early_rob_bank.log
	signoff run signoff/moorea_rob.toml -j $(SIGNOFF_JOBS) --early $(TOP)/place/3_place.def --out $(CI)/early_moorea_rob \
	  > $(CI)/early_moorea_rob.log 2>&1 || { tail -40 $(CI)/early_moorea_rob.log; exit 1; }
	tail -3 $(CI)/early_moorea_rob.log

# Both levels from RTL to GDS, their whole sign-off, then the project's own checks.
# Every step runs, and the target fails at the end if any did.
SIGNOFF_STEPS = signoff-rob_bank signoff-moorea_rob scan-sim-rob_bank scan-sim-moorea_rob tap-sim mbist-faults-final sdf-write \
  sdf-sim negative-delays xcheck flat-timing hold-view-compare hold-buffers sram-clocks check-targets check-floorplan-routed \
  check-spares handoff handoff-readback
.PHONY: signoff
signoff:
	failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi
