# Masks of a revision against its release, layer by layer

# GDS_UNCHANGED lists the layers that a metal-only change must leave as they are: names of the
# kit's layer map, layer/datatype pairs, or base for every layer of the map outside M1 to M9 and
# V1 to V9. Changes of the other layers are reported without failing.
GDS_BEFORE ?=
GDS_AFTER ?=
GDS_UNCHANGED ?= base M8 M9 V7 V8
GDS_LAYER_MAP ?= $(PLATFORM_DIR)/KLayout/asap7.lyp
MASKS_FOLDER ?= $(CHECKS)/masks
.PHONY: gds-compare masks-selftest
gds-compare:
	@test -n "$(GDS_BEFORE)" -a -n "$(GDS_AFTER)" \
	  || { echo "gds-compare: FAIL (GDS_BEFORE and GDS_AFTER must name the release's and the revision's GDS)"; exit 1; }
	mkdir -p $(MASKS_FOLDER)
	$(PYTHON) scripts/gds_layers.py $(GDS_BEFORE) $(GDS_AFTER) --layer-map $(GDS_LAYER_MAP) --unchanged $(GDS_UNCHANGED) \
	  | tee $(MASKS_FOLDER)/layers.txt

# Its bad input: the lowest, then leftmost INVx1 of the grade's routed top, found in that GDS, moved
# by a site in a copy of it, which must fail on the base layers, after the GDS against itself passes
masks-selftest:
	mkdir -p $(SELFTEST)/masks
	$(MAKE) --no-print-directory gds-compare GDS_BEFORE=$(TOP_FINAL)/6_final.gds GDS_AFTER=$(TOP_FINAL)/6_final.gds \
	  MASKS_FOLDER=$(SELFTEST)/masks/same > $(SELFTEST)/gds_same.log 2>&1 \
	  || { tail -5 $(SELFTEST)/gds_same.log; echo "selftest gds_same: FAIL, the GDS differs from itself"; exit 1; }
	echo "selftest gds_same: $$(tail -1 $(SELFTEST)/gds_same.log)"
	$(PYTHON) tests/cases/gds_moved_instance.py $(TOP_FINAL)/6_final.gds $(SELFTEST)/masks/moved_instance.gds
	$(call expect_failure,gds_moved_instance,FAIL layers that must be unchanged differ: well drawing .1/0.,$(MAKE) \
	  --no-print-directory gds-compare GDS_BEFORE=$(TOP_FINAL)/6_final.gds GDS_AFTER=$(SELFTEST)/masks/moved_instance.gds \
	  MASKS_FOLDER=$(SELFTEST)/masks/moved)
