ifndef IR_MK
IR_MK := 1
IR_GOAL := $(.DEFAULT_GOAL)

SIGNOFF ?= signoff
PYTHON ?= python3
SIGNOFF_LOCK ?= /var/cache/mcr-build/signoff.lock
IR_THREADS ?= 4

# IR SUM
# Both runs take the machine's sign-off lock, so that they never overlap
# another sign-off run. A failed run still lets the other run and the sum
# report, and fails the target at the end.
.PHONY: ir-sum
ir-sum:
	@mkdir -p $(BUILD)/ir
	@status=0; \
	for level in slice top; do \
	  flock $(SIGNOFF_LOCK) $(SIGNOFF) run signoff/mcr_$$level.toml --only power,ir \
	    -j $(IR_THREADS) --out $(BUILD)/ir/$$level || status=1; \
	done; \
	$(PYTHON) scripts/ir_sum.py --slice $(BUILD)/ir/slice/report.json --top $(BUILD)/ir/top/report.json || status=1; \
	exit $$status

# The default goal stays the main makefile's.
.DEFAULT_GOAL := $(IR_GOAL)

endif
