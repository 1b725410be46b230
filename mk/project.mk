ifndef PROJECT_MK
PROJECT_MK := 1
PROJECT_GOAL := $(.DEFAULT_GOAL)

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
.PHONY: signoff signoff-slice signoff-top
signoff-slice: gds-slice abstract-slice
	$(SIGNOFF) run signoff/mcr_slice.toml -j $(SIGNOFF_JOBS)

signoff-top: signoff-slice gds-top
	$(SIGNOFF) run signoff/mcr_top.toml -j $(SIGNOFF_JOBS)

signoff: signoff-top ir-top lanes-check bench-four-state clock-check

# The own IR check of the top reads the power of the top's whole run, and
# the clock check both final databases.
ifneq ($(filter signoff,$(MAKECMDGOALS)),)
ir-top: signoff-top
clock-check: gds-slice gds-top
endif

.DEFAULT_GOAL := $(PROJECT_GOAL)
endif
