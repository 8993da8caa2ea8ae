# ============================================================================
# metal.mk : release 2.1, a metal-only change on release 2.0
# ============================================================================

.PHONY: metal-source metal-synth metal-map metal-layout metal-gds metal-checks metal-spare-check \
        metal-spare-map metal-signoff metal-handoff metal-bench metal-placed metal-test

METAL_SRC         := $(METAL_DIR)/src
METAL_PATCH       := eco/release_2_1.patch
METAL_LIST         = $(METAL_DIR)/eco_list.csv
METAL_SPARE_MAP   := doc/generated/spare_map_2_1.csv
METAL_SIGNOFF_OUT ?= build/signoff/jicin_ec_2_1

# The rules below build from the release 2.0 layout in $(BUILD_DIR). Run with
# BUILD_DIR=$(METAL_DIR), make takes the changed layout as it is, and the
# release's own rules (GDS, checks, hand-off) act on it.
ifneq ($(BUILD_DIR),$(METAL_DIR))

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------
# The copy holds every committed source with the patch on top, and the
# patched model writes the cases there. Its design description names the
# copy's files from the root.
METAL_COPIED      := design.json Makefile $(wildcard *.mk) rtl tb model tests dft tools flow constraints

$(METAL_DIR)/source.stamp: FORCE
	$(call stamp,$(METAL_PATCH) $(shell find $(METAL_COPIED) -type f | sort),)

$(METAL_SRC)/design.json: $(METAL_DIR)/source.stamp
	rm -rf $(METAL_SRC)
	mkdir -p $(METAL_SRC)
	tar -c $(METAL_COPIED) | tar -x -C $(METAL_SRC)
	patch -p1 --quiet -d $(METAL_SRC) < $(METAL_PATCH)
	cd $(METAL_SRC) && python3 model/make_cases.py --quiet
	python3 flow/copy_design.py $(METAL_SRC) $(METAL_DIR)/design.json

metal-source: $(METAL_SRC)/design.json

# Bench and model tests of the patched copy, as CI runs them
metal-bench: metal-source
	cd $(METAL_SRC) && python3 model/test_model.py
	$(MAKE) -C $(METAL_SRC) bench

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL, with the release's script and settings
# ----------------------------------------------------------------------------
$(METAL_DIR)/synth.v: metal-source
	$(MAKE) -C $(METAL_SRC) synth BUILD_DIR=$(abspath $(METAL_DIR))

metal-synth: $(METAL_DIR)/synth.v

# ----------------------------------------------------------------------------
# Mapping onto the spares
# ----------------------------------------------------------------------------
# The mapping finds its nets and spares in the routed 2.0 layout and proves
# the changed cones by simulation before it writes the list.
METAL_MAPPER       = python3 flow/metal_eco.py $(1) --platform $(PLATFORM_DIR) --map $(SPARE_MAP) --list $(2)

$(METAL_DIR)/map.stamp: $(BUILD_DIR)/7_final.odb FORCE
	$(call stamp,$(BUILD_DIR)/7_final.def $(SPARE_MAP) flow/metal_eco.py flow/spare_map.py flow/check_spares.py,)

$(METAL_DIR)/eco_list.csv: $(METAL_DIR)/map.stamp
	$(call METAL_MAPPER,$(BUILD_DIR)/7_final.def,$@.tmp) 2>&1 | tee $(METAL_DIR)/eco_map.log; \
	  status=$${PIPESTATUS[0]}; [ $$status -eq 0 ] || { rm -f $@.tmp; exit $$status; }
	mv $@.tmp $@

metal-map: $(METAL_DIR)/eco_list.csv

# ----------------------------------------------------------------------------
# Connections and routing on the routed 2.0 layout
# ----------------------------------------------------------------------------
$(METAL_DIR)/layout.stamp: $(METAL_DIR)/eco_list.csv $(BUILD_DIR)/7_final.odb FORCE
	$(call stamp,$(METAL_DIR)/eco_list.csv $(BUILD_DIR)/7_final.def flow/setup.tcl flow/metal_eco.tcl \
	  flow/metal_paths.tcl $(SDC_FILES),)

$(METAL_DIR)/7_final.odb: $(METAL_DIR)/layout.stamp
	cp $(BUILD_DIR)/2_floorplan.def $(BUILD_DIR)/3_scan.chains $(METAL_DIR)/
	BUILD_DIR=$(METAL_DIR) METAL_START=$(BUILD_DIR)/7_final METAL_LIST=$(METAL_LIST) \
	  $(LAYOUT_RUN) -log $(METAL_DIR)/eco.log flow/metal_eco.tcl > /dev/null \
	  || { rm -f $@; tail -20 $(METAL_DIR)/eco.log; exit 1; }
	grep '^ECO' $(METAL_DIR)/eco.log
	BUILD_DIR=$(METAL_DIR) METAL_LIST=$(METAL_LIST) \
	  $(LAYOUT_RUN) -log $(METAL_DIR)/paths.log flow/metal_paths.tcl > /dev/null \
	  || { rm -f $@; tail -20 $(METAL_DIR)/paths.log; exit 1; }
	cat $(METAL_DIR)/7_metal.paths.rpt

