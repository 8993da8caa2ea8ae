# ============================================================================
# Makefile : jicin_ec implementation flow
# ============================================================================

include tools/tools.mk

SHELL            := /bin/bash

PLATFORM_DIR     ?= $(FLOW_HOME)/platforms/asap7
BUILD_DIR        ?= build/flow

# Block: jicin_ec (384 taps) or the derivative jicin_ec_320, whose settings
# in flow/jicin_ec_320.mk replace those below
BLOCK            ?= jicin_ec
DESIGN_FILE      := design.json

# Empty: synthesis reads the file list of the design file
RTL_FILES        ?=

# Speed grades: the layout is built with LAYOUT_GRADE's constraints, and the
# checks time it at SPEED_GRADE, 1 (1.0625 GHz) or 2 (1.1875 GHz)
LAYOUT_GRADE     ?= 2
SPEED_GRADE      ?= $(LAYOUT_GRADE)
STAGE_ENV         = SPEED_GRADE=$(LAYOUT_GRADE)

# Grades at which the block is offered, each with its own timing figures
BLOCK_GRADES     := 1 2

SDC_FUNC         := constraints/jicin_ec.func.sdc
SDC_SHIFT        := constraints/jicin_ec.shift.sdc
SDC_FILES        := $(SDC_FUNC) $(SDC_SHIFT) constraints/jicin_ec.common.sdc

# ----------------------------------------------------------------------------
# Settings by stage
# ----------------------------------------------------------------------------
# Synthesis and layout share one list of barred cells. Flops stay on DFFHQN
# (LVT) so that the scan stage can swap them for SDFH.
DONT_USE_CELLS   := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DHL* DLL* \
                    ICG*_SL DFF*_SL *_ASAP7_75t_R

# Die and notch of release 1.0, kept by value. The layout check holds the
# start utilization of the L at 53 +- 1 %, the box within 0.03 of its
# aspect, the notch within 0.01 of its share of the width and at the row
# count nearest its share of the height.
DIE_WIDTH        := 142.560
DIE_HEIGHT       := 95.040
NOTCH_X          := 92.664
NOTCH_Y          := 56.970
CORE_UTILIZATION := 53
CORE_ASPECT      := 1.5
NOTCH_WIDTH      := 0.35
NOTCH_HEIGHT     := 0.40
PIN_ORDER        := flow/pin_order.cfg
MACRO_COUNT      := 13

# Release 3.0 places its macros by region alone. The derivative holds every
# macro on an M8 strap of each net (flow/floorplan.tcl).
MACRO_ON_STRAPS  := 0

REGIONS          := flow/regions.cfg

# Spare clusters of 12 cells, about 0.7 % of the placed cells, kept 2 um
# from the macros
SPARE_CLUSTERS   := 24
SPARE_HALO       := 2.0

# A region's spare flops take each clock that serves at least this share of
# the flops named in it. Release 3.0 took 5 %, which leaves the hub's 80 FIFO
# read-side flops on the interface branch (4 %) to the output region.
SPARE_CLOCK_SHARE := 0.05

SCAN_CHAINS      := core_clk:5 axi_clk:1 rx_clk:1 tx_clk:1
SCAN_EXCLUDE     := u_core_rst_sync.* u_axi_rst_sync.* u_rx_rst_sync.* u_tx_rst_sync.*
SCAN_BUFFER      := BUFx4_ASAP7_75t_L
SCAN_FANOUT      := 24

PLACE_DENSITY    := 0.62

# Trunk and tap buffers, the regional trees' cells and the delay step of the
# branch balance are LVT. The insertion limit leaves 20 ps of the 350 ps
# target for routing.
CLOCK_TRUNK_CELL := BUFx16f_ASAP7_75t_L
CLOCK_TAP_CELL   := BUFx8_ASAP7_75t_L
CLOCK_DELAY_CELL := BUFx2_ASAP7_75t_L
CLOCK_TREE_CELLS := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
CLOCK_TREE_SKEW  := 30
CLOCK_TREE_SLEW  := 45
CLOCK_DELAY_STEP := 18
CLOCK_INSERTION_LIMIT := 330
CLOCK_FREE_ROOT  :=
CLOCK_SETTLE_NEAREST := 0

# Delay cell of the hold chains behind the input pins, and the setup slack
# that each chain leaves its input. With the derates, a routed chain cell's
# late delay at SS is 2.2 times its early delay at FF in LVT and 1.9 times in
# SLVT, so SLVT chains buy shift hold at FF for the least of the functional
# setup budget at SS. The reserve is one step of that cell at SS.
PORT_HOLD_CELL   := BUFx2_ASAP7_75t_SL
PORT_HOLD_SETUP_RESERVE := 16

SETUP_MARGIN     := 10
HOLD_MARGIN      := 10

# Cell of the routed stage's hold pads, SLVT for the same reason as the
# chains, and the setup slack beyond the margin that a pin must keep for one
# more pad (its late delay at SS is about 18 ps)
HOLD_PAD_CELL    := $(PORT_HOLD_CELL)
HOLD_PAD_ROOM    := 20

ROUTE_ADJUST_LOW  := 0.30
ROUTE_ADJUST_HIGH := 0.15
FILL_CELLS        := FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL

ifneq ($(BLOCK),jicin_ec)
include flow/$(BLOCK).mk
endif

# Cell name of every view: the design file's top, whose module line its
# defines select
DESIGN_TOP       := $(shell python3 flow/design_counts.py $(DESIGN_FILE) --value top)
ifneq ($(words $(DESIGN_TOP)),1)
$(error $(DESIGN_TOP))
endif

