ifndef CI_MK
CI_MK := 1
CI_GOAL := $(.DEFAULT_GOAL)

CI_MAKEFILES := $(firstword $(MAKEFILE_LIST)) mk/ci.mk
include mk/checks.mk
include tools/equiv.mk

SIGNOFF ?= signoff
PYTHON ?= python3
CI_OUT ?= $(BUILD)/ci
# The flow runs at full size through detailed routing and the GDS at both
# levels, and the routed gates judge what it left against signoff/pending.
CI_FLOW ?= route-slice eco-slice gds-slice abstract-slice route-top eco-top gds-top
CI_FLOW_GATES ?= gate-routed-slice gate-routed-top
# Release 1.2's metal-only change runs at commit cf92c6b, with its tests.
CI_TESTS_LEFT_OUT ?= tests/ci/test_base_check.py tests/ci/test_eco_mutants.py
# The flow runs alone in CI, so it takes eight threads.
CI_THREADS ?= 8

# STEPS
# In order, and the first failure stops the run. The slice's bench runs in
# the top's, as the slice's design file says, so the slice takes lock and
# design alone.
CI_STEPS ?= signoff-top signoff-slice tests flow gate-slice gate-top \
  early-slice early-top floorplan-check spare-table clock-check scan-shift equiv

.PHONY: ci ci-signoff-top ci-signoff-slice ci-tests ci-flow
ci:
	@mkdir -p $(CI_OUT)
	@passed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $(addprefix -f ,$(CI_MAKEFILES)) ci-$$step; then \
	    passed=$$((passed + 1)); \
	    echo "PASS  $$step ($$(( $$(date +%s) - start )) s)"; \
	  else \
	    echo "FAIL  $$step ($$(( $$(date +%s) - start )) s)"; \
	    echo "$$passed passed, 1 failed"; \
	    exit 1; \
	  fi; \
	done; \
	echo "$$passed passed, 0 failed"

ci-signoff-top:
	$(SIGNOFF) run signoff/mcr_top.toml --only lock,design,bench,coverage,mutants -j $(NUM_THREADS) \
	  --out $(CI_OUT)/signoff_mcr_top

ci-signoff-slice:
	$(SIGNOFF) run signoff/mcr_slice.toml --only lock,design -j $(NUM_THREADS) --out $(CI_OUT)/signoff_mcr_slice

ci-tests:
	$(PYTHON) -m pytest -q tests/model tests/ci $(addprefix --ignore=,$(CI_TESTS_LEFT_OUT))

ci-flow:
	$(MAKE) --no-print-directory -f $(firstword $(CI_MAKEFILES)) NUM_THREADS=$(CI_THREADS) $(CI_FLOW)
	$(if $(CI_FLOW_GATES),$(MAKE) --no-print-directory -f $(firstword $(CI_MAKEFILES)) NUM_THREADS=$(CI_THREADS) $(CI_FLOW_GATES))

ci-gate-slice: gate-slice
ci-gate-top: gate-top
ci-early-slice: early-slice
ci-early-top: early-top
ci-floorplan-check: floorplan-check
ci-spare-table: spare-table
ci-clock-check: clock-check
ci-scan-shift: scan-shift
ci-equiv: equiv
.PHONY: ci-gate-slice ci-gate-top ci-early-slice ci-early-top ci-floorplan-check ci-spare-table ci-clock-check ci-scan-shift \
  ci-equiv

# Included early, this file leaves the default goal to the main makefile.
.DEFAULT_GOAL := $(CI_GOAL)

endif
