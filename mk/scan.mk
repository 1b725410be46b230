ifndef SCAN_MK
SCAN_MK := 1
SCAN_GOAL := $(.DEFAULT_GOAL)
SCAN_MAKEFILE := $(firstword $(MAKEFILE_LIST))

include tools/scan_sim.mk

PYTHON ?= python3

# SCAN SHIFT
# The routed netlists are read where the flow left them and never rebuilt
# from here, so each level only checks that its netlist exists.
SCAN_OUT ?= $(BUILD)/scan
SCAN_SLICE_NETLIST ?= $(BUILD)/slice/final.v
SCAN_TOP_NETLIST ?= $(BUILD)/top/final.v
SCAN_SLICES := u_slice0 u_slice1 u_slice2 u_slice3

# The kit models the RVT cells only. The script writes renamed copies for the
# LVT and SLVT cells, which behave alike.
SCAN_KIT_MODELS ?= $(PLATFORM_DIR)/verilog/stdcell
SCAN_KIT_FILES := asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v

SCAN_SOURCES_slice = $(SCAN_OUT)/cells.v sim/fakeregfile_128x64.v $(SCAN_SLICE_NETLIST) tests/scan/scan_tb.sv
SCAN_SOURCES_top = $(SCAN_OUT)/cells.v sim/fakeregfile_128x64.v sim/fakeram7_256x256.v \
  $(SCAN_SLICE_NETLIST) $(SCAN_TOP_NETLIST) tests/scan/scan_tb.sv
SCAN_DESCRIBE_slice = $(SCAN_SLICE_NETLIST) --top mcr_slice
SCAN_DESCRIBE_top = $(SCAN_TOP_NETLIST) --top mcr_top --block $(SCAN_OUT)/slice/chains.json \
  --order $(subst $(scan_space),$(scan_comma),$(SCAN_SLICES))
scan_empty :=
scan_space := $(scan_empty) $(scan_empty)
scan_comma := ,

.PHONY: scan-cells
scan-cells:
	@mkdir -p $(SCAN_OUT)
	$(PYTHON) scripts/scan_chains.py cells $(SCAN_KIT_MODELS) $(SCAN_KIT_FILES) --out $(SCAN_OUT)/cells.v

define SCAN_RULES
.PHONY: scan-chains-$(1) scan-shift-$(1)
scan-chains-$(1):
	@mkdir -p $(SCAN_OUT)/$(1)
	@for netlist in $(filter %.v,$(SCAN_SOURCES_$(1))); do \
	  case $$$$netlist in $(SCAN_OUT)/*) continue;; esac; \
	  test -f $$$$netlist || { echo "FAIL  no netlist or model $$$$netlist"; exit 1; }; \
	done
	$(PYTHON) scripts/scan_chains.py describe $(SCAN_DESCRIBE_$(1)) \
	  --out $(SCAN_OUT)/$(1)/chains.json --plusargs $(SCAN_OUT)/$(1)/chains.args

scan-shift-$(1): scan-chains-$(1) scan-cells
	@rm -rf $(SCAN_OUT)/$(1)/report.txt $(SCAN_OUT)/$(1)/sim.log $(SCAN_OUT)/$(1)/cache
	@command -v $(SCAN_SIMULATOR) > /dev/null || { echo "FAIL  no simulator $(SCAN_SIMULATOR)"; exit 1; }
	@printf '%s\n' $(SCAN_SOURCES_$(1)) > $(SCAN_OUT)/$(1)/files.f
	@start=$$$$(date +%s); status=0; \
	$(call scan_simulate,$(SCAN_OUT)/$(1)/files.f,$(SCAN_OUT)/$(1)/chains.args,$(DESIGN_$(1)),$(SCAN_OUT)/$(1)/cache,$(SCAN_OUT)/$(1)/sim.log) \
	  || status=$$$$?; \
	$(PYTHON) scripts/scan_chains.py report $(SCAN_OUT)/$(1)/chains.json $(SCAN_OUT)/$(1)/sim.log \
	  --status $$$$status --seconds $$$$(( $$$$(date +%s) - start )) --out $(SCAN_OUT)/$(1)/report.txt
endef

$(eval $(call SCAN_RULES,slice))
$(eval $(call SCAN_RULES,top))

# The top's chains pass through the slice's, so its description needs the
# slice's first.
scan-chains-top: scan-chains-slice

# Both levels run whatever the first gives, and either fails the target.
.PHONY: scan-shift
scan-shift:
	@rm -f $(SCAN_OUT)/report.txt $(SCAN_OUT)/slice/report.txt $(SCAN_OUT)/top/report.txt
	@status=0; \
	$(MAKE) --no-print-directory -f $(SCAN_MAKEFILE) scan-shift-slice || status=1; \
	$(MAKE) --no-print-directory -f $(SCAN_MAKEFILE) scan-shift-top || status=1; \
	for level in slice top; do \
	  echo "== $$level"; \
	  if test -f $(SCAN_OUT)/$$level/report.txt; then cat $(SCAN_OUT)/$$level/report.txt; \
	  else echo "FAIL  no report"; status=1; fi; \
	done > $(SCAN_OUT)/report.txt; \
	echo "scan shift report: $(SCAN_OUT)/report.txt"; \
	exit $$status

# SEEN TO FAIL
# Two faults in copies of the routed slice, each of which must fail the
# shift check: two flops of one chain swap their scan inputs, which the
# tracer finds, and one flop loses its scan enable, which only the
# simulation finds.
SCAN_FAULT_OUT ?= $(SCAN_OUT)/fault

SCAN_FAULT_SIGN_swap := is on no chain
SCAN_FAULT_SIGN_enable := ^FAIL  chain 3 

.PHONY: scan-shift-fault
scan-shift-fault: scan-chains-slice
	@mkdir -p $(SCAN_FAULT_OUT)
	@set -e; for fault in swap enable; do \
	  $(PYTHON) tests/scan/fault.py $$fault $(SCAN_SLICE_NETLIST) $(SCAN_OUT)/slice/chains.json \
	    --chain 3 --out $(SCAN_FAULT_OUT)/$$fault/final.v; \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory -f $(SCAN_MAKEFILE) scan-shift-slice SCAN_OUT=$(SCAN_FAULT_OUT)/$$fault \
	      SCAN_SLICE_NETLIST=$(SCAN_FAULT_OUT)/$$fault/final.v > $(SCAN_FAULT_OUT)/$$fault.log 2>&1; then \
	    echo "FAIL  the $$fault fault passed the shift check"; exit 1; \
	  fi; \
	  case $$fault in swap) sign='$(SCAN_FAULT_SIGN_swap)';; *) sign='$(SCAN_FAULT_SIGN_enable)';; esac; \
	  grep -q "$$sign" $(SCAN_FAULT_OUT)/$$fault.log \
	    || { echo "FAIL  the $$fault fault failed without '$$sign'"; exit 1; }; \
	  grep -m 3 '^FAIL' $(SCAN_FAULT_OUT)/$$fault.log; \
	  echo "PASS  the $$fault fault failed the shift check ($$(( $$(date +%s) - start )) s)"; \
	done

# Included early, this file leaves the default goal to the main makefile.
.DEFAULT_GOAL := $(SCAN_GOAL)

endif