export DESIGN_TOP DESIGN_FILE PLATFORM_DIR BUILD_DIR RTL_FILES SPEED_GRADE SDC_FUNC SDC_SHIFT SIGNOFF_SDC_DIR \
       DONT_USE_CELLS DIE_WIDTH DIE_HEIGHT NOTCH_X NOTCH_Y MACRO_ON_STRAPS PIN_ORDER SPARE_CLUSTERS SPARE_HALO SPARE_CLOCK_SHARE \
       SCAN_CHAINS SCAN_EXCLUDE SCAN_BUFFER SCAN_FANOUT REGIONS PLACE_DENSITY \
       CLOCK_TRUNK_CELL CLOCK_TAP_CELL CLOCK_DELAY_CELL CLOCK_TREE_CELLS CLOCK_TREE_SKEW \
       CLOCK_TREE_SLEW CLOCK_DELAY_STEP CLOCK_INSERTION_LIMIT CLOCK_FREE_ROOT CLOCK_SETTLE_NEAREST PORT_HOLD_CELL PORT_HOLD_SETUP_RESERVE \
       SETUP_MARGIN HOLD_MARGIN HOLD_PAD_CELL HOLD_PAD_ROOM ROUTE_ADJUST_LOW ROUTE_ADJUST_HIGH FILL_CELLS
export SYNTH_THREADS = $(THREADS)
export SYNTH_SDC     = $(SDC_FUNC)
export SYNTH_OUT     = $(BUILD_DIR)

# ----------------------------------------------------------------------------
# Input stamps
# ----------------------------------------------------------------------------
# A stage reruns only when the content of its inputs or settings changes: each
# stamp holds their hashes and is rewritten only when these differ.
RTL_LIST          = $(if $(strip $(RTL_FILES)),$(RTL_FILES),$(DESIGN_FILE) $(shell python3 -c \
                    'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))' 2>/dev/null))

define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

$(BUILD_DIR)/synth.stamp: FORCE
	$(call stamp,$(RTL_LIST) $(SDC_FILES) $(SYNTH_SCRIPT) tools/tools.mk,$(DONT_USE_CELLS) $(SYNTH_RUN) grade $(LAYOUT_GRADE))

$(BUILD_DIR)/floorplan.stamp: $(BUILD_DIR)/synth.v FORCE
	$(call stamp,$(BUILD_DIR)/synth.v flow/setup.tcl flow/floorplan.tcl flow/regions.tcl flow/spares.tcl flow/pdn.tcl $(PIN_ORDER) $(REGIONS) $(SDC_FILES),grade $(LAYOUT_GRADE) $(DIE_WIDTH) $(DIE_HEIGHT) $(NOTCH_X) $(NOTCH_Y) $(MACRO_ON_STRAPS) $(SPARE_CLUSTERS) $(SPARE_HALO) $(SPARE_CLOCK_SHARE) $(DONT_USE_CELLS))

$(BUILD_DIR)/scan.stamp: $(BUILD_DIR)/2_floorplan.odb FORCE
	$(call stamp,$(BUILD_DIR)/2_floorplan.def flow/setup.tcl flow/scan.tcl,$(SCAN_CHAINS) $(SCAN_EXCLUDE) $(SCAN_BUFFER) $(SCAN_FANOUT))

$(BUILD_DIR)/place.stamp: $(BUILD_DIR)/3_scan.odb FORCE
	$(call stamp,$(BUILD_DIR)/3_scan.def flow/setup.tcl flow/place.tcl flow/reports.tcl flow/sdc_check.tcl $(SDC_FILES),grade $(LAYOUT_GRADE) $(PLACE_DENSITY) $(SCAN_BUFFER))

$(BUILD_DIR)/clock.stamp: $(BUILD_DIR)/4_place.odb FORCE
	$(call stamp,$(BUILD_DIR)/4_place.def flow/setup.tcl flow/clock.tcl $(SDC_FILES),grade $(LAYOUT_GRADE) $(CLOCK_TRUNK_CELL) $(CLOCK_TAP_CELL) $(CLOCK_DELAY_CELL) $(CLOCK_TREE_CELLS) $(CLOCK_TREE_SKEW) $(CLOCK_TREE_SLEW) $(CLOCK_DELAY_STEP) $(CLOCK_INSERTION_LIMIT) $(CLOCK_FREE_ROOT) $(CLOCK_SETTLE_NEAREST) $(PORT_HOLD_CELL) $(PORT_HOLD_SETUP_RESERVE) $(SETUP_MARGIN) $(HOLD_MARGIN))

$(BUILD_DIR)/eco.stamp: $(BUILD_DIR)/6_route.odb FORCE
	$(call stamp,$(BUILD_DIR)/6_route.def flow/setup.tcl flow/eco.tcl $(SDC_FILES),grade $(LAYOUT_GRADE) $(FILL_CELLS) $(SETUP_MARGIN) $(HOLD_MARGIN) $(HOLD_PAD_CELL) $(HOLD_PAD_ROOM))

$(BUILD_DIR)/route.stamp: $(BUILD_DIR)/5_clock.odb FORCE
	$(call stamp,$(BUILD_DIR)/5_clock.def flow/setup.tcl flow/route.tcl $(SDC_FILES),grade $(LAYOUT_GRADE) $(ROUTE_ADJUST_LOW) $(ROUTE_ADJUST_HIGH) $(FILL_CELLS) $(SETUP_MARGIN) $(HOLD_MARGIN))

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
.PHONY: synth floorplan scan place clock route eco gds final picture check test clean

synth: $(BUILD_DIR)/synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
scan: $(BUILD_DIR)/3_scan.odb
place: $(BUILD_DIR)/4_place.odb
clock: $(BUILD_DIR)/5_clock.odb
route: $(BUILD_DIR)/6_route.odb
eco: $(BUILD_DIR)/7_final.odb
gds: $(BUILD_DIR)/7_final.gds
final: gds $(BUILD_DIR)/7_final.png

$(BUILD_DIR)/synth.v: $(BUILD_DIR)/synth.stamp
	$(STAGE_ENV) $(SYNTH_RUN) > $(BUILD_DIR)/synth.log 2>&1 || { tail -20 $(BUILD_DIR)/synth.log; exit 1; }

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/floorplan.stamp
	$(STAGE_ENV) $(LAYOUT_RUN) -log $(BUILD_DIR)/floorplan.log flow/floorplan.tcl > /dev/null \
	  || { tail -20 $(BUILD_DIR)/floorplan.log; exit 1; }

$(BUILD_DIR)/3_scan.odb: $(BUILD_DIR)/scan.stamp
	$(STAGE_ENV) $(LAYOUT_RUN) -log $(BUILD_DIR)/scan.log flow/scan.tcl > /dev/null \
	  || { tail -20 $(BUILD_DIR)/scan.log; exit 1; }

