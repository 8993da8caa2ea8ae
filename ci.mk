# ============================================================================
# ci.mk : checks run on every landing
# ============================================================================

CI_BUILD        := build/ci
CI_SIGNOFF      := build/signoff
CI_LOG          := $(CI_BUILD)/ci.log
CI_JOBS         ?= 7

# Each step is a make target of its own, and passes on exit 0. The steps of
# the 384-tap block and of the derivative run as two lanes side by side, each
# lane in order; the summary counts passed and failed steps of both.
CI_STEPS_384    := ci-function ci-bench-faults ci-bench-sg2 ci-function-sg2 ci-place ci-layout-check \
                   ci-spare-check ci-equivalence ci-early ci-reset-x ci-reset-sync-proof \
                   ci-scan-shift ci-check-cases
CI_STEPS_320    := ci-model ci-bench-faults-320 ci-place-320 ci-layout-check-320 ci-spare-check-320 \
                   ci-equivalence-320 ci-early-320 ci-function-320 ci-reset-x-320 \
                   ci-scan-shift-320 ci-check-cases-320
CI_STEPS        := $(CI_STEPS_384) $(CI_STEPS_320)

.PHONY: ci ci-lane $(CI_STEPS)

ci-lane:
	@: > $(CI_BUILD)/$(LANE).results
	@for step in $(STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step >> $(CI_BUILD)/$(LANE).log 2>&1; then result=passed; \
	  else result=FAILED; fi; \
	  printf '%-22s %-7s %5d s\n' $$step $$result $$(( $$(date +%s) - start )) >> $(CI_BUILD)/$(LANE).results; \
	done

ci:
	@mkdir -p $(CI_BUILD)
	@: > $(CI_BUILD)/384.log; : > $(CI_BUILD)/320.log
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory ci-lane LANE=384 STEPS="$(CI_STEPS_384)" & lane_384=$$!; \
	$(MAKE) --no-print-directory ci-lane LANE=320 STEPS="$(CI_STEPS_320)" & lane_320=$$!; \
	wait $$lane_384; wait $$lane_320; \
	cat $(CI_BUILD)/384.results $(CI_BUILD)/320.results; \
	passed=$$(cat $(CI_BUILD)/*.results | grep -c ' passed '); \
	failed=$$(( $(words $(CI_STEPS)) - passed )); \
	cat $(CI_BUILD)/384.log $(CI_BUILD)/320.log > $(CI_LOG); \
	if [ $$failed -ne 0 ]; then for lane in 384 320; do \
	  grep -q FAILED $(CI_BUILD)/$$lane.results && tail -n 40 $(CI_BUILD)/$$lane.log; done; fi; \
	echo "ci: $$passed passed, $$failed failed, $$(( ($$(date +%s) - start + 30) / 60 )) min"; \
	[ $$failed -eq 0 ]

# ----------------------------------------------------------------------------
# Model and vectors
# ----------------------------------------------------------------------------
ci-model:
	python3 model/test_model.py

# ----------------------------------------------------------------------------
# Function: lock, design, bench, coverage and mutants by the sign-off command
# ----------------------------------------------------------------------------
ci-function:
	signoff run signoff/jicin_ec.toml --only lock,design,bench,coverage,mutants \
	  -j $(CI_JOBS) --out $(CI_SIGNOFF)/ci_function

# The runs of the FIFO pair, re-centre and reset faults, which the
# sign-off's bench leaves out, at both grades and at five engines
ci-bench-faults:
	$(MAKE) --no-print-directory bench-faults
	$(MAKE) --no-print-directory bench-faults BENCH_GRADE=2

ci-bench-faults-320:
	$(MAKE) --no-print-directory bench-faults BENCH_ENGINES=5

# Grade 2: a short bench run in Verilator, then lock, design and the twelve
# runs of the bench by the sign-off command with the grade-2 design file
ci-bench-sg2:
	$(MAKE) --no-print-directory bench-short BENCH_GRADE=2

ci-function-sg2:
	signoff run signoff/jicin_ec_sg2.toml --only lock,design,bench \
	  -j $(CI_JOBS) --out $(CI_SIGNOFF)/ci_function_sg2

# ----------------------------------------------------------------------------
# Flow through placement, with its own checks
# ----------------------------------------------------------------------------
ci-place:
	$(MAKE) --no-print-directory place BUILD_DIR=$(CI_BUILD)

ci-layout-check:
	$(MAKE) --no-print-directory check test BUILD_DIR=$(CI_BUILD)

ci-spare-check:
	$(MAKE) --no-print-directory spare-check-placed BUILD_DIR=$(CI_BUILD)

ci-equivalence:
	$(MAKE) --no-print-directory equivalence equivalence-test BUILD_DIR=$(CI_BUILD)

# The grade-2 constraints are judged on the same placement, which is built at
# grade 1. The two runs go side by side, and the step fails if either does.
CI_EARLY_JOBS   ?= 6

ci-early:
	status=0; \
	signoff run signoff/jicin_ec.toml --early $(CI_BUILD)/4_place.def \
	  -j $(CI_EARLY_JOBS) --out $(CI_SIGNOFF)/ci_early > $(CI_BUILD)/early.log 2>&1 & grade_1=$$!; \
	signoff run signoff/jicin_ec_sg2.toml --early $(CI_BUILD)/4_place.def \
	  -j $(CI_EARLY_JOBS) --out $(CI_SIGNOFF)/ci_early_sg2 > $(CI_BUILD)/early_sg2.log 2>&1 & grade_2=$$!; \
	wait $$grade_1 || status=1; wait $$grade_2 || status=1; \
	cat $(CI_BUILD)/early.log $(CI_BUILD)/early_sg2.log; exit $$status

# ----------------------------------------------------------------------------
# Own simulations, the reset proof and the failing cases of the own checks
# ----------------------------------------------------------------------------
ci-reset-x:
	$(MAKE) --no-print-directory reset-x

ci-reset-sync-proof:
	$(MAKE) --no-print-directory reset-sync-proof reset-sync-proof-test BUILD_DIR=$(CI_BUILD)

ci-scan-shift:
	$(MAKE) --no-print-directory scan-shift scan-shift-test BUILD_DIR=$(CI_BUILD)

ci-check-cases:
	$(MAKE) --no-print-directory test-checks BUILD_DIR=$(CI_BUILD)

# ----------------------------------------------------------------------------
# The derivative jicin_ec_320
# ----------------------------------------------------------------------------
CI_BUILD_320    := build/ci_320
CI_320          := BLOCK=jicin_ec_320 BUILD_DIR=$(CI_BUILD_320)

ci-function-320:
	signoff run signoff/jicin_ec_320.toml --only lock,design,bench,coverage,mutants \
	  -j $(CI_JOBS) --out $(CI_SIGNOFF)/ci_function_320

ci-place-320:
	$(MAKE) --no-print-directory place $(CI_320)

ci-layout-check-320:
	$(MAKE) --no-print-directory check test $(CI_320)

ci-spare-check-320:
	$(MAKE) --no-print-directory spare-check-placed $(CI_320)

ci-equivalence-320:
	$(MAKE) --no-print-directory equivalence equivalence-test $(CI_320)

ci-early-320:
	signoff run signoff/jicin_ec_320.toml --early $(CI_BUILD_320)/4_place.def \
	  -j $(CI_EARLY_JOBS) --out $(CI_SIGNOFF)/ci_early_320

ci-reset-x-320:
	$(MAKE) --no-print-directory reset-x BENCH_ENGINES=5

ci-scan-shift-320:
	$(MAKE) --no-print-directory scan-shift scan-shift-test $(CI_320)

ci-check-cases-320:
	$(MAKE) --no-print-directory test-checks $(CI_320)
