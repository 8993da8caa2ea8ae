# ============================================================================
# bench.mk : testbench runs in Verilator and in the simulator
# ============================================================================

# The sign-off's bench takes twelve runs at most, so the design files list
# the first twelve. The runs of the FIFO pair, re-centre and reset faults
# run here and in CI only.
BENCH_SIGNOFF   := workload backlog lag10 span bulk slip fullscale linkdown \
                   overflow resets_data resets_ctrl regs
BENCH_FAULT_RUNS := phantom recentre_phase stall16 ref_reset_edge rx_reset_short axi_reset \
                    axi_resp_reset res_reset_offer recentre_long window_stall window_drop
BENCH_TESTS     := $(BENCH_SIGNOFF) $(BENCH_FAULT_RUNS)
BENCH_SHORT     := workload resets_data resets_ctrl regs
BENCH_DIR       := build/bench

# Speed grade of the runs: 1 (1.0625 GHz) or 2 (1.1875 GHz). The bench takes
# the grade from the core_clk period and reads the grade's own cases.
BENCH_GRADE     ?= 1
BENCH_PERIOD_1  := 0.94118
BENCH_PERIOD_2  := 0.84211
BENCH_PERIOD    := $(BENCH_PERIOD_$(BENCH_GRADE))
BENCH_SUFFIX    := $(if $(filter 2,$(BENCH_GRADE)),_sg2)
ifeq ($(BENCH_PERIOD),)
$(error BENCH_GRADE is $(BENCH_GRADE): 1 or 2)
endif

# Engine count: 6 (384 taps) or 5 (the 320-tap derivative, grade 1 only).
# Five engines build with the defines of the derivative's design file
# (EC_ENGINES=5 and its cell name) into folders of their own, and the bench
# reads tests/cases/e5. Six engines build as the released block, with no
# define.
BENCH_ENGINES   ?= 6
BENCH_TAG       := $(if $(filter-out 6,$(BENCH_ENGINES)),_e$(BENCH_ENGINES))
BENCH_DESIGN    := $(if $(BENCH_TAG),design_320.json)
BENCH_DEFINES   := $(if $(BENCH_TAG),$(addprefix -D,$(shell python3 flow/design_counts.py $(BENCH_DESIGN) --value defines)))
ifeq ($(filter 5 6,$(BENCH_ENGINES)),)
$(error BENCH_ENGINES is $(BENCH_ENGINES): 5 or 6)
endif
ifeq ($(BENCH_ENGINES)$(BENCH_GRADE),52)
$(error BENCH_ENGINES=5 runs at BENCH_GRADE=1 only)
endif
ifneq ($(BENCH_DESIGN),)
ifeq ($(filter -DEC_ENGINES=$(BENCH_ENGINES),$(BENCH_DEFINES)),)
$(error $(BENCH_DESIGN) does not build $(BENCH_ENGINES) engines: $(BENCH_DEFINES))
endif
endif