# Each mode's constraints are read again on the placed design. A constraint
# that names nothing is only a warning to the timer, so the logs are searched.
UNMATCHED        := STA-0349|STA-0471|STA-3294|not found

$(BUILD_DIR)/4_place.odb: $(BUILD_DIR)/place.stamp
	$(STAGE_ENV) $(LAYOUT_RUN) -log $(BUILD_DIR)/place.log flow/place.tcl > /dev/null \
	  || { tail -20 $(BUILD_DIR)/place.log; exit 1; }
	for mode in func shift; do \
	  CHECK_MODE=$$mode CHECK_SDC=constraints/jicin_ec.$$mode.sdc \
	    $(STAGE_ENV) $(LAYOUT_RUN) -log $(BUILD_DIR)/sdc_$$mode.log flow/sdc_check.tcl > /dev/null \
	    || { tail -5 $(BUILD_DIR)/sdc_$$mode.log; rm -f $@; exit 1; }; \
	  if grep -E '$(UNMATCHED)' $(BUILD_DIR)/sdc_$$mode.log; then \
	    echo "$$mode: a constraint matches nothing"; rm -f $@; exit 1; \
	  fi; \
	done

$(BUILD_DIR)/5_clock.odb: $(BUILD_DIR)/clock.stamp
	$(STAGE_ENV) $(LAYOUT_RUN) -log $(BUILD_DIR)/clock.log flow/clock.tcl > /dev/null \
	  || { tail -20 $(BUILD_DIR)/clock.log; exit 1; }

$(BUILD_DIR)/6_route.odb: $(BUILD_DIR)/route.stamp
	$(STAGE_ENV) $(LAYOUT_RUN) -log $(BUILD_DIR)/route.log flow/route.tcl > /dev/null \
	  || { tail -20 $(BUILD_DIR)/route.log; exit 1; }

# A layout that the router leaves with violations stops here.
$(BUILD_DIR)/7_final.odb: $(BUILD_DIR)/eco.stamp
	$(STAGE_ENV) $(LAYOUT_RUN) -log $(BUILD_DIR)/eco.log flow/eco.tcl > /dev/null \
	  || { tail -20 $(BUILD_DIR)/eco.log; exit 1; }
	@if grep -q 'violation type' $(BUILD_DIR)/7_eco.drc.rpt; then \
	  echo "router violations left in $(BUILD_DIR)/7_eco.drc.rpt:"; grep 'violation type' $(BUILD_DIR)/7_eco.drc.rpt | sort | uniq -c; \
	  rm -f $@; exit 1; fi

# Macros have no layout in the kit and stay empty cells, which sign-off
# takes as black boxes.
GDS_LEFS          = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                    $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                    $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                    $(foreach macro,fakeram7_256x32 fakeram7_64x28 fakeregfile_32x46,$(PLATFORM_DIR)/lef/$(macro).lef)
GDS_CELLS         = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

$(BUILD_DIR)/7_final.gds: $(BUILD_DIR)/7_final.odb flow/gds_merge.py
	$(GDS_RUN) -r flow/gds_merge.py -rd def_file=$(BUILD_DIR)/7_final.def -rd out_file=$@ \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(GDS_LEFS)" \
	  -rd gds_files="$(GDS_CELLS)" -rd empty_cells='^fake' > $(BUILD_DIR)/gds.log 2>&1 \
	  || { grep -v 'No mapping' $(BUILD_DIR)/gds.log | tail -5; rm -f $@; exit 1; }
	grep '^GDS ' $(BUILD_DIR)/gds.log

$(BUILD_DIR)/7_final.png: $(BUILD_DIR)/7_final.odb flow/picture.tcl
	IMAGE_DEF=$(BUILD_DIR)/7_final.def IMAGE_FILE=$@ $(VIEWER_RUN) -log $(BUILD_DIR)/picture_final.log flow/picture.tcl > /dev/null

# The picture in the documents, without the supply grid, drawn at 0.3 um a
# pixel to stay small
LAYOUT_IMAGE      := doc/images/$(BLOCK)_layout.png

.PHONY: layout-image
layout-image: $(LAYOUT_IMAGE)

$(LAYOUT_IMAGE): $(BUILD_DIR)/7_final.odb flow/picture.tcl
	mkdir -p $(@D)
	IMAGE_DEF=$(BUILD_DIR)/7_final.def IMAGE_FILE=$@ IMAGE_RESOLUTION=0.3 IMAGE_NO_SUPPLY=1 \
	  $(VIEWER_RUN) -log $(BUILD_DIR)/picture_doc.log flow/picture.tcl > /dev/null

# ----------------------------------------------------------------------------
# Picture and checks
# ----------------------------------------------------------------------------
picture: $(BUILD_DIR)/4_place.png

$(BUILD_DIR)/4_place.png: $(BUILD_DIR)/4_place.odb flow/picture.tcl
	IMAGE_DEF=$(BUILD_DIR)/4_place.def IMAGE_FILE=$@ $(VIEWER_RUN) -log $(BUILD_DIR)/picture.log flow/picture.tcl > /dev/null

LAYOUT_CHECK      = python3 flow/check_layout.py --pin-order $(PIN_ORDER) --setup flow/setup.tcl \
                    --platform $(PLATFORM_DIR) --utilization $(CORE_UTILIZATION) --aspect $(CORE_ASPECT) \
                    --notch $(NOTCH_WIDTH) $(NOTCH_HEIGHT) --tolerance 1.0 --chains "$(SCAN_CHAINS)" \
                    --design $(DESIGN_FILE) --regions $(REGIONS) --macros $(MACRO_COUNT) \
                    --floorplan $(BUILD_DIR)/2_floorplan.def

check: $(BUILD_DIR)/4_place.odb
	$(LAYOUT_CHECK) --placed $(BUILD_DIR)/4_place.def 2>&1 | tee $(BUILD_DIR)/check.log; exit $${PIPESTATUS[0]}

