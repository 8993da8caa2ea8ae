# ============================================================================
# eco.mk : release 1.1, a functional ECO on the routed release 1.0 layout
# ============================================================================

.PHONY: eco-source eco-synth eco-layout eco-gds eco-checks eco-signoff eco-handoff

ECO_SRC           := $(ECO_DIR)/src
ECO_PATCH         := eco/res_power.patch

# Registers whose next state the patch changes, and the new ones. The
# equivalence of the final netlist with the patched RTL shows that none is
# missing.
ECO_REGISTERS     := u_res_power.* u_regs.r_data_q* u_regs.r_resp_q* u_regs.b_resp_q*
ECO_LEFS          = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                    $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                    $(foreach macro,fakeram7_256x32 fakeram7_64x28 fakeregfile_32x46,$(PLATFORM_DIR)/lef/$(macro).lef)

# The rules below build from the release layout in $(BUILD_DIR). Run with
# BUILD_DIR=$(ECO_DIR), make takes the ECO layout as it is and the release's
# own rules (GDS, checks, hand-off) act on it.
ifneq ($(BUILD_DIR),$(ECO_DIR))

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------
# The copy holds every committed source of the release with the patch on
# top, and the patched model writes the cases' expected RES_POWER there. Its
# design description names the copy's files from the root.
ECO_COPIED        := design.json Makefile $(wildcard *.mk) rtl tb model tests dft tools flow constraints

$(ECO_DIR)/source.stamp: FORCE
	$(call stamp,$(ECO_PATCH) $(shell find $(ECO_COPIED) -type f | sort),)

$(ECO_SRC)/design.json: $(ECO_DIR)/source.stamp
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	tar -c $(ECO_COPIED) | tar -x -C $(ECO_SRC)
	patch -p1 --quiet -d $(ECO_SRC) < $(ECO_PATCH)
	cd $(ECO_SRC) && python3 model/make_cases.py --quiet
	python3 flow/eco_design.py $(ECO_SRC) $(ECO_DIR)/design.json

eco-source: $(ECO_SRC)/design.json

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL, with the release's script and settings
# ----------------------------------------------------------------------------
eco-synth: eco-source
	$(MAKE) -C $(ECO_SRC) synth BUILD_DIR=$(abspath $(ECO_DIR))

# ----------------------------------------------------------------------------
# ECO on the routed release layout
# ----------------------------------------------------------------------------
$(ECO_DIR)/layout.stamp: $(ECO_DIR)/synth.v $(BUILD_DIR)/7_final.odb FORCE
	$(call stamp,$(ECO_DIR)/synth.v $(BUILD_DIR)/7_final.def $(BUILD_DIR)/3_scan.chains flow/setup.tcl \
	  flow/eco_function.tcl flow/eco_cones.py $(SDC_FILES),$(ECO_REGISTERS) $(FILL_CELLS) $(SETUP_MARGIN) $(HOLD_MARGIN))

$(ECO_DIR)/synth.v: eco-synth

$(ECO_DIR)/7_final.odb: $(ECO_DIR)/layout.stamp
	python3 flow/eco_cones.py $(ECO_DIR)/synth.v $(ECO_DIR)/cones.tcl --registers "$(ECO_REGISTERS)" \
	  --lef $(ECO_LEFS) | tee $(ECO_DIR)/cones.log
	cp $(BUILD_DIR)/2_floorplan.def $(ECO_DIR)/2_floorplan.def
	BUILD_DIR=$(ECO_DIR) ECO_START_DIR=$(BUILD_DIR) ECO_CONES=$(ECO_DIR)/cones.tcl \
	  $(LAYOUT_RUN) -log $(ECO_DIR)/eco.log flow/eco_function.tcl > /dev/null \
	  || { tail -20 $(ECO_DIR)/eco.log; exit 1; }
	grep '^ECO' $(ECO_DIR)/eco.log

eco-layout: $(ECO_DIR)/7_final.odb

# The frozen exceptions of the sign-off follow the cells that the ECO
# removed. After a change of the ECO, write them again and commit them.
.PHONY: eco-frozen
eco-frozen: eco-layout
	python3 flow/eco_frozen.py $(ECO_DIR)/7_eco.cells.rpt signoff/jicin_ec_1_1.removed.toml --registers 'u_res_power.*'
	git diff --stat signoff/jicin_ec_1_1.removed.toml

# The release's own rules make the GDS and run the checks on the ECO
# layout, which they take as built.
ECO_MAKE          = $(MAKE) BUILD_DIR=$(ECO_DIR)

eco-gds: eco-layout
	$(ECO_MAKE) gds $(ECO_DIR)/7_final.png

ECO_LAYOUT_CHECKS := clock-report enable-slack slvt check-final scan-shift-final

eco-checks: eco-layout
	status=0; for check in $(ECO_LAYOUT_CHECKS); do $(ECO_MAKE) $$check || status=1; done; \
	  $(MAKE) -C $(ECO_SRC) reset-x || status=1; exit $$status

# ----------------------------------------------------------------------------
# Sign-off and hand-off of release 1.1
# ----------------------------------------------------------------------------
ECO_SIGNOFF_OUT   ?= build/signoff/jicin_ec_1_1

eco-signoff: eco-gds
	status=0; signoff run signoff/jicin_ec_1_1.toml --out $(ECO_SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=1; \
	  $(MAKE) eco-checks || status=1; exit $$status

eco-handoff: eco-gds
	$(ECO_MAKE) handoff HANDOFF_DIR=$(ECO_DIR)/handoff

endif
