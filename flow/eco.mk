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

# The revision's design descriptions against those of revision 1
check-revision-designs:
	$(PYTHON) scripts/revision_designs.py
revision-designs:
	$(PYTHON) scripts/revision_designs.py --write

# Checks of revision 2's sources outside its sign-off configurations: the reference model's
# self-test and the four-state reset check of the RTL, each on the patched copy
# The copy is made by the recipe, so the sub-make lists its files
REV2_RTL = $(REV2_SOURCES)/rtl/rob_pkg.sv $(filter-out %/rob_pkg.sv,$(sort $(wildcard $(REV2_SOURCES)/rtl/*.sv)))
.PHONY: rev2-model-selftest rev2-xcheck-rtl
rev2-model-selftest: rev2-sources
	cd $(REV2_SOURCES) && $(PYTHON) -m model.selftest

rev2-xcheck-rtl: rev2-sources
	$(MAKE) --no-print-directory xcheck-rtl XCHECK_RTL='$$(REV2_RTL)' \
	  XCHECK_BENCH=$(REV2_SOURCES)/scripts/xcheck_reset.sv XCHECK_FOLDER=$(BUILD)/rev2/xcheck