# The bad case must fail the check (exit 1), and for the reason it names.
test: $(BUILD_DIR)/4_place.odb
	mkdir -p $(BUILD_DIR)/tests
	python3 tests/cases/pin_wrong_edge/move_pin.py $(BUILD_DIR)/4_place.def $(BUILD_DIR)/tests/pin_wrong_edge.def
	$(LAYOUT_CHECK) --placed $(BUILD_DIR)/tests/pin_wrong_edge.def > $(BUILD_DIR)/tests/pin_wrong_edge.log 2>&1; \
	  status=$$?; cat $(BUILD_DIR)/tests/pin_wrong_edge.log; \
	  if [ $$status -ne 1 ] || ! grep -qF -f tests/cases/pin_wrong_edge/expect $(BUILD_DIR)/tests/pin_wrong_edge.log; then \
	    echo "pin_wrong_edge: the check did not fail as expected (exit $$status)"; exit 1; \
	  fi
	@echo "pin_wrong_edge: failed as expected"

# ----------------------------------------------------------------------------
# Own checks of the final layout
# ----------------------------------------------------------------------------
.PHONY: clock-report enable-slack slvt check-final scan-shift-final checks test-checks path-report

CLOCK_INSERTION   := 350
CLOCK_SKEW        := 80
CLOCK_CORNERS     := SS TT FF
ENABLE_SCENES     := func_ss func_ff shift_ss shift_ff
SLVT_SHARE        := 25

# Each check takes its input first, then its limits. The counts of engines,
# gates, macros, regions and chains that a check expects come from the design
# file (EC_ENGINES, 6 without it), the regions file and SCAN_CHAINS. The
# reports give the netlist's own counts, which must agree with them.
CLOCK_CHECK       = python3 flow/check_clock.py $(1) --insertion $(CLOCK_INSERTION) --skew $(CLOCK_SKEW) \
                    --corners $(CLOCK_CORNERS) --design $(DESIGN_FILE) --regions $(REGIONS)
ENABLE_CHECK      = python3 flow/check_enable.py $(1) --scenes $(ENABLE_SCENES) --design $(DESIGN_FILE)
SLVT_CHECK        = python3 flow/check_slvt.py $(1) --most $(SLVT_SHARE) --design $(DESIGN_FILE)

# The gate lines are taken from the first corner's report alone.
clock-report: $(BUILD_DIR)/7_final.odb
	for corner in $(CLOCK_CORNERS); do \
	  CLOCK_CORNER=$$corner CLOCK_REPORT=$(BUILD_DIR)/7_final.clock_$$corner.rpt \
	    $(LAYOUT_RUN) -log $(BUILD_DIR)/clock_report_$$corner.log flow/clock_report.tcl > /dev/null \
	    || { tail -5 $(BUILD_DIR)/clock_report_$$corner.log; exit 2; }; \
	done
	{ cat $(BUILD_DIR)/7_final.clock_$(firstword $(CLOCK_CORNERS)).rpt; \
	  for corner in $(wordlist 2,9,$(CLOCK_CORNERS)); do grep '^latency' $(BUILD_DIR)/7_final.clock_$$corner.rpt; done; \
	} > $(BUILD_DIR)/7_final.clock.rpt
	$(call CLOCK_CHECK,$(BUILD_DIR)/7_final.clock.rpt)

enable-slack: $(BUILD_DIR)/7_final.odb
	ENABLE_REPORT=$(BUILD_DIR)/7_final.enable_g$(SPEED_GRADE).rpt $(LAYOUT_RUN) -log $(BUILD_DIR)/enable_slack.log \
	  flow/enable_slack.tcl > /dev/null || { tail -5 $(BUILD_DIR)/enable_slack.log; exit 2; }
	$(call ENABLE_CHECK,$(BUILD_DIR)/7_final.enable_g$(SPEED_GRADE).rpt)

slvt: $(BUILD_DIR)/7_final.odb
	$(call SLVT_CHECK,$(BUILD_DIR)/7_final.def)

# The worst paths of the final layout by class: setup at SS and hold at FF,
# in both modes, with and without the paths from and to the ports
PATH_COUNT        := 10

path-report: $(BUILD_DIR)/7_final.odb
	for run in "SS func max 0" "SS func max 1" "FF func min 1" "FF shift min 0"; do \
	  set -- $$run; name=$(BUILD_DIR)/7_final.paths_$$2_$$1_$$3$$( [ $$4 = 1 ] && echo _logic ).rpt; \
	  PATH_CORNER=$$1 PATH_MODE=$$2 PATH_DELAY=$$3 PATH_SKIP_PORTS=$$4 PATH_COUNT=$(PATH_COUNT) \
	    PATH_SPEF=$(BUILD_DIR)/7_final.spef PATH_REPORT=$$name \
	    $(LAYOUT_RUN) -log $(BUILD_DIR)/path_report.log flow/path_report.tcl > /dev/null \
	    || { tail -5 $(BUILD_DIR)/path_report.log; exit 2; }; \
	  echo "== $$name"; cat $$name; \
	done

# Failing setup endpoints by path class, func at SS, on the placed layout or
# after the tree (CLASS_STAGE=5_clock)
CLASS_STAGE       ?= 4_place

.PHONY: class-report
class-report: $(BUILD_DIR)/$(CLASS_STAGE).odb
	CLASS_STAGE=$(CLASS_STAGE) CLASS_OUT=$(BUILD_DIR)/$(CLASS_STAGE).endpoints.txt \
	  $(LAYOUT_RUN) -log $(BUILD_DIR)/class_report.log flow/class_report.tcl > /dev/null \
	  || { tail -5 $(BUILD_DIR)/class_report.log; exit 2; }
	python3 flow/class_table.py $(BUILD_DIR)/$(CLASS_STAGE).endpoints.txt | tee $(BUILD_DIR)/$(CLASS_STAGE).classes.txt

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# The committed map is written from the final DEF. The check compares a DEF
# with it, so it serves the placed layout as well as the final one. Each
# block has its own map.
SPARE_MAP         ?= doc/generated/$(if $(filter jicin_ec,$(BLOCK)),spare_map.csv,$(BLOCK)_spare_map.csv)

# A clock that serves at least SPARE_LEAST_FLOPS flops placed in a region
# needs a spare flop on that clock there. Fewer are the enable flop beside
# each engine gate, the axi_clk reset synchronizer and a few flops at region
# edges.
SPARE_LEAST_FLOPS := 8

