ifndef CLOCK_MK
CLOCK_MK := 1
CLOCK_GOAL := $(.DEFAULT_GOAL)

PYTHON ?= python3

# CLOCK SLEW AND INSERTION
# Each level, mode and corner in a session of its own on the final database,
# three sessions at a time.
CLOCK_CHECK_DIR ?= $(BUILD)/clockchk
CLOCK_CORNERS := SS TT FF
CLOCK_SESSIONS ?= 3
CLOCK_THREADS ?= 4

clock_modes = $(patsubst constraints/$(DESIGN_$(1))_%.sdc,%,$(sort $(wildcard constraints/$(DESIGN_$(1))_*.sdc)))

define CLOCK_RULES
CLOCK_REPORTS += $(CLOCK_CHECK_DIR)/$(1)_$(2)_$(3).txt

.PHONY: $(CLOCK_CHECK_DIR)/$(1)_$(2)_$(3).txt
$(CLOCK_CHECK_DIR)/$(1)_$(2)_$(3).txt:
	@mkdir -p $$(@D)
	@rm -f $$@
	@test -f $(BUILD)/$(1)/final.odb || { echo "no final database $(BUILD)/$(1)/final.odb"; exit 1; }
	LEVEL=$(1) DESIGN=$(DESIGN_$(1)) MODE=$(2) CORNER=$(3) SDC=constraints/$(DESIGN_$(1))_$(2).sdc \
	IN=$(BUILD)/$(1)/final.odb OUT=$$@ MACRO_LEFS="$(MACRO_LEFS_$(1))" MACRO_LIBS="$(MACRO_LIBS_$(1))" \
	NUM_THREADS=$(CLOCK_THREADS) $(LAYOUT) flow/clock_check.tcl > $$(basename $$@).log 2>&1 \
	  || { tail -20 $$(basename $$@).log; exit 1; }
endef

$(foreach level,slice top,$(foreach mode,$(call clock_modes,$(level)),$(foreach corner,$(CLOCK_CORNERS),\
  $(eval $(call CLOCK_RULES,$(level),$(mode),$(corner))))))

# A session that fails leaves no report, which the judge then counts, so
# every session runs before the verdict.
.PHONY: clock-check clock-reports
clock-reports: $(CLOCK_REPORTS)

clock-check:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k -j $(CLOCK_SESSIONS) clock-reports; \
	sessions=$$?; \
	$(PYTHON) scripts/clock_check.py $(CLOCK_REPORTS) && exit $$sessions

.DEFAULT_GOAL := $(CLOCK_GOAL)

endif
