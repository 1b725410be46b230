ifndef FLAT_MK
FLAT_MK := 1
FLAT_GOAL := $(.DEFAULT_GOAL)
FLAT_MAKEFILE := $(firstword $(MAKEFILE_LIST))

PYTHON ?= python3

# FLAT TIMING
# Both routed levels are read where the flow left them and never rebuilt
# from here, so the target only checks that their files exist.
FLAT_OUT ?= $(BUILD)/flat
FLAT_PENDING ?= signoff/pending
FLAT_MODES := func shift
FLAT_CORNERS := SS FF
FLAT_LEVELS := slice top
FLAT_JOBS ?= 2
FLAT_THREADS ?= 4
FLAT_LEFS := $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
FLAT_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
# The slice's budgets are those that its port constraints source.
FLAT_BUDGET ?= constraints/$(shell sed -n 's/^source .*\(mcr_slice_budget_[a-z_]*\.tcl\).*/\1/p' constraints/mcr_slice_ports.tcl)

FLAT_SESSIONS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))
FLAT_REPORTS := $(foreach session,$(FLAT_SESSIONS),$(FLAT_OUT)/$(session).txt)
FLAT_EXTRACTIONS := $(foreach level,$(FLAT_LEVELS),$(foreach corner,$(FLAT_CORNERS),$(FLAT_OUT)/extract_$(level)_$(corner).txt))

# Level, corner and the folder that takes the report, its log and spef/.
define FLAT_EXTRACT_RULES
$(3)/extract_$(1)_$(2).txt:
	@mkdir -p $(3)/spef
	@test -f $(BUILD)/$(1)/final.odb || { echo "FAIL  no routed database $(BUILD)/$(1)/final.odb"; exit 1; }
	LEVEL=$(1) CORNER=$(2) IN=$(BUILD)/$(1)/final.odb OUT=$(3)/spef/$(1)_$(2).spef REPORT=$$@ \
	NUM_THREADS=$(FLAT_THREADS) $(LAYOUT) flow/flat_extract.tcl > $(3)/extract_$(1)_$(2).log 2>&1 \
	  || { tail -20 $(3)/extract_$(1)_$(2).log; exit 1; }
endef

define FLAT_SESSION_RULES
$(FLAT_OUT)/$(1)_$(2).txt: $(FLAT_OUT)/extract_top_$(2).txt $(FLAT_OUT)/extract_slice_$(2).txt
	@for netlist in $(BUILD)/top/final.v $(BUILD)/slice/final.v; do \
	  test -f $$$$netlist || { echo "FAIL  no routed netlist $$$$netlist"; exit 1; }; \
	done
	MODE=$(1) CORNER=$(2) SDC=constraints/mcr_top_$(1).sdc BUDGET=$(FLAT_BUDGET) \
	TOP_NETLIST=$(BUILD)/top/final.v SLICE_NETLIST=$(BUILD)/slice/final.v \
	TOP_SPEF=$(FLAT_OUT)/spef/top_$(2).spef SLICE_SPEF=$(FLAT_OUT)/spef/slice_$(2).spef \
	MACRO_LEFS="$(FLAT_LEFS)" MACRO_LIBS="$(FLAT_LIBS)" OUT=$$@ NUM_THREADS=$(FLAT_THREADS) \
	$(LAYOUT) flow/flat_timing.tcl > $(FLAT_OUT)/$(1)_$(2).log 2>&1 \
	  || { tail -20 $(FLAT_OUT)/$(1)_$(2).log; exit 1; }
endef

$(foreach level,$(FLAT_LEVELS),$(foreach corner,$(FLAT_CORNERS),$(eval $(call FLAT_EXTRACT_RULES,$(level),$(corner),$(FLAT_OUT)))))
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call FLAT_SESSION_RULES,$(mode),$(corner)))))

# Every file is made afresh, since the routed levels may have changed under
# the same names.
.PHONY: flat-timing flat-sessions
flat-sessions: $(FLAT_REPORTS)

flat-timing:
	@rm -rf $(FLAT_OUT)/spef $(FLAT_OUT)/*.txt $(FLAT_OUT)/*.log $(FLAT_OUT)/ports.tsv
	@mkdir -p $(FLAT_OUT)
	@start=$$(date +%s); status=0; \
	$(MAKE) --no-print-directory -f $(FLAT_MAKEFILE) -j $(FLAT_JOBS) flat-sessions || status=1; \
	echo "extraction and sessions: $$(( $$(date +%s) - start )) s"; \
	$(PYTHON) scripts/flat_budget.py $(addprefix --extraction ,$(FLAT_EXTRACTIONS)) --tsv $(FLAT_OUT)/ports.tsv \
	  --summary $(FLAT_OUT)/summary.txt --pending $(FLAT_PENDING) $(FLAT_REPORTS) || status=1; \
	exit $$status

# Under five minutes in all, so it runs in CI after the routed flow.
CI_STEPS += flat
.PHONY: ci-flat
ci-flat: flat-timing

.DEFAULT_GOAL := $(FLAT_GOAL)

endif
