ifndef CHECKS_MK
CHECKS_MK := 1
CHECKS_GOAL := $(.DEFAULT_GOAL)
CHECKS_MAKEFILE := $(firstword $(MAKEFILE_LIST))

SIGNOFF ?= signoff
PYTHON ?= python3
PENDING ?= signoff/pending

# PLACEMENT GATE
# One report a mode, each from the placed database with that mode's
# constraints alone.
define GATE_RULES
.PHONY: gate-$(1)
gate-$(1):
	@mkdir -p $$(BUILD)/$(1)/checks
	@rm -f $$(BUILD)/$(1)/checks/gate_*
	@test -f $$(BUILD)/$(1)/place.odb || { echo "no placed database $$(BUILD)/$(1)/place.odb"; exit 1; }
	@set -e; for sdc in $$(sort $$(wildcard constraints/$$(DESIGN_$(1))_*.sdc)); do \
	  mode=$$$${sdc##*_}; mode=$$$${mode%.sdc}; \
	  LEVEL=$(1) DESIGN=$$(DESIGN_$(1)) MODE=$$$$mode SDC=$$$$sdc IN=$$(BUILD)/$(1)/place.odb \
	  OUT=$$(BUILD)/$(1)/checks/gate_$$$$mode.txt MACRO_LEFS="$$(MACRO_LEFS_$(1))" MACRO_LIBS="$$(MACRO_LIBS_$(1))" \
	  $$(LAYOUT) flow/ci_gate.tcl > $$(BUILD)/$(1)/checks/gate_$$$$mode.log 2>&1 \
	    || { tail -20 $$(BUILD)/$(1)/checks/gate_$$$$mode.log; exit 1; }; \
	done
	$$(PYTHON) scripts/ci_gate.py --pending $$(PENDING) $$(BUILD)/$(1)/checks/gate_*.txt
endef

$(eval $(call GATE_RULES,slice))
$(eval $(call GATE_RULES,top))

# EARLY SIGN-OFF
# Constraints and taps of each level on its placed DEF.
define EARLY_RULES
.PHONY: early-$(1)
early-$(1):
	@test -f $$(BUILD)/$(1)/place.def || { echo "no placed DEF $$(BUILD)/$(1)/place.def"; exit 1; }
	$$(SIGNOFF) run signoff/$$(DESIGN_$(1)).toml --early $$(BUILD)/$(1)/place.def -j $$(NUM_THREADS) \
	  --out $$(BUILD)/$(1)/checks/early
endef

$(eval $(call EARLY_RULES,slice))
$(eval $(call EARLY_RULES,top))

# FLOORPLAN AND SCAN RULES
FLOORPLAN_FACTS = $(BUILD)/slice/checks/floorplan.json $(BUILD)/top/checks/floorplan.json

define FACT_RULES
.PHONY: facts-$(1)
facts-$(1):
	@mkdir -p $$(BUILD)/$(1)/checks
	@test -f $$(BUILD)/$(1)/place.odb || { echo "no placed database $$(BUILD)/$(1)/place.odb"; exit 1; }
	LEVEL=$(1) DESIGN=$$(DESIGN_$(1)) IN=$$(BUILD)/$(1)/place.odb OUT=$$(BUILD)/$(1)/checks/floorplan.json \
	MACRO_LEFS="$$(MACRO_LEFS_$(1))" \
	$$(LAYOUT) flow/dump_floorplan.tcl > $$(BUILD)/$(1)/checks/dump_floorplan.log 2>&1 \
	  || { tail -20 $$(BUILD)/$(1)/checks/dump_floorplan.log; exit 1; }
endef

$(eval $(call FACT_RULES,slice))
$(eval $(call FACT_RULES,top))

define ROUTED_FACT_RULES
.PHONY: facts-routed-$(1)
facts-routed-$(1):
	@mkdir -p $$(BUILD)/$(1)/checks
	@test -f $$(BUILD)/$(1)/final.odb || { echo "no routed database $$(BUILD)/$(1)/final.odb"; exit 1; }
	LEVEL=$(1) DESIGN=$$(DESIGN_$(1)) IN=$$(BUILD)/$(1)/final.odb OUT=$$(BUILD)/$(1)/checks/routed.json \
	MACRO_LEFS="$$(MACRO_LEFS_$(1))" \
	$$(LAYOUT) flow/dump_floorplan.tcl > $$(BUILD)/$(1)/checks/dump_routed.log 2>&1 \
	  || { tail -20 $$(BUILD)/$(1)/checks/dump_routed.log; exit 1; }
endef

$(eval $(call ROUTED_FACT_RULES,slice))
$(eval $(call ROUTED_FACT_RULES,top))

.PHONY: floorplan-check
floorplan-check: facts-slice facts-top facts-routed-slice facts-routed-top
	$(PYTHON) scripts/check_floorplan.py --slice $(BUILD)/slice/checks/floorplan.json \
	  --top $(BUILD)/top/checks/floorplan.json --slice-routed $(BUILD)/slice/checks/routed.json \
	  --top-routed $(BUILD)/top/checks/routed.json

# SPARE CELLS
# Each routed level's spares by kind and unit, and the distance from each
# unit's registers to the nearest spare of each kind.
.PHONY: spare-table
spare-table:
	@mkdir -p $(BUILD)/spares
	@status=0; for level in slice top; do \
	  $(PYTHON) scripts/spare_table.py $(BUILD)/$$level/final.def --units flow/spares_$$level.txt \
	    --lef $(CELL_LEFS) --out $(BUILD)/spares/$$level.txt || status=1; \
	done; exit $$status

# EQUIVALENCE
# Each routed level against the RTL. Both levels run whatever the first
# gives, and either fails the target.
.PHONY: equiv
equiv:
	@status=0; \
	$(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) equiv-slice || status=1; \
	$(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) equiv-top || status=1; \
	exit $$status

# Included early, this file leaves the default goal to the main makefile.
.DEFAULT_GOAL := $(CHECKS_GOAL)

endif