# Waived for the 384-tap block: release 3.0 (layout c4) gives the hub's seven
# clusters the four clocks of its plan (ungated, hub, rx_clk, tx_clk), while
# 173 flops on the interface branch stand in the hub (FIFO pointer
# synchronizers, receive sample registers, part of the residual power). The
# nearest spare flops on that branch are those of E1 to E4, which border the
# hub. The released layout is kept as it is.
SPARE_WAIVERS_jicin_ec := HUB:iface
SPARE_WAIVERS     ?= $(SPARE_WAIVERS_$(BLOCK))

SPARE_CHECK        = python3 flow/check_spares.py $(1) --map $(or $(2),$(SPARE_MAP)) --platform $(PLATFORM_DIR) \
                     --design $(DESIGN_FILE) --regions $(REGIONS) --least-flops $(SPARE_LEAST_FLOPS) \
                     $(if $(strip $(SPARE_WAIVERS)),--waive $(SPARE_WAIVERS))

.PHONY: spare-map spare-check spare-check-placed

spare-map: $(BUILD_DIR)/7_final.odb
	mkdir -p $(dir $(SPARE_MAP))
	python3 flow/spare_map.py $(BUILD_DIR)/7_final.def --platform $(PLATFORM_DIR) --output $(SPARE_MAP) \
	  --design $(DESIGN_FILE) --regions $(REGIONS) --source "$(DOC_SOURCE)"
	git diff --stat -- $(SPARE_MAP)

spare-check: $(BUILD_DIR)/7_final.odb
	$(call SPARE_CHECK,$(BUILD_DIR)/7_final.def) --chains $(BUILD_DIR)/3_scan.chains 2>&1 \
	  | tee $(BUILD_DIR)/spare_check.log; exit $${PIPESTATUS[0]}

spare-check-placed: $(BUILD_DIR)/4_place.odb
	$(call SPARE_CHECK,$(BUILD_DIR)/4_place.def) --chains $(BUILD_DIR)/3_scan.chains 2>&1 \
	  | tee $(BUILD_DIR)/spare_check_placed.log; exit $${PIPESTATUS[0]}

# ----------------------------------------------------------------------------
# Macro straps
# ----------------------------------------------------------------------------
# The table of M8 straps over each macro is written from the floorplan DEF.
# A block that keeps its macros on the straps checks its final DEF as well.
MACRO_STRAPS      ?= doc/generated/$(if $(filter jicin_ec,$(BLOCK)),macro_straps.rst,$(BLOCK)_macro_straps.rst)
MACRO_STRAPS_CHECK = python3 flow/macro_straps.py $(1) --platform $(PLATFORM_DIR) --require

.PHONY: macro-straps macro-straps-check

macro-straps: $(BUILD_DIR)/2_floorplan.odb
	python3 flow/macro_straps.py $(BUILD_DIR)/2_floorplan.def --platform $(PLATFORM_DIR) \
	  --output $(MACRO_STRAPS) --layout "$(DOC_LAYOUT)"
	git diff --stat -- $(MACRO_STRAPS)

macro-straps-check: $(BUILD_DIR)/7_final.odb
	$(call MACRO_STRAPS_CHECK,$(BUILD_DIR)/7_final.def) 2>&1 | tee $(BUILD_DIR)/macro_straps.log; \
	  exit $${PIPESTATUS[0]}

check-final: $(BUILD_DIR)/7_final.odb
	$(LAYOUT_CHECK) --placed $(BUILD_DIR)/7_final.def 2>&1 | tee $(BUILD_DIR)/check_final.log; exit $${PIPESTATUS[0]}

scan-shift-final:
	$(MAKE) scan-shift SCAN_STAGE=7_final

# Each check runs even when one before it fails, and make then fails.
FINAL_CHECKS      := clock-report enable-slack slvt check-final spare-check scan-shift-final reset-x reset-sync-proof \
                     $(if $(filter 1,$(MACRO_ON_STRAPS)),macro-straps-check)

checks:
	status=0; for check in $(FINAL_CHECKS); do $(MAKE) $$check BENCH_GRADE=$(SPEED_GRADE) || status=1; done; exit $$status

# Each bad case must fail its check with exit 1, for the reason it names.
define expect_failure
	$(2) > $(BUILD_DIR)/tests/$(1).log 2>&1; status=$$?; cat $(BUILD_DIR)/tests/$(1).log; \
	  if [ $$status -ne 1 ] || ! grep -qF -f tests/cases/$(1)/expect $(BUILD_DIR)/tests/$(1).log; then \
	    echo "$(1): the check did not fail as expected (exit $$status)"; exit 1; \
	  fi
	@echo "$(1): failed as expected"
endef

test-checks:
	mkdir -p $(BUILD_DIR)/tests
	$(MAKE) --no-print-directory reset-sync-proof-test
	$(call expect_failure,clock_skew,$(call CLOCK_CHECK,tests/cases/clock_skew/report.txt))
	$(call expect_failure,enable_negative,$(call ENABLE_CHECK,tests/cases/enable_negative/report.txt))
	$(call expect_failure,slvt_share,$(call SLVT_CHECK,tests/cases/slvt_share/cells.def))
	python3 tests/cases/spare_on_chain/chain_spare.py $(BUILD_DIR)/4_place.def $(BUILD_DIR)/tests/spare_on_chain.def
	$(call expect_failure,spare_on_chain,$(call SPARE_CHECK,$(BUILD_DIR)/tests/spare_on_chain.def))
	python3 tests/cases/spare_untied/untie_pin.py $(BUILD_DIR)/4_place.def $(BUILD_DIR)/tests/spare_untied.def
	$(call expect_failure,spare_untied,$(call SPARE_CHECK,$(BUILD_DIR)/tests/spare_untied.def))

# Cases of the counts that the checks take from the design, written at test
# time from the block's own final layout and reports, so that they serve
# either block. The clock and enable reports are those of make checks.
DESIGN_CASES      := $(BUILD_DIR)/tests/design
FINAL_REPORTS      = $(BUILD_DIR)/7_final.clock.rpt $(BUILD_DIR)/7_final.enable_g$(SPEED_GRADE).rpt

