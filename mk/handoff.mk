ifndef HANDOFF_MK
HANDOFF_MK := 1
HANDOFF_GOAL := $(.DEFAULT_GOAL)
HANDOFF_MAKEFILE := $(firstword $(MAKEFILE_LIST))

PYTHON ?= python3

# HAND-OFF VIEWS
# The views are read where the flow, the abstract stage and flat timing left
# them. No level is rebuilt from here.
HANDOFF_OUT ?= $(BUILD)/handoff
HANDOFF_EXTRACT := $(HANDOFF_OUT)/extract
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := $(FLAT_MODES)

# Flat timing extracts SS and FF only, and clears its folder on every run, so
# TT is extracted into the hand-off folder by the same rules.
$(foreach level,$(FLAT_LEVELS),$(eval $(call FLAT_EXTRACT_RULES,$(level),TT,$(HANDOFF_EXTRACT))))
HANDOFF_EXTRACTIONS := $(foreach level,$(FLAT_LEVELS),$(HANDOFF_EXTRACT)/extract_$(level)_TT.txt)
HANDOFF_EXTRACTION_REPORTS := $(FLAT_EXTRACTIONS) $(HANDOFF_EXTRACTIONS)

handoff_lower = $(subst S,s,$(subst T,t,$(subst F,f,$(1))))
handoff_spef = $(if $(filter TT,$(2)),$(HANDOFF_EXTRACT),$(FLAT_OUT))/spef/$(1)_$(2).spef

HANDOFF_SDC := $(foreach design,mcr_slice mcr_top,$(foreach mode,$(HANDOFF_MODES),constraints/$(design)_$(mode).sdc))
HANDOFF_PORTS := constraints/mcr_slice_ports.tcl constraints/mcr_top_ports.tcl
HANDOFF_BUDGETS := $(sort $(FLAT_BUDGET) $(wildcard constraints/mcr_slice_budget_*.tcl))
HANDOFF_FLAT := $(FLAT_OUT)/ports.tsv $(FLAT_OUT)/summary.txt $(FLAT_REPORTS)

# Each view is DEST=SOURCE. The top's netlist is its own followed by the
# slice's module, so that one file holds the whole hierarchy.
HANDOFF_VIEWS := \
  mcr_slice/mcr_slice.lef=$(BUILD)/slice/mcr_slice.lef \
  mcr_slice/mcr_slice.gds=$(BUILD)/slice/final.gds \
  mcr_slice/mcr_slice.v=$(BUILD)/slice/final.v \
  $(foreach corner,$(HANDOFF_CORNERS),mcr_slice/mcr_slice_$(call handoff_lower,$(corner)).lib=$(BUILD)/slice/mcr_slice_$(call handoff_lower,$(corner)).lib) \
  $(foreach corner,$(HANDOFF_CORNERS),mcr_slice/mcr_slice_$(call handoff_lower,$(corner)).spef=$(call handoff_spef,slice,$(corner))) \
  mcr_top/mcr_top.gds=$(BUILD)/top/final.gds \
  mcr_top/mcr_top.v=$(BUILD)/top/final.v+$(BUILD)/slice/final.v \
  $(foreach corner,$(HANDOFF_CORNERS),mcr_top/mcr_top_$(call handoff_lower,$(corner)).spef=$(call handoff_spef,top,$(corner))) \
  $(foreach file,$(HANDOFF_SDC) $(HANDOFF_PORTS) $(HANDOFF_BUDGETS),constraints/$(notdir $(file))=$(file)) \
  $(foreach file,$(HANDOFF_FLAT),flat/$(notdir $(file))=$(file))

.PHONY: handoff handoff-extract handoff-collect
handoff-extract:
	@rm -rf $(HANDOFF_EXTRACT)
	$(MAKE) --no-print-directory -f $(HANDOFF_MAKEFILE) $(HANDOFF_EXTRACTIONS)

# The manifest names the commit of the checkout, marked dirty if it has
# changes.
HANDOFF_SOURCE ?= $(shell git describe --always --dirty --abbrev=12 2>/dev/null || echo unknown)

handoff-collect:
	$(PYTHON) scripts/handoff.py --out $(HANDOFF_OUT) --source "$(HANDOFF_SOURCE)" $(addprefix --extraction ,$(HANDOFF_EXTRACTION_REPORTS)) \
	  $(HANDOFF_VIEWS)

# Flat timing reads the routed levels without asking for them, so it runs
# once they are built.
handoff: gds-slice abstract-slice gds-top
	$(MAKE) --no-print-directory -f $(HANDOFF_MAKEFILE) flat-timing
	$(MAKE) --no-print-directory -f $(HANDOFF_MAKEFILE) handoff-extract
	$(MAKE) --no-print-directory -f $(HANDOFF_MAKEFILE) handoff-collect

