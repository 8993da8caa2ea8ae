# ============================================================================
# ci.mk : checks run on every landing
# ============================================================================

CI_BUILD        := build/ci
CI_SIGNOFF      := build/signoff
CI_LOG          := $(CI_BUILD)/ci.log
CI_JOBS         ?= 8

# Each step is a make target of its own. A step passes on exit 0; the
# summary line counts passed and failed steps.
CI_STEPS        := ci-model ci-function ci-bench-sg2 ci-function-sg2 ci-place ci-layout-check \
                   ci-spare-check ci-equivalence ci-early ci-reset-x ci-scan-shift ci-check-cases

.PHONY: ci $(CI_STEPS)

ci:
	@mkdir -p $(CI_BUILD)
	@: > $(CI_LOG)
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step >> $(CI_LOG) 2>&1; then \
	    result=passed; passed=$$((passed + 1)); \
	  else \
	    result=FAILED; failed=$$((failed + 1)); \
	  fi; \
	  printf '%-18s %-7s %5d s\n' $$step $$result $$(( $$(date +%s) - start )); \
	done; \
	if [ $$failed -ne 0 ]; then tail -n 60 $(CI_LOG); fi; \
	echo "ci: $$passed passed, $$failed failed"; \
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
# Own simulations and the failing cases of the own checks
# ----------------------------------------------------------------------------
ci-reset-x:
	$(MAKE) --no-print-directory reset-x

ci-scan-shift:
	$(MAKE) --no-print-directory scan-shift scan-shift-test BUILD_DIR=$(CI_BUILD)

ci-check-cases:
	$(MAKE) --no-print-directory test-checks BUILD_DIR=$(CI_BUILD)