.PHONY: test-design-checks

test-design-checks: $(BUILD_DIR)/7_final.odb
	for report in $(FINAL_REPORTS); do \
	  test -f $$report || { echo "test-design-checks: no $$report, run make checks first"; exit 1; }; \
	done
	mkdir -p $(DESIGN_CASES)
	python3 tests/cases/drop_gate.py $(BUILD_DIR)/7_final.clock.rpt $(DESIGN_CASES)/clock_gate_dropped.rpt $(DESIGN_FILE)
	$(call expect_failure,clock_gate_dropped,$(call CLOCK_CHECK,$(DESIGN_CASES)/clock_gate_dropped.rpt))
	python3 tests/cases/drop_gate.py $(BUILD_DIR)/7_final.enable_g$(SPEED_GRADE).rpt \
	  $(DESIGN_CASES)/enable_gate_dropped.rpt $(DESIGN_FILE)
	$(call expect_failure,enable_gate_dropped,$(call ENABLE_CHECK,$(DESIGN_CASES)/enable_gate_dropped.rpt))
	python3 tests/cases/slvt_macro_dropped/drop_macro.py $(BUILD_DIR)/7_final.def \
	  $(DESIGN_CASES)/slvt_macro_dropped.def $(DESIGN_FILE)
	$(call expect_failure,slvt_macro_dropped,$(call SLVT_CHECK,$(DESIGN_CASES)/slvt_macro_dropped.def))
	python3 tests/cases/layout_macro_moved/move_macro.py $(BUILD_DIR)/7_final.def \
	  $(DESIGN_CASES)/layout_macro_moved.def $(DESIGN_FILE)
	$(call expect_failure,layout_macro_moved,$(LAYOUT_CHECK) --placed $(DESIGN_CASES)/layout_macro_moved.def)
	python3 tests/cases/layout_notch_rows/shorten_notch.py $(BUILD_DIR)/7_final.def $(DESIGN_CASES)/layout_notch_rows.def
	$(call expect_failure,layout_notch_rows,$(LAYOUT_CHECK) --placed $(DESIGN_CASES)/layout_notch_rows.def)
	python3 tests/cases/spare_clock_short/move_clock.py $(BUILD_DIR)/7_final.def \
	  $(DESIGN_CASES)/spare_clock_short.def $(SPARE_MAP) $(DESIGN_FILE)
	python3 flow/spare_map.py $(DESIGN_CASES)/spare_clock_short.def --platform $(PLATFORM_DIR) \
	  --output $(DESIGN_CASES)/spare_clock_short.csv --design $(DESIGN_FILE) --regions $(REGIONS)
	$(call expect_failure,spare_clock_short,$(call SPARE_CHECK,$(DESIGN_CASES)/spare_clock_short.def,$(DESIGN_CASES)/spare_clock_short.csv))
ifeq ($(MACRO_ON_STRAPS),1)
	python3 tests/cases/macro_off_straps/lift_macro.py $(BUILD_DIR)/7_final.def \
	  $(DESIGN_CASES)/macro_off_straps.def $(DESIGN_FILE)
	$(call expect_failure,macro_off_straps,$(call MACRO_STRAPS_CHECK,$(DESIGN_CASES)/macro_off_straps.def))
else
	@echo "macro_off_straps: not run, $(BLOCK) places its macros by region alone (MACRO_ON_STRAPS=0)"
endif

# ----------------------------------------------------------------------------
# Hand-off views and sign-off
# ----------------------------------------------------------------------------
.PHONY: handoff signoff

HANDOFF_DIR       ?= build/handoff
HANDOFF_CORNERS   := SS TT FF

# The files take the block's name, and the views handed over are those of its
# last grade. The cell inside them is the database's.
HANDOFF_FILE      := $(BLOCK)
HANDOFF_GRADE     := $(lastword $(BLOCK_GRADES))

# The timing model of each corner is written with the constraints of every
# grade of the block. Two models must agree within 0.01 ps. Every minimum
# period must lie within the handed-over grade's.
LIB_PERIODS_1     := --period core_clk=941.18 --period axi_clk=1882.36
LIB_PERIODS_2     := --period core_clk=842.11 --period axi_clk=1684.22
LIB_PERIODS       := $(LIB_PERIODS_$(HANDOFF_GRADE))

# Constraints of func at every grade, named by grade where there are two, and
# of shift at the handed-over grade
HANDOFF_SDC_RUNS  := $(if $(word 2,$(BLOCK_GRADES)),$(foreach grade,$(BLOCK_GRADES),"func $(grade) _g$(grade)"),"func $(HANDOFF_GRADE) ") \
                     "shift $(HANDOFF_GRADE) "
HANDOFF_SDC_NAMES := $(if $(word 2,$(BLOCK_GRADES)),$(foreach grade,$(BLOCK_GRADES),func_g$(grade)),func) shift

# Generated tables that go with the views, and the manifest. The released
# block's hand-off set stays as release 3.0 wrote it, so they are written for
# the derivative alone.
HANDOFF_TABLES    ?=
HANDOFF_MANIFEST  ?=
HANDOFF_DOCS       = $(if $(filter pins,$(HANDOFF_TABLES)),PINS_DOC=$(HANDOFF_DIR)/$(HANDOFF_FILE).pins.rst) \
                     $(if $(filter trunk,$(HANDOFF_TABLES)),TRUNK_DOC=$(HANDOFF_DIR)/$(HANDOFF_FILE).trunk.rst) \
                     $(if $(filter pair,$(HANDOFF_TABLES)),PAIR_DOC_$(HANDOFF_GRADE)=$(HANDOFF_DIR)/$(HANDOFF_FILE).pair.rst)
HANDOFF_DOC_FILES  = $(foreach doc,$(HANDOFF_DOCS),$(lastword $(subst =, ,$(doc))))
HANDOFF_VIEWS      = $(addprefix $(HANDOFF_DIR)/$(HANDOFF_FILE),.gds .lef .v .spef \
                       $(foreach corner,$(HANDOFF_CORNERS),_$(subst S,s,$(subst T,t,$(subst F,f,$(corner)))).lib) \
                       $(foreach mode,$(HANDOFF_SDC_NAMES),.$(mode).sdc))

