# ============================================================================
# doc.mk : generated tables and picture of the final layout
# ============================================================================

.PHONY: doc-trunk doc-pins doc-pair doc-floorplan-image docs-generated

BUILD_DIR         ?= build/flow
DOC_CORNERS       := SS TT FF
DOC_CLOCK_REPORTS := $(foreach corner,$(DOC_CORNERS),$(BUILD_DIR)/7_final.clock_$(corner).rpt)
DOC_PYTHON        ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
DOC_LEFS           = $(foreach lef,asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a \
                       fakeram7_256x32 fakeram7_64x28 fakeregfile_32x46,$(PLATFORM_DIR)/lef/$(lef).lef)

# The derivative's tables carry its tap count after the name (pins_320.rst)
DOC_SUFFIX        := $(patsubst jicin_ec%,%,$(BLOCK))
TRUNK_DOC         := doc/generated/trunk$(DOC_SUFFIX).rst
PINS_DOC          := doc/generated/pins$(DOC_SUFFIX).rst

# The crossing slack follows the period, so the clock pair table is written
# for each speed grade of the block: pair.rst at grade 1, pair_sg2.rst at
# grade 2.
PAIR_DOC_1        := doc/generated/pair$(DOC_SUFFIX).rst
PAIR_DOC_2        := doc/generated/pair$(DOC_SUFFIX)_sg2.rst
PAIR_DOC           = $(foreach grade,$(BLOCK_GRADES),$(PAIR_DOC_$(grade)))
DOC_PAIR_REPORTS   = $(foreach corner,$(DOC_CORNERS),$(BUILD_DIR)/7_final.pair_g$(1)_$(corner).rpt)
FLOORPLAN_IMAGE   := doc/images/$(BLOCK)_floorplan.png

# The layout and commit that the tables name, with the first 16 digits of the
# final DEF's sha256, and the command named in their heading
DOC_LAYOUT        ?= the final layout in $(BUILD_DIR) at commit $(shell git rev-parse --short HEAD)
DOC_SOURCE         = $(DOC_LAYOUT), final DEF sha256 $$(sha256sum $(BUILD_DIR)/7_final.def | cut -c1-16)
DOC_GOAL          ?=
DOC_COMMAND        = $(or $(DOC_GOAL),make $(1)$(if $(DOC_SUFFIX), BLOCK=$(BLOCK)))

doc-trunk: $(TRUNK_DOC)
doc-pins: $(PINS_DOC)
doc-pair: $(PAIR_DOC)
doc-floorplan-image: $(FLOORPLAN_IMAGE)
docs-generated: doc-trunk doc-pins doc-pair doc-floorplan-image

# ----------------------------------------------------------------------------
# Build files
# ----------------------------------------------------------------------------
# The eco stage writes the DEF beside the database.
$(BUILD_DIR)/7_final.def: $(BUILD_DIR)/7_final.odb ;

$(BUILD_DIR)/7_final.clock_%.rpt: $(BUILD_DIR)/7_final.odb flow/clock_report.tcl $(REGIONS)
	CLOCK_CORNER=$* CLOCK_REPORT=$@ $(LAYOUT_RUN) -log $(BUILD_DIR)/clock_report_$*.log flow/clock_report.tcl > /dev/null \
	  || { tail -5 $(BUILD_DIR)/clock_report_$*.log; rm -f $@; exit 1; }

define PAIR_REPORT_RULE
$(BUILD_DIR)/7_final.pair_g$(1)_%.rpt: $(BUILD_DIR)/7_final.odb flow/clock_pair.tcl flow/setup.tcl
	SPEED_GRADE=$(1) PAIR_CORNER=$$* PAIR_SPEF=$(BUILD_DIR)/7_final.spef PAIR_REPORT=$$@.new \
	  $$(LAYOUT_RUN) -log $(BUILD_DIR)/clock_pair_g$(1)_$$*.log flow/clock_pair.tcl > /dev/null \
	  || { tail -5 $(BUILD_DIR)/clock_pair_g$(1)_$$*.log; rm -f $$@.new; exit 1; }
	mv $$@.new $$@
endef
$(foreach grade,1 2,$(eval $(call PAIR_REPORT_RULE,$(grade))))

# ----------------------------------------------------------------------------
# Generated documents
# ----------------------------------------------------------------------------
$(TRUNK_DOC): $(BUILD_DIR)/7_final.odb $(DOC_CLOCK_REPORTS) flow/trunk_table.tcl flow/setup.tcl
	mkdir -p $(@D)
	TRUNK_TABLE=$@.new TRUNK_CORNERS="$(DOC_CORNERS)" TRUNK_SOURCE="$(DOC_SOURCE)" TRUNK_COMMAND="$(call DOC_COMMAND,doc-trunk)" \
	  $(LAYOUT_RUN) -log $(BUILD_DIR)/trunk_table.log \
	  flow/trunk_table.tcl > /dev/null || { tail -5 $(BUILD_DIR)/trunk_table.log; rm -f $@.new; exit 1; }
	mv $@.new $@

$(PINS_DOC): $(BUILD_DIR)/7_final.def flow/pin_table.py
	mkdir -p $(@D)
	python3 flow/pin_table.py $< $@.new --source "$(DOC_SOURCE)" --command "$(call DOC_COMMAND,doc-pins)" || { rm -f $@.new; exit 1; }
	mv $@.new $@

define PAIR_DOC_RULE
$(PAIR_DOC_$(1)): $(call DOC_PAIR_REPORTS,$(1)) flow/pair_table.py
	mkdir -p $$(@D)
	python3 flow/pair_table.py $$@.new --source "$$(DOC_SOURCE) at speed grade $(1)" \
	  --command "$$(call DOC_COMMAND,doc-pair)" \
	  $(foreach corner,$(DOC_CORNERS),$(corner)=$(BUILD_DIR)/7_final.pair_g$(1)_$(corner).rpt) || { rm -f $$@.new; exit 1; }
	mv $$@.new $$@
endef
$(foreach grade,$(BLOCK_GRADES),$(eval $(call PAIR_DOC_RULE,$(grade))))

# The viewer draws highlights and labels only in its GUI, and a script can
# set no colour, fill or line width there, so regions show without edges and
# the trunk as 1-pixel lines at this size. The picture is drawn with the
# klayout module from the DEF instead.
$(FLOORPLAN_IMAGE): $(BUILD_DIR)/7_final.def flow/floorplan_picture.py $(REGIONS)
	mkdir -p $(@D)
	$(DOC_PYTHON) flow/floorplan_picture.py $< $@.new.png --regions $(REGIONS) --lef $(DOC_LEFS) \
	  || { rm -f $@.new.png; exit 1; }
	mv $@.new.png $@