# SEEN TO FAIL
# The collect step runs on a tree of stand-ins for every file that it reads
# from the build folder: whole, where it must pass, then with one view
# removed, one emptied and one level's TT extraction from another layout,
# where it must fail and say which.
HANDOFF_CHECK_OUT ?= $(BUILD)/handoff_check
handoff_check_tree := $(HANDOFF_CHECK_OUT)/build
handoff_sources := $(subst +, ,$(foreach view,$(HANDOFF_VIEWS),$(lastword $(subst =, ,$(view))))) \
  $(HANDOFF_EXTRACTION_REPORTS)
handoff_stand_ins := $(patsubst $(BUILD)/%,$(handoff_check_tree)/%,$(filter $(BUILD)/%,$(handoff_sources)))
handoff_check_collect = $(MAKE) --no-print-directory -f $(HANDOFF_MAKEFILE) handoff-collect \
  BUILD=$(handoff_check_tree) HANDOFF_OUT=$(handoff_check_tree)/handoff

HANDOFF_CHECK_FILE_missing := slice/mcr_slice_tt.lib
HANDOFF_CHECK_SIGN_missing := ^FAIL  missing view mcr_slice/mcr_slice_tt.lib: .*(no such file)
HANDOFF_CHECK_FILE_empty := top/final.v
HANDOFF_CHECK_SIGN_empty := ^FAIL  missing view mcr_top/mcr_top.v: .*(empty)
HANDOFF_CHECK_FILE_stale := handoff/extract/extract_top_TT.txt
HANDOFF_CHECK_SIGN_stale := ^FAIL  the parasitics of top come from more than one layout

.PHONY: handoff-missing-check
handoff-missing-check:
	@rm -rf $(HANDOFF_CHECK_OUT)
	@for file in $(handoff_stand_ins); do \
	  mkdir -p $$(dirname $$file) || exit 1; \
	  case $$file in \
	    */extract_*.txt) name=$${file##*/extract_}; name=$${name%.txt}; \
	      printf 'level %s\ncorner %s\ninput %s\nrenamed_nets 0\nlayout_faults 0\nspef %s\nnets 100\nend\n' \
	        $${name%_*} $${name##*_} final.odb $${name}.spef > $$file;; \
	    *) echo "stand-in for $$file" > $$file;; \
	  esac || exit 1; \
	done
	@$(handoff_check_collect) > $(HANDOFF_CHECK_OUT)/whole.log 2>&1 \
	  || { cat $(HANDOFF_CHECK_OUT)/whole.log; echo "FAIL  the whole stand-in tree failed the collect step"; exit 1; }
	@test -s $(handoff_check_tree)/handoff/MANIFEST || { echo "FAIL  no manifest from the whole stand-in tree"; exit 1; }
	@echo "PASS  the whole stand-in tree passed the collect step ($(words $(HANDOFF_VIEWS)) views)"
	@for fault in missing empty stale; do \
	  case $$fault in \
	    missing) file=$(HANDOFF_CHECK_FILE_missing); sign='$(HANDOFF_CHECK_SIGN_missing)';; \
	    empty) file=$(HANDOFF_CHECK_FILE_empty); sign='$(HANDOFF_CHECK_SIGN_empty)';; \
	    stale) file=$(HANDOFF_CHECK_FILE_stale); sign='$(HANDOFF_CHECK_SIGN_stale)';; \
	  esac; \
	  cp $(handoff_check_tree)/$$file $(HANDOFF_CHECK_OUT)/kept || exit 1; \
	  case $$fault in \
	    missing) rm $(handoff_check_tree)/$$file;; \
	    empty) : > $(handoff_check_tree)/$$file;; \
	    stale) sed -i 's/^nets .*/nets 99/' $(handoff_check_tree)/$$file;; \
	  esac || exit 1; \
	  if $(handoff_check_collect) > $(HANDOFF_CHECK_OUT)/$$fault.log 2>&1; then \
	    echo "FAIL  the collect step passed with $$file $$fault"; exit 1; \
	  fi; \
	  grep -q "$$sign" $(HANDOFF_CHECK_OUT)/$$fault.log \
	    || { cat $(HANDOFF_CHECK_OUT)/$$fault.log; echo "FAIL  the collect step failed without '$$sign'"; exit 1; }; \
	  test ! -e $(handoff_check_tree)/handoff/MANIFEST || { echo "FAIL  a manifest was left with $$file $$fault"; exit 1; }; \
	  grep '^FAIL' $(HANDOFF_CHECK_OUT)/$$fault.log; \
	  echo "PASS  the collect step failed with $$file $$fault"; \
	  mv $(HANDOFF_CHECK_OUT)/kept $(handoff_check_tree)/$$file || exit 1; \
	done

# A few seconds on stand-ins, so it runs in CI.
CI_STEPS += handoff-missing
.PHONY: ci-handoff-missing
ci-handoff-missing: handoff-missing-check

.DEFAULT_GOAL := $(HANDOFF_GOAL)

endif