metal-layout: $(METAL_DIR)/7_final.odb

# The list applied to the placed 2.0 layout without routing, for CI
metal-placed: $(BUILD_DIR)/4_place.odb
	mkdir -p $(METAL_DIR)/placed
	$(call METAL_MAPPER,$(BUILD_DIR)/4_place.def,$(METAL_DIR)/placed/eco_list.csv)
	BUILD_DIR=$(METAL_DIR)/placed METAL_START=$(BUILD_DIR)/4_place METAL_LIST=$(METAL_DIR)/placed/eco_list.csv \
	  METAL_ROUTE=0 $(LAYOUT_RUN) -log $(METAL_DIR)/placed/eco.log flow/metal_eco.tcl > /dev/null \
	  || { tail -20 $(METAL_DIR)/placed/eco.log; exit 1; }
	grep '^ECO' $(METAL_DIR)/placed/eco.log
	$(call SPARE_CHECK,$(METAL_DIR)/placed/7_final.def) --chains $(BUILD_DIR)/3_scan.chains \
	  --used $(METAL_DIR)/placed/eco_list.csv 2>&1 | tee $(METAL_DIR)/placed/spare_check.log; exit $${PIPESTATUS[0]}

# The mapping must stop on a spare that is already in use
metal-test: $(BUILD_DIR)/4_place.odb
	mkdir -p $(BUILD_DIR)/tests
	python3 tests/cases/eco_spare_used/use_spare.py $(BUILD_DIR)/4_place.def $(BUILD_DIR)/tests/eco_spare_used.def
	$(call expect_failure,eco_spare_used,$(call METAL_MAPPER,$(BUILD_DIR)/tests/eco_spare_used.def,$(BUILD_DIR)/tests/eco_spare_used.csv))

# ----------------------------------------------------------------------------
# Views, checks, sign-off and hand-off of release 2.1
# ----------------------------------------------------------------------------
# The release's own rules make the GDS and run the checks on the changed
# layout, which they take as built.
METAL_MAKE         = $(MAKE) BUILD_DIR=$(METAL_DIR)
METAL_CHECKS      := clock-report enable-slack slvt check-final scan-shift-final

metal-gds: metal-layout
	$(METAL_MAKE) gds $(METAL_DIR)/7_final.png

# Against the 2.0 map marked with the spares that the change uses
metal-spare-check: metal-layout
	python3 flow/check_spares.py $(METAL_DIR)/7_final.def --map $(METAL_SPARE_MAP) --platform $(PLATFORM_DIR) \
	  --chains $(METAL_DIR)/3_scan.chains --used $(METAL_LIST) 2>&1 \
	  | tee $(METAL_DIR)/spare_check.log; exit $${PIPESTATUS[0]}

metal-spare-map: metal-layout
	python3 flow/spare_map.py $(METAL_DIR)/7_final.def --platform $(PLATFORM_DIR) --used $(METAL_LIST) \
	  --output $(METAL_SPARE_MAP)
	git diff --stat -- $(METAL_SPARE_MAP)

metal-checks: metal-layout
	status=0; for check in $(METAL_CHECKS); do $(METAL_MAKE) $$check || status=1; done; \
	  $(MAKE) metal-spare-check || status=1; \
	  $(MAKE) -C $(METAL_SRC) reset-x || status=1; exit $$status

metal-signoff: metal-gds metal-synth
	status=0; signoff run signoff/jicin_ec_2_1.toml --out $(METAL_SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=1; \
	  $(MAKE) metal-checks || status=1; exit $$status

# The 2.1 abstract must keep the size and every pin of 2.0's, shape for
# shape; the table of obstructions shows the layers that the change touched.
metal-handoff: metal-gds handoff
	$(METAL_MAKE) handoff HANDOFF_DIR=$(METAL_DIR)/handoff SPARE_MAP=$(METAL_SPARE_MAP) \
	  SPARE_CHECK_USED="--used $(METAL_LIST)"
	python3 flow/lef_compare.py $(HANDOFF_DIR)/$(DESIGN_TOP).lef $(METAL_DIR)/handoff/$(DESIGN_TOP).lef \
	  | tee $(METAL_DIR)/handoff/lef_compare.log; exit $${PIPESTATUS[0]}

endif
