# ============================================================================
# equivalence.mk : equivalence of the placed netlist with the RTL
# ============================================================================

EQCHECK          ?= eqcheck
EQ_DIR            = $(BUILD_DIR)/equivalence
EQ_WALL          := 300
EQ_CONSTANTS     := scan_en:0 test_mode:0
EQ_DROP_PORTS    := scan_out
EQ_DROP_INSTS    := spare_*
EQ_COMMA         := ,
EQ_EMPTY         :=
EQ_SPACE         := $(EQ_EMPTY) $(EQ_EMPTY)

# Clocks, sources and defines of the design file that make names, so that a
# derivative's netlist is proved against the RTL that it was built from
EQ_CLOCKS         = $(shell python3 -c 'import json; \
                    print(" ".join(clock["port"] for clock in json.load(open("$(DESIGN_FILE)"))["clocks"]))')
EQ_SOURCES        = $(filter-out $(DESIGN_FILE),$(RTL_LIST))
EQ_DEFINES        = $(shell python3 flow/design_counts.py $(DESIGN_FILE) --value defines)

# The slow libraries of synthesis, LVT first and macros last.
EQ_LIB_DIR        = $(PLATFORM_DIR)/lib/NLDM
EQ_LIBS           = $(foreach vt,LVT SLVT,$(EQ_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                      $(EQ_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                      $(EQ_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                      $(EQ_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                      $(EQ_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
                    $(EQ_LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
                    $(foreach macro,fakeram7_256x32 fakeram7_64x28 fakeregfile_32x46,$(EQ_LIB_DIR)/$(macro).lib)

# Kinds of reference findings that the job covers. A finding of any other
# kind (z, latch or init, for example) stops the check, because the job would
# then need other keys.
EQ_FINDINGS_COVERED := wire memory module file box warning x undriven full_case parallel_case

TOOL_VERSIONS    += ; $(EQCHECK) --version

# The include may come before the Makefile's first rule, so the default goal
# is restored at the end of this file.
EQ_DEFAULT_GOAL  := $(.DEFAULT_GOAL)

.PHONY: equivalence equivalence-inputs equivalence-test

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# The checker refuses paths through a link and inputs in its working folder,
# so it runs in the resolved folder with everything it reads in inputs/.
equivalence-inputs: place
	rm -rf $(EQ_DIR)/inputs $(EQ_DIR)/bad
	mkdir -p $(EQ_DIR)/inputs
	test -f $(BUILD_DIR)/synth_stages/hints.lec || { echo "equivalence: synthesis wrote no stages"; exit 1; }
	test -n "$(EQ_SOURCES)" -a -n "$(EQ_CLOCKS)" || { echo "equivalence: no RTL files or clocks"; exit 1; }

	$(SYNTH) ref --top $(DESIGN_TOP) $(addprefix --lib ,$(EQ_LIBS)) $(addprefix --remove-port ,$(EQ_DROP_PORTS)) \
	  $(addprefix -D ,$(EQ_DEFINES)) -o $(EQ_DIR)/inputs/ref.v --findings $(EQ_DIR)/ref.findings $(EQ_SOURCES) > $(EQ_DIR)/ref.log 2>&1 \
	  || { tail -20 $(EQ_DIR)/ref.log; exit 1; }
	awk '$$1 !~ /^($(subst $(EQ_SPACE),|,$(strip $(EQ_FINDINGS_COVERED))))$$/ { print; found = 1 } \
	  END { exit found }' $(EQ_DIR)/ref.findings || { echo "equivalence: findings above are not covered by the job"; exit 1; }

	NETLIST_ODB=$(BUILD_DIR)/4_place.odb NETLIST_FILE=$(EQ_DIR)/inputs/place.v \
	  NETLIST_DROP_PORTS="$(addsuffix *,$(EQ_DROP_PORTS))" NETLIST_DROP_INSTS="$(EQ_DROP_INSTS)" \
	  $(LAYOUT_RUN) -log $(EQ_DIR)/netlist.log flow/write_netlist.tcl > /dev/null \
	  || { tail -20 $(EQ_DIR)/netlist.log; exit 1; }
	grep '^Dropped' $(EQ_DIR)/netlist.log
	cp -r $(BUILD_DIR)/synth_stages $(EQ_DIR)/inputs/stages

	{ echo "input_paths:"; \
	  echo "  - ['inputs/ref.v', 'inputs/ref.v.boxes']"; \
	  echo "  - ['inputs/place.v', 'inputs/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN_TOP)'"; \
	  echo "verilog_design2_top: '$(DESIGN_TOP)'"; \
	  printf "liberty_files: ["; separator=""; \
	  for lib in $(EQ_LIBS); do \
	    real=$$(readlink -e $$lib) || { echo "equivalence: no $$lib" >&2; exit 1; }; \
	    printf "%s'%s'" "$$separator" "$$real"; separator=", "; \
	  done; echo "]"; \
	  echo "hints: ['inputs/stages']"; \
	  echo "coarse_cells: true"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "clock: [$(subst $(EQ_SPACE),$(EQ_COMMA) ,$(strip $(EQ_CLOCKS)))]"; \
	  echo "control_rule: off"; \
	  echo "constants: {$(subst :,: ,$(subst $(EQ_SPACE),$(EQ_COMMA) ,$(strip $(EQ_CONSTANTS))))}"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQ_WALL)"; \
	  echo "report_json: 'report.json'"; \
	} > $(EQ_DIR)/job.yaml

# $(call EQ_RUN,FOLDER) runs the job of FOLDER there and sets status
EQ_RUN = real=$$(readlink -e $(1)) || exit 1; \
	 ( cd $$real && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 ); status=$$?

# ----------------------------------------------------------------------------
# Placed netlist against the RTL
# ----------------------------------------------------------------------------
# Exit 0 alone passes. A time-out (2) or a refused input is a failure.
equivalence: equivalence-inputs
	rm -f $(EQ_DIR)/eqcheck.log $(EQ_DIR)/report.json
	$(call EQ_RUN,$(EQ_DIR)); \
	  if [ $$status -ne 0 ]; then \
	    tail -20 $(EQ_DIR)/eqcheck.log; echo "equivalence: failed (exit $$status)"; exit 1; \
	  fi; \
	  grep 'Verdict:' $(EQ_DIR)/eqcheck.log

# ----------------------------------------------------------------------------
# Failing case
# ----------------------------------------------------------------------------
# One AND2 of the placed netlist becomes an OR2, at a register that drives an
# output port. The check must fail with exit 1 and name that gate among its
# suspects or that port as a point where the designs differ. Its diagnosis pairs
# registers from free start states, and since the residual port's ready
# register has no reset it lists res_data first for any gate.
equivalence-test: equivalence-inputs
	mkdir -p $(EQ_DIR)/bad/inputs
	cp -r $(EQ_DIR)/inputs/ref.v $(EQ_DIR)/inputs/ref.v.boxes $(EQ_DIR)/inputs/stages $(EQ_DIR)/bad/inputs/
	cp $(EQ_DIR)/job.yaml $(EQ_DIR)/bad/job.yaml
	python3 tests/cases/equivalence_bad/swap_gate.py $(EQ_DIR)/inputs/place.v $(EQ_DIR)/bad/inputs/place.v \
	  > $(EQ_DIR)/bad/swapped.txt
	$(call EQ_RUN,$(EQ_DIR)/bad); \
	  read gate port < $(EQ_DIR)/bad/swapped.txt; tail -12 $(EQ_DIR)/bad/eqcheck.log; \
	  if [ $$status -ne 1 ] || [ -z "$$port" ] || { ! grep -qF "$$gate" $(EQ_DIR)/bad/eqcheck.log \
	       && ! grep -qF "difference for PO: $$port " $(EQ_DIR)/bad/eqcheck.log; }; then \
	    echo "equivalence_bad: the check did not fail on $$gate at $$port as expected (exit $$status)"; exit 1; \
	  fi
	@echo "equivalence_bad: failed as expected"

.DEFAULT_GOAL    := $(EQ_DEFAULT_GOAL)
