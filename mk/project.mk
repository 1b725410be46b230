ifndef PROJECT_MK
PROJECT_MK := 1
PROJECT_GOAL := $(.DEFAULT_GOAL)
PROJECT_MAKEFILE := $(firstword $(MAKEFILE_LIST))

SIGNOFF ?= signoff
PYTHON ?= python3
SIGNOFF_JOBS ?= 4

# BENCH
# The twelve runs in the two-state simulator, then in the four-state one,
# where no output may be unknown once job_ready has risen after reset.
.PHONY: bench bench-four-state lanes-check model-tests model
bench:
	tests/bench.sh

bench-four-state:
	tests/bench.sh --four-state

# The slice alone with LANES at 2 and 3, two copies per lane per cycle.
lanes-check:
	tests/lanes/run.sh

model-tests:
	$(PYTHON) -m pytest -q tests/model

# The Murphi models take about 13 minutes and stay out of CI.
model:
	$(MAKE) -C model/murphi check

# SIGN-OFF
# One whole run at a time: a slice run needs most of the machine's memory.
# The slice goes first, because the top's levels check reads its verdict.
# SIGNOFF_ARGS=--record renews runs/signoff.csv from the whole runs.
SIGNOFF_ARGS ?=
signoff_run = $(SIGNOFF) run signoff/$(1).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

.PHONY: signoff signoff-slice signoff-top
signoff-slice: gds-slice abstract-slice
	$(call signoff_run,mcr_slice)

signoff-top: signoff-slice gds-top
	$(call signoff_run,mcr_top)

# WHOLE SIGN-OFF
# The flow builds both levels first, and every later step reads them where
# they stand, so that the whole runs and the own checks judge the same
# files; their digests at the end prove that nothing rebuilt them. Each step
# runs whatever the one before gave, so that one run shows every miss, and
# any failed step fails the target at the end.
SIGNOFF_STEPS ?= slice top ir-top ir-sum flat-timing scan-shift floorplan-check spare-table clock-check \
  lanes-check bench-four-state equiv
SIGNOFF_OUT ?= $(BUILD)/signoff_steps
SIGNOFF_LAYOUTS = $(foreach level,slice top,$(addprefix $(BUILD)/$(level)/,final.def final.v final.gds final.odb)) \
  $(BUILD)/slice/mcr_slice.lef $(foreach corner,ss tt ff,$(BUILD)/slice/mcr_slice_$(corner).lib)

signoff:
	@$(MAKE) --no-print-directory -f $(PROJECT_MAKEFILE) gds-slice abstract-slice gds-top \
	  || { echo "FAIL  layouts: the flow did not finish, so no step runs"; exit 1; }
	@rm -rf $(SIGNOFF_OUT)
	@mkdir -p $(SIGNOFF_OUT)
	@echo "== layouts"; sha256sum $(SIGNOFF_LAYOUTS) > $(SIGNOFF_OUT)/layouts.sha256 \
	  || { echo "FAIL  layouts: a view of the routed levels is missing"; exit 1; }; \
	cat $(SIGNOFF_OUT)/layouts.sha256
	@failed=""; unsigned=""; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "== $$step"; \
	  start=$$(date +%s); \
	  { $(MAKE) --no-print-directory -f $(PROJECT_MAKEFILE) signoff-step-$$step; echo $$? > $(SIGNOFF_OUT)/$$step.status; } 2>&1 \
	    | tee $(SIGNOFF_OUT)/$$step.log; \
	  verdict=$$(grep -o 'SIGNOFF [A-Z]*' $(SIGNOFF_OUT)/$$step.log | tail -1); \
	  if [ -n "$$verdict" ] && [ "$$verdict" != "SIGNOFF PASS" ]; then unsigned="$$unsigned $$step"; fi; \
	  if [ "$$(cat $(SIGNOFF_OUT)/$$step.status)" = 0 ]; then result=PASS; else result=FAIL; failed="$$failed $$step"; fi; \
	  echo "$$result  $$step ($$(( $$(date +%s) - start )) s)$${verdict:+, $$verdict}" >> $(SIGNOFF_OUT)/summary.txt; \
	done; \
	if sha256sum --check --quiet $(SIGNOFF_OUT)/layouts.sha256; then \
	  echo "PASS  same layouts" >> $(SIGNOFF_OUT)/summary.txt; \
	else \
	  echo "FAIL  same layouts: a layout changed during the run" >> $(SIGNOFF_OUT)/summary.txt; failed="$$failed same-layouts"; \
	fi; \
	echo "== summary"; cat $(SIGNOFF_OUT)/summary.txt; \
	if [ -n "$$failed" ]; then echo "make signoff: FAIL in$$failed"; exit 1; fi; \
	if [ -n "$$unsigned" ]; then echo "make signoff: every step passed, but not signed off at$$unsigned"; \
	else echo "make signoff: every step passed"; fi

# The steps. The own IR check and the sum read the whole runs of this
# sign-off, never the power and IR runs of make ir-sum.
.PHONY: $(addprefix signoff-step-,$(SIGNOFF_STEPS))
signoff-step-slice:
	$(call signoff_run,mcr_slice)
signoff-step-top:
	$(call signoff_run,mcr_top)
signoff-step-ir-top:
	$(MAKE) --no-print-directory -f $(PROJECT_MAKEFILE) ir-top IR_TOP_POWER=$(BUILD)/signoff/mcr_top/power/instances.tsv \
	  IR_SLICE_RUN=$(BUILD)/signoff/mcr_slice
signoff-step-ir-sum:
	$(call ir_sum,$(BUILD)/signoff/mcr_slice,$(BUILD)/signoff/mcr_top)
signoff-step-flat-timing: flat-timing
signoff-step-scan-shift: scan-shift
signoff-step-floorplan-check: floorplan-check
signoff-step-spare-table: spare-table
signoff-step-clock-check: clock-check
signoff-step-lanes-check: lanes-check
signoff-step-bench-four-state: bench-four-state
signoff-step-equiv: equiv

.DEFAULT_GOAL := $(PROJECT_GOAL)
endif
