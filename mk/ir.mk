ifndef IR_MK
IR_MK := 1
IR_GOAL := $(.DEFAULT_GOAL)

SIGNOFF ?= signoff
PYTHON ?= python3
SIGNOFF_LOCK ?= $(BUILD)/signoff.lock
IR_THREADS ?= 4

# IR SUM
# Both runs take the build folder's sign-off lock, so that they never overlap
# another sign-off run. A failed run still lets the other run and the sum
# report, and fails the target at the end. The sum reads each level's
# sign-off report from the run folder given.
ir_sum = $(PYTHON) scripts/ir_sum.py --slice $(1)/report.json --top $(2)/report.json

.PHONY: ir-sum
ir-sum:
	@mkdir -p $(BUILD)/ir
	@status=0; \
	for level in slice top; do \
	  flock $(SIGNOFF_LOCK) $(SIGNOFF) run signoff/mcr_$$level.toml --only power,ir \
	    -j $(IR_THREADS) --out $(BUILD)/ir/$$level || status=1; \
	done; \
	$(call ir_sum,$(BUILD)/ir/slice,$(BUILD)/ir/top) || status=1; \
	exit $$status

# OWN TOP CHECK
# The top's grid from its DEF, each cell and table macro at the power of the
# top's sign-off run, and each slice's current spread over its supply pins as
# the slice's own run fed them. The bumps are those of scripts/bumps.py. The
# top can be rebuilt while a check runs, so every input is a variable.
IR_TOP_DEF ?= $(BUILD)/top/final.def
IR_TOP_GRID ?=
IR_TOP_POWER ?= $(firstword $(wildcard $(BUILD)/signoff/mcr_top/power/instances.tsv \
  $(BUILD)/ir/top/power/instances.tsv) $(BUILD)/signoff/mcr_top/power/instances.tsv)
IR_SLICE_RUN ?= $(patsubst %/report.json,%,$(firstword $(wildcard $(BUILD)/signoff/mcr_slice/report.json \
  $(BUILD)/ir/slice/report.json) $(BUILD)/signoff/mcr_slice/report.json))
IR_SLICE_LEF ?= $(BUILD)/slice/mcr_slice.lef
IR_TOP_OUT ?= $(BUILD)/ir/top_own

.PHONY: ir-top
ir-top:
	OMP_NUM_THREADS=$(IR_THREADS) OPENBLAS_NUM_THREADS=$(IR_THREADS) \
	$(PYTHON) scripts/ir_top.py --def $(IR_TOP_DEF) $(if $(IR_TOP_GRID),--grid $(IR_TOP_GRID)) \
	  --lef $(CELL_LEFS) $(filter $(PLATFORM_DIR)/%,$(MACRO_LEFS_top)) $(IR_SLICE_LEF) \
	  --power $(IR_TOP_POWER) --limits signoff/mcr_top.limits.toml \
	  --block mcr_slice $(IR_SLICE_RUN)/report.json $(IR_SLICE_RUN)/ir --out $(IR_TOP_OUT)

# The default goal stays the main makefile's.
.DEFAULT_GOAL := $(IR_GOAL)

endif
