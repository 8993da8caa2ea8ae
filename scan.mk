# ============================================================================
# scan.mk : scan shift simulation of the stitched netlist
# ============================================================================

include tools/scan_shift.mk

.PHONY: scan-shift scan-shift-test

SCAN_STAGE       ?= 4_place
SCAN_DIR          = $(BUILD_DIR)/scan_shift
SCAN_NETLIST      = $(SCAN_DIR)/$(SCAN_STAGE).v
SCAN_CHAIN_FILE   = $(BUILD_DIR)/3_scan.chains
SCAN_TIMEOUT     := 900

# The netlist must hold the engines of the design file, and the simulation
# gets that file's defines
SCAN_DEFINES      = $(shell python3 flow/design_counts.py $(DESIGN_FILE) --value defines)

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
# Models are written from the Liberty views that the layout reads, at run
# time, so that no file of the kit is kept in the repository.
SCAN_LIB_DIR      = $(PLATFORM_DIR)/lib/NLDM
SCAN_LIBERTY      = $(foreach vt,LVT SLVT,$(SCAN_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                      $(SCAN_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                      $(foreach group,SIMPLE AO OA,$(SCAN_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_211120.lib.gz))
SCAN_CELL_MODELS  = $(SCAN_DIR)/cells.v
SCAN_GATE_MODEL  := build/kit/kit_cells.v
SCAN_MACRO_MODELS = $(sort $(wildcard rtl/models/*.sv))

$(SCAN_CELL_MODELS): scan.mk tools/scan_shift.mk
	@mkdir -p $(@D)
	$(call CELL_MODELS_RUN,$(SCAN_LIBERTY),$@.tmp) > $(SCAN_DIR)/cells.log 2>&1 \
	  || { cat $(SCAN_DIR)/cells.log; exit 2; }
	mv $@.tmp $@

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
$(SCAN_NETLIST): $(BUILD_DIR)/$(SCAN_STAGE).odb flow/write_netlist.tcl
	@mkdir -p $(@D)
	NETLIST_ODB=$< NETLIST_FILE=$@ $(LAYOUT_RUN) -log $(SCAN_DIR)/netlist.log flow/write_netlist.tcl > /dev/null \
	  || { tail -5 $(SCAN_DIR)/netlist.log; exit 2; }

# ----------------------------------------------------------------------------
# Shift simulation
# ----------------------------------------------------------------------------
# $(call scan_shift,RUN,NETLIST) simulates the netlist against the chain file
# in $(SCAN_DIR)/RUN and leaves the exit status in sim.status. A time-out
# counts as a failure.
define scan_shift
	@mkdir -p $(SCAN_DIR)/$(1)
	@$(MAKE) -s --no-print-directory -f rtl/kit_cells.mk $(SCAN_GATE_MODEL)
	python3 dft/scan_chains.py --plan "$(SCAN_CHAINS)" --design $(DESIGN_FILE) $(SCAN_CHAIN_FILE) $(2) \
	  $(SCAN_DIR)/$(1)/scan_chains.svh
	printf '%s\n' $(SCAN_CELL_MODELS) $(SCAN_GATE_MODEL) $(SCAN_MACRO_MODELS) $(2) dft/scan_shift_tb.sv \
	  > $(SCAN_DIR)/$(1)/files.f
	@start=$$(date +%s); \
	  timeout $(SCAN_TIMEOUT) $(call SCAN_SIM_RUN,$(SCAN_DIR)/$(1)/files.f,scan_shift_tb,$(SCAN_DIR)/$(1),$(SCAN_DEFINES)) \
	    > $(SCAN_DIR)/$(1)/sim.log 2>&1; \
	  echo $$? > $(SCAN_DIR)/$(1)/sim.status; \
	  echo "$(1): simulated in $$(( $$(date +%s) - start )) s, exit $$(cat $(SCAN_DIR)/$(1)/sim.status)"
endef

# A run passes only with exit 0 and the bench's own pass line.
scan-shift: $(SCAN_CELL_MODELS) $(SCAN_NETLIST)
	$(call scan_shift,$(SCAN_STAGE),$(SCAN_NETLIST))
	@grep '^SCAN' $(SCAN_DIR)/$(SCAN_STAGE)/sim.log || tail -20 $(SCAN_DIR)/$(SCAN_STAGE)/sim.log
	@[ "$$(cat $(SCAN_DIR)/$(SCAN_STAGE)/sim.status)" = 0 ] && grep -qx 'SCAN SHIFT PASS' $(SCAN_DIR)/$(SCAN_STAGE)/sim.log

# ----------------------------------------------------------------------------
# Broken chains
# ----------------------------------------------------------------------------
# Each case breaks one chain of a copy of the netlist. The simulation must
# then exit 1 and print every line of the case's expect file.
SCAN_BROKEN       := tests/cases/scan_broken
SCAN_BROKEN_SWAP  := --chain 2 --swap 100 300
SCAN_BROKEN_CUT   := --chain 5 --cut 40

# $(call scan_broken,CASE,ARGUMENTS)
define scan_broken
	python3 $(SCAN_BROKEN)/break_chain.py $(2) $(SCAN_CHAIN_FILE) $(SCAN_NETLIST) $(SCAN_DIR)/broken_$(1).v
	$(call scan_shift,broken_$(1),$(SCAN_DIR)/broken_$(1).v)
	@grep '^SCAN' $(SCAN_DIR)/broken_$(1)/sim.log || tail -20 $(SCAN_DIR)/broken_$(1)/sim.log
	@status=$$(cat $(SCAN_DIR)/broken_$(1)/sim.status); missing=0; \
	  while IFS= read -r line; do \
	    grep -qF -- "$$line" $(SCAN_DIR)/broken_$(1)/sim.log || { echo "missing: $$line"; missing=1; }; \
	  done < $(SCAN_BROKEN)/$(1).expect; \
	  if [ $$status -ne 1 ] || [ $$missing -ne 0 ]; then \
	    echo "scan_broken $(1): the shift test did not fail as expected (exit $$status)"; exit 1; \
	  fi
	@echo "scan_broken $(1): failed as expected"
endef

scan-shift-test: $(SCAN_CELL_MODELS) $(SCAN_NETLIST)
	$(call scan_broken,swap,$(SCAN_BROKEN_SWAP))
	$(call scan_broken,cut,$(SCAN_BROKEN_CUT))