# Release 2.1's abstract without obstructions, whose pins are release 3.0's.
# The 384-tap block must match it shape for shape (drop-in). The derivative
# must keep its pin names, directions, layers, edges and order along each
# edge, its notch edges included.
DROP_IN_LEF       := tests/cases/drop_in/jicin_ec_2_1_pins.lef
DROP_IN_NOTCH     := 92.664 56.970
HANDOFF_LEF_CHECK ?= drop_in
LEF_COMPARE        = python3 flow/lef_compare.py $(DROP_IN_LEF) $(HANDOFF_DIR)/$(HANDOFF_FILE).lef
PIN_COMPARE        = python3 flow/lef_compare.py --pin-order --base-notch $(DROP_IN_NOTCH) \
                     --new-notch $(NOTCH_X) $(NOTCH_Y) $(DROP_IN_LEF)

define handoff_drop_in
	$(LEF_COMPARE) > $(HANDOFF_DIR)/lef_compare.log || { cat $(HANDOFF_DIR)/lef_compare.log; exit 1; }
	tail -1 $(HANDOFF_DIR)/lef_compare.log
	python3 tests/cases/drop_in/move_pin.py $(HANDOFF_DIR)/$(HANDOFF_FILE).lef $(HANDOFF_DIR)/tests/moved_pin.lef res_ready
	python3 flow/lef_compare.py $(DROP_IN_LEF) $(HANDOFF_DIR)/tests/moved_pin.lef > $(HANDOFF_DIR)/tests/moved_pin.log; \
	  status=$$?; if [ $$status -ne 1 ] || ! grep -q 'pin res_ready differs' $(HANDOFF_DIR)/tests/moved_pin.log; then \
	    echo "drop_in: the check did not fail on the moved pin (exit $$status)"; exit 1; fi
	@echo "drop_in: a copy with res_ready moved failed as expected"
endef

define handoff_pin_order
	$(PIN_COMPARE) $(HANDOFF_DIR)/$(HANDOFF_FILE).lef > $(HANDOFF_DIR)/pin_order.log \
	  || { cat $(HANDOFF_DIR)/pin_order.log; exit 1; }
	tail -1 $(HANDOFF_DIR)/pin_order.log
	python3 tests/cases/drop_in/move_pin_edge.py $(HANDOFF_DIR)/$(HANDOFF_FILE).lef \
	  $(HANDOFF_DIR)/tests/pin_other_edge.lef res_ready tx_clk
	$(PIN_COMPARE) $(HANDOFF_DIR)/tests/pin_other_edge.lef > $(HANDOFF_DIR)/tests/pin_other_edge.log; \
	  status=$$?; if [ $$status -ne 1 ] \
	    || ! grep -q 'pin res_ready lies on the notch_west edge' $(HANDOFF_DIR)/tests/pin_other_edge.log; then \
	    echo "pin_order: the check did not fail on the pin on another edge (exit $$status)"; exit 1; fi
	@echo "pin_order: a copy with res_ready on the notch_west edge failed as expected"
endef

# A copy of the LEF that names another block's cell must fail the manifest.
HANDOFF_OTHER_CELL ?=

define handoff_other_cell
	sed 's/\<$(DESIGN_TOP)\>/$(HANDOFF_OTHER_CELL)/' $(HANDOFF_DIR)/$(HANDOFF_FILE).lef > $(HANDOFF_DIR)/tests/other_cell.lef
	python3 flow/handoff_manifest.py --def $(BUILD_DIR)/7_final.def --cell $(DESIGN_TOP) $(HANDOFF_DIR)/tests/other_cell.lef \
	  > $(HANDOFF_DIR)/tests/other_cell.log; status=$$?; if [ $$status -ne 1 ] \
	    || ! grep -q 'names $(HANDOFF_OTHER_CELL), expected $(DESIGN_TOP)' $(HANDOFF_DIR)/tests/other_cell.log; then \
	    echo "manifest: the check did not fail on a view of cell $(HANDOFF_OTHER_CELL) (exit $$status)"; exit 1; fi
	@echo "manifest: a LEF copy naming $(HANDOFF_OTHER_CELL) failed as expected"
endef