KIT_CELLS       := build/kit/kit_cells.v
BENCH_RTL        = $(sort $(wildcard rtl/models/*.sv)) $(sort $(wildcard rtl/*.sv))
# power_up_state.sv reaches inside the design, so the sign-off's bench,
# which design.json lists, builds without it.
BENCH_TB        := tb/ec_sample_source.sv tb/jicin_ec_tb.sv tb/power_up_state.sv
BENCH_FILES      = $(KIT_CELLS) $(BENCH_RTL) $(BENCH_TB)

VERILATOR       ?= verilator
VERILATOR_JOBS  ?= 0
BENCH_BINARY    := $(BENCH_DIR)/verilator$(BENCH_TAG)/Vjicin_ec_tb
BENCH_LOGS      := $(BENCH_DIR)/verilator$(BENCH_TAG)$(BENCH_SUFFIX)
SIM_DIR         := $(BENCH_DIR)/sim$(BENCH_TAG)
SIM_LOGS        := $(SIM_DIR)$(BENCH_SUFFIX)

.PHONY: bench bench-short bench-faults bench-sim reset-x bench-always

bench-always:

# ----------------------------------------------------------------------------
# Kit cell models
# ----------------------------------------------------------------------------
$(KIT_CELLS): rtl/kit_cells.mk
	$(MAKE) -f rtl/kit_cells.mk $@

# ----------------------------------------------------------------------------
# Verilator
# ----------------------------------------------------------------------------
# One binary serves both grades.
$(BENCH_BINARY): $(BENCH_FILES) $(BENCH_DESIGN) bench.mk
	@mkdir -p $(@D)
	$(VERILATOR) --binary --timing -Wno-fatal -j $(VERILATOR_JOBS) --top-module jicin_ec_tb -Mdir $(@D) \
	  $(BENCH_DEFINES) $(BENCH_FILES) > $(BENCH_DIR)/verilator$(BENCH_TAG).log 2>&1 \
	  || { grep -m 20 '%Error' $(BENCH_DIR)/verilator$(BENCH_TAG).log; exit 1; }

# A run passes when the last line that the bench prints is BENCH PASS.
# Verilator's closing report starts with "- " and is left out.
$(BENCH_LOGS)/%.log: $(BENCH_BINARY) bench-always
	@mkdir -p $(@D)
	@start=$$(date +%s%N); \
	  $(BENCH_BINARY) +test=$* +period_ns=$(BENCH_PERIOD) > $@.tmp 2>&1; \
	  echo $$(( ($$(date +%s%N) - start) / 1000000 )) > $@.ms; \
	  mv $@.tmp $@

define BENCH_SUMMARY
	@status=0; \
	for test in $(1); do \
	  log=$(BENCH_LOGS)/$$test.log; \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  [ "$$last" = "BENCH PASS" ] || status=1; \
	  printf '%-15s %6d ms  %s\n' $$test $$(cat $$log.ms) "$$last"; \
	done; \
	grep -hs '^FIGURE' $(BENCH_LOGS)/workload.log; \
	exit $$status
endef

bench: $(addprefix $(BENCH_LOGS)/,$(addsuffix .log,$(BENCH_TESTS)))
	$(call BENCH_SUMMARY,$(BENCH_TESTS))

# Four runs for continuous integration: the probe of the update edges and
# the figure, the receive and reference resets, the core and register resets
# with the link-up flush, and the register test
bench-short: $(addprefix $(BENCH_LOGS)/,$(addsuffix .log,$(BENCH_SHORT)))
	$(call BENCH_SUMMARY,$(BENCH_SHORT))

bench-faults: $(addprefix $(BENCH_LOGS)/,$(addsuffix .log,$(BENCH_FAULT_RUNS)))
	$(call BENCH_SUMMARY,$(BENCH_FAULT_RUNS))

# ----------------------------------------------------------------------------
# Simulator
# ----------------------------------------------------------------------------
# The command line comes from tools/tools.mk, which the Makefile includes.
SIM_CHECK        = $(if $(SIM_RUN),,$(error SIM_RUN is not set: run through the Makefile or add -f tools/tools.mk))

$(SIM_DIR)/jicin_ec_tb.f: $(BENCH_FILES) $(BENCH_DESIGN) bench.mk
	@mkdir -p $(@D)
	printf '%s\n' $(BENCH_DEFINES) $(BENCH_FILES) > $@

$(SIM_LOGS)/%.log: $(SIM_DIR)/jicin_ec_tb.f bench-always
	$(SIM_CHECK)
	@mkdir -p $(@D)
	@start=$$(date +%s%N); \
	  $(call SIM_RUN,$<,jicin_ec_tb,+test=$* +period_ns=$(BENCH_PERIOD)) > $@.tmp 2>&1; \
	  echo $$? > $@.status; \
	  echo $$(( ($$(date +%s%N) - start) / 1000000 )) > $@.ms; \
	  mv $@.tmp $@

bench-sim: $(addprefix $(SIM_LOGS)/,$(addsuffix .log,$(BENCH_TESTS)))
	@status=0; \
	for test in $(BENCH_TESTS); do \
	  log=$(SIM_LOGS)/$$test.log; \
	  last=$$(grep '^BENCH ' $$log | tail -n 1); \
	  [ "$$last" = "BENCH PASS" ] && [ "$$(cat $$log.status)" = 0 ] || status=1; \
	  printf '%-15s %6d ms  exit %s  %s\n' $$test $$(cat $$log.ms) $$(cat $$log.status) "$$last"; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Four-state reset check
# ----------------------------------------------------------------------------
RESET_X_DIR     := $(BENCH_DIR)/reset_x$(BENCH_TAG)
RESET_X_LOG     := $(RESET_X_DIR)$(BENCH_SUFFIX)/reset_x.log

$(RESET_X_DIR)/reset_x_tb.f: $(KIT_CELLS) $(BENCH_RTL) tb/reset_x_tb.sv $(BENCH_DESIGN) bench.mk
	@mkdir -p $(@D)
	printf '%s\n' $(BENCH_DEFINES) $(KIT_CELLS) $(BENCH_RTL) tb/reset_x_tb.sv > $@

reset-x: $(RESET_X_DIR)/reset_x_tb.f
	$(SIM_CHECK)
	@mkdir -p $(dir $(RESET_X_LOG))
	$(call SIM_RUN,$<,reset_x_tb,+period_ns=$(BENCH_PERIOD)) > $(RESET_X_LOG) 2>&1; \
	  status=$$?; grep -v 'no time unit' $(RESET_X_LOG) | tail -n 5; \
	  [ $$status -eq 0 ] && grep -qx 'RESET-X PASS' $(RESET_X_LOG)