# The spare map goes with the views once the final DEF is seen to match it.
# The timing models are written from the functional constraints with the
# port drivers taken out, so that the top's own drivers are not counted twice.
# The constraints handed over are written by mode from the final layout, with
# the port budgets' reference pin resolved, so that they need no helper. One
# extraction serves every corner, because the kit has one set of RC rules.
# Every view must name the cell DESIGN_TOP and every table the final DEF's
# hash. The manifest is begun with that hash, so that a DEF written again
# during the run is caught.
handoff: $(BUILD_DIR)/7_final.gds
	mkdir -p $(HANDOFF_DIR)/model_sdc $(HANDOFF_DIR)/tests
	$(if $(HANDOFF_MANIFEST),sha256sum $(BUILD_DIR)/7_final.def > $(HANDOFF_MANIFEST))
	sed '/set_driving_cell/d' constraints/jicin_ec.common.sdc > $(HANDOFF_DIR)/model_sdc/jicin_ec.common.sdc
	cp $(SDC_FUNC) $(HANDOFF_DIR)/model_sdc/
	! grep -l set_driving_cell $(HANDOFF_DIR)/model_sdc/*.sdc
	for grade in $(BLOCK_GRADES); do mkdir -p $(HANDOFF_DIR)/grade$$grade; \
	  for corner in $(HANDOFF_CORNERS); do \
	    SPEED_GRADE=$$grade HANDOFF_CORNER=$$corner HANDOFF_DIR=$(HANDOFF_DIR)/grade$$grade HANDOFF_FILE=$(HANDOFF_FILE) \
	      HANDOFF_SDC=$(HANDOFF_DIR)/model_sdc/$(notdir $(SDC_FUNC)) \
	      $(LAYOUT_RUN) -log $(HANDOFF_DIR)/handoff_g$${grade}_$$corner.log flow/handoff.tcl > /dev/null \
	      || { tail -5 $(HANDOFF_DIR)/handoff_g$${grade}_$$corner.log; exit 1; }; \
	  done; \
	done
	for corner in $(HANDOFF_CORNERS); do lib=$(HANDOFF_FILE)_$$(echo $$corner | tr A-Z a-z).lib; \
	  python3 flow/lib_compare.py $(foreach grade,$(BLOCK_GRADES),$(HANDOFF_DIR)/grade$(grade)/$$lib) $(LIB_PERIODS) \
	    > $(HANDOFF_DIR)/lib_compare_$$corner.log || { cat $(HANDOFF_DIR)/lib_compare_$$corner.log; exit 1; }; \
	  cp $(HANDOFF_DIR)/grade$(HANDOFF_GRADE)/$$lib $(HANDOFF_DIR)/; \
	done
	cp $(HANDOFF_DIR)/grade$(HANDOFF_GRADE)/$(HANDOFF_FILE).lef $(HANDOFF_DIR)/grade$(HANDOFF_GRADE)/$(HANDOFF_FILE).v $(HANDOFF_DIR)/
	for run in $(HANDOFF_SDC_RUNS); do set -- $$run; \
	  SPEED_GRADE=$$2 HANDOFF_MODE=$$1 HANDOFF_NAME=$(HANDOFF_FILE).$$1$$3 HANDOFF_DIR=$(HANDOFF_DIR) \
	    $(LAYOUT_RUN) -log $(HANDOFF_DIR)/handoff_sdc_$$1$$3.log flow/handoff_sdc.tcl > /dev/null \
	    || { tail -5 $(HANDOFF_DIR)/handoff_sdc_$$1$$3.log; exit 1; }; \
	done
	$(handoff_$(HANDOFF_LEF_CHECK))
	! grep -l '^source\|at_mean_arrival' $(HANDOFF_DIR)/$(HANDOFF_FILE).*.sdc
	cp $(BUILD_DIR)/7_final.gds $(HANDOFF_DIR)/$(HANDOFF_FILE).gds
	cp $(BUILD_DIR)/7_final.spef $(HANDOFF_DIR)/$(HANDOFF_FILE).spef
	$(call SPARE_CHECK,$(BUILD_DIR)/7_final.def) > $(HANDOFF_DIR)/spare_check.log \
	  || { tail -5 $(HANDOFF_DIR)/spare_check.log; exit 1; }
	cp $(SPARE_MAP) $(HANDOFF_DIR)/$(HANDOFF_FILE).spares.csv
	$(if $(HANDOFF_TABLES),rm -f $(HANDOFF_DOC_FILES); \
	  $(MAKE) --no-print-directory $(addprefix doc-,$(HANDOFF_TABLES)) BLOCK=$(BLOCK) BLOCK_GRADES=$(HANDOFF_GRADE) \
	    $(HANDOFF_DOCS) DOC_GOAL="make handoff BLOCK=$(BLOCK)")
	python3 flow/handoff_manifest.py --def $(BUILD_DIR)/7_final.def --cell $(DESIGN_TOP) $(HANDOFF_VIEWS) \
	  --tables $(HANDOFF_DIR)/$(HANDOFF_FILE).spares.csv $(HANDOFF_DOC_FILES) \
	  $(if $(HANDOFF_MANIFEST),--def-hash $$(cut -d' ' -f1 $(HANDOFF_MANIFEST)) --output $(HANDOFF_MANIFEST))
ifneq ($(HANDOFF_OTHER_CELL),)
	$(handoff_other_cell)
endif
	ls -l $(HANDOFF_DIR)

# Every stage is built again from nothing before the sign-off runs. The one
# layout is judged at both grades, and the own checks run at both whatever
# the verdicts; make fails if any fails.
SIGNOFF_OUT       ?= build/signoff/$(DESIGN_TOP)
SIGNOFF_SG2_OUT   ?= build/signoff/$(DESIGN_TOP)_sg2
SIGNOFF_FLAGS     ?=

signoff:
	rm -rf $(BUILD_DIR)
	$(MAKE) final
	status=0; signoff run signoff/jicin_ec_sg2.toml --out $(SIGNOFF_SG2_OUT) $(SIGNOFF_FLAGS) || status=1; \
	  signoff run signoff/jicin_ec.toml --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=1; \
	  $(MAKE) checks test-checks test-design-checks SPEED_GRADE=2 || status=1; \
	  $(MAKE) checks SPEED_GRADE=1 || status=1; exit $$status

# The 320-tap derivative is built and judged on its own, at grade 1, with
# the same order of steps
.PHONY: signoff-320

signoff-320:
	rm -rf build/flow_320
	$(MAKE) final BLOCK=jicin_ec_320
	status=0; signoff run signoff/jicin_ec_320.toml --out build/signoff/jicin_ec_320 $(SIGNOFF_FLAGS) || status=1; \
	  $(MAKE) checks test-checks test-design-checks BLOCK=jicin_ec_320 SPEED_GRADE=1 || status=1; exit $$status

# Release run: both blocks rebuilt and judged side by side, each at its own
# pinned thread count (a layout repeats exactly only at a fixed count), eight
# for the 384-tap block and four for the derivative.
RELEASE_FLAGS     ?= --record

.PHONY: release

release:
	mkdir -p build
	$(MAKE) signoff THREADS=8 SIGNOFF_FLAGS="$(RELEASE_FLAGS) -j 8" > build/release_384.log 2>&1 & block=$$!; \
	  $(MAKE) signoff-320 THREADS=4 SIGNOFF_FLAGS="$(RELEASE_FLAGS) -j 4" > build/release_320.log 2>&1 & derivative=$$!; \
	  status=0; wait $$block || status=1; wait $$derivative || status=1; \
	  grep -h 'SIGNOFF PASS\|SIGNOFF FAIL' build/release_384.log build/release_320.log; \
	  echo "release: exit $$status"; exit $$status

clean:
	rm -rf $(BUILD_DIR)

# ----------------------------------------------------------------------------
# Bench, scan shift, equivalence and CI
# ----------------------------------------------------------------------------
include bench.mk
include scan.mk
include doc.mk
include tools/equivalence.mk
include formal.mk
include ci.mk

.DEFAULT_GOAL := final
