include tools/tools.mk

# The router's results are kept at one thread count, that of CI's flow.
NUM_THREADS ?= 8
BUILD ?= build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR NUM_THREADS
# The routing stages and the gates judge what the router leaves against it.
PENDING ?= signoff/pending

# A trial of another package (LANES) names its own copy here.
RTL_PACKAGE ?= rtl/mcr_pkg.sv
RTL := $(RTL_PACKAGE) $(filter-out rtl/mcr_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FLOW_COMMON := flow/load.tcl flow/edge_registers.tcl $(LAYOUT_HOOKS)

# LEVELS
DESIGN_slice := mcr_slice
SDC_slice ?= constraints/mcr_slice_func.sdc
# Synthesis maps the slice against its first port budgets (the file says why).
SYNTH_SDC_slice ?= constraints/synth_mcr_slice.sdc
MACRO_LEFS_slice := $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
MACRO_LIBS_slice := $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
BLACKBOXES_slice :=

DESIGN_top := mcr_top
SDC_top ?= constraints/mcr_top_func.sdc
SYNTH_SDC_top ?= constraints/synth_mcr_top.sdc
MACRO_LEFS_top := $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(BUILD)/slice/mcr_slice.lef
MACRO_LIBS_top := $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib $(BUILD)/slice/mcr_slice_ss.lib
BLACKBOXES_top := mcr_slice

# Scripts that the stages from the clock tree on share.
CLOCK_FLOW := flow/load_corners.tcl flow/clock_taps.tcl flow/clock_report.tcl

# GDS
# The fake memories have no layout, so their cells stay empty in the GDS.
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_ALLOW_EMPTY := fakeram.*|fakeregfile.*
GDS_CELLS_top := $(BUILD)/slice/final.gds

# CONTENT HASHES
# A stage reruns when the bytes of its inputs change, not their dates, since
# the checkout is laid anew in every session.
define update_hash
	@mkdir -p $(@D)
	@{ cat $(filter-out FORCE,$^); $(TOOL_VERSIONS); } 2>&1 | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE

# SYNTHESIS
define SYNTH_RULES
$(BUILD)/$(1)/synth.sha: $(RTL) tools/synth.tcl tools/tools.mk $(wildcard constraints/$(DESIGN_$(1))_*) $(SYNTH_SDC_$(1)) FORCE
	$$(update_hash)

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.sha
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports/synth
	SYNTH_TOP=$(DESIGN_$(1)) SYNTH_RTL="$(RTL)" SYNTH_SDC=$(SYNTH_SDC_$(1)) \
	SYNTH_OUT=$(BUILD)/$(1)/reports/synth SYNTH_BLACKBOXES="$(BLACKBOXES_$(1))" \
	SYNTH_MACRO_LIBS="$(MACRO_LIBS_$(1))" SYNTH_MACRO_LEFS="$(filter $(PLATFORM_DIR)/%,$(MACRO_LEFS_$(1)))" \
	$(SYNTHESIZE) > $(BUILD)/$(1)/logs/synth.log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/synth.log; exit 1; }
	cp $(BUILD)/$(1)/reports/synth/synth.v $$@
endef

# LAYOUT STAGES
# A stage reads the database of the one before and writes its own.
stage_script = $(firstword $(wildcard flow/$(2)_$(1).tcl) flow/$(2).tcl)

define STAGE_RULES
$(BUILD)/$(1)/$(2).sha: $(3) $(call stage_script,$(1),$(2)) flow/settings_$(1).tcl $(FLOW_COMMON) $(wildcard constraints/$(DESIGN_$(1))_*) FORCE
	$$(update_hash)

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).sha
	@mkdir -p $(BUILD)/$(1)/logs
	LEVEL=$(1) DESIGN=$(DESIGN_$(1)) IN=$(3) OUT=$$@ SDC=$(SDC_$(1)) PENDING=$(PENDING) \
	REPORTS=$(BUILD)/$(1)/reports/$(2) MACRO_LEFS="$(MACRO_LEFS_$(1))" MACRO_LIBS="$(MACRO_LIBS_$(1))" \
	$(LAYOUT) $(call stage_script,$(1),$(2)) > $(BUILD)/$(1)/logs/$(2).log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/$(2).log; exit 1; }
endef

define LEVEL_RULES
$(eval $(call SYNTH_RULES,$(1)))
$(eval $(call STAGE_RULES,$(1),floorplan,$(BUILD)/$(1)/synth.v))
$(eval $(call STAGE_RULES,$(1),tap,$(BUILD)/$(1)/floorplan.odb))
$(eval $(call STAGE_RULES,$(1),pdn,$(BUILD)/$(1)/tap.odb))
$(eval $(call STAGE_RULES,$(1),scan_swap,$(BUILD)/$(1)/pdn.odb))
$(eval $(call STAGE_RULES,$(1),spares,$(BUILD)/$(1)/scan_swap.odb))
$(eval $(call STAGE_RULES,$(1),global_place,$(BUILD)/$(1)/spares.odb))
$(eval $(call STAGE_RULES,$(1),scan_stitch,$(BUILD)/$(1)/global_place.odb))
$(eval $(call STAGE_RULES,$(1),place,$(BUILD)/$(1)/scan_stitch.odb))
$(eval $(call STAGE_RULES,$(1),cts,$(BUILD)/$(1)/place.odb))
$(eval $(call STAGE_RULES,$(1),route,$(BUILD)/$(1)/cts.odb))
$(eval $(call STAGE_RULES,$(1),eco,$(BUILD)/$(1)/route.odb))
$(BUILD)/$(1)/cts.sha $(BUILD)/$(1)/route.sha $(BUILD)/$(1)/eco.sha: $(CLOCK_FLOW)

# The spares stage reads the sites that a trial placement of its own input
# finds for the units' clusters.
$(BUILD)/$(1)/spares.sha: flow/spares_$(1).txt flow/spare_sites.tcl
$(BUILD)/$(1)/spares_sites.txt: $(BUILD)/$(1)/spares.sha
	LEVEL=$(1) DESIGN=$(DESIGN_$(1)) IN=$(BUILD)/$(1)/scan_swap.odb OUT=$$@ SDC=$(SDC_$(1)) \
	REPORTS=$(BUILD)/$(1)/reports/spares MACRO_LEFS="$(MACRO_LEFS_$(1))" MACRO_LIBS="$(MACRO_LIBS_$(1))" \
	$(LAYOUT) flow/spare_sites.tcl > $(BUILD)/$(1)/logs/spare_sites.log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/spare_sites.log; exit 1; }
$(BUILD)/$(1)/spares.odb: $(BUILD)/$(1)/spares_sites.txt

# The ECO stage writes the final database, DEF and netlist beside its own.
$(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.v: $(BUILD)/$(1)/eco.odb

# The final files come with the ECO stage's database and have no recipe of
# their own, which once left an old GDS beside a new DEF: the GDS also waits
# on the database.
$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/eco.odb $(BUILD)/$(1)/final.def flow/gds.py $(GDS_CELLS_$(1))
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/gds.py -rd def=$(BUILD)/$(1)/final.def -rd out=$$@ \
	  -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd allow_empty='$(GDS_ALLOW_EMPTY)' \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS_$(1))" -rd gds="$(CELL_GDS) $(GDS_CELLS_$(1))" \
	  > $(BUILD)/$(1)/logs/gds.log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/gds.log; exit 1; }
endef

$(eval $(call LEVEL_RULES,slice))
$(eval $(call LEVEL_RULES,top))

# The top's synthesis and floorplan read the placed slice's abstract and
# timing view.
$(BUILD)/top/synth.sha $(BUILD)/top/floorplan.sha: $(BUILD)/slice/mcr_slice.lef $(BUILD)/slice/mcr_slice_ss.lib
$(BUILD)/slice/mcr_slice_ss.lib $(BUILD)/slice/mcr_slice_tt.lib $(BUILD)/slice/mcr_slice_ff.lib: $(BUILD)/slice/mcr_slice.lef

# The top's clock tree leads each slice pin by the routed slice's insertion
# delay, which the abstract stage measures at each corner.
$(BUILD)/top/cts.sha: $(BUILD)/slice/mcr_slice_ss.lib

# The top reads the routed slice's abstract and timing views.
$(BUILD)/slice/abstract.sha: $(BUILD)/slice/final.odb flow/abstract.tcl flow/settings_slice.tcl $(FLOW_COMMON) FORCE
	$(update_hash)

$(BUILD)/slice/mcr_slice.lef: $(BUILD)/slice/abstract.sha
	for corner in SS TT FF; do \
	  CORNER=$$corner LEVEL=slice DESIGN=mcr_slice IN=$(BUILD)/slice/final.odb OUT=$@ SDC=$(SDC_slice) \
	  REPORTS=$(BUILD)/slice/reports/abstract MACRO_LEFS="$(MACRO_LEFS_slice)" MACRO_LIBS="$(MACRO_LIBS_slice)" \
	  $(LAYOUT) flow/abstract.tcl > $(BUILD)/slice/logs/abstract_$$corner.log 2>&1 \
	  || { tail -20 $(BUILD)/slice/logs/abstract_$$corner.log; exit 1; }; \
	done

# ROUTED GATE
# Each mode at SS and FF from the routed database, and the wiring checks once.
define ROUTED_GATE_RULES
.PHONY: gate-routed-$(1)
gate-routed-$(1): $(BUILD)/$(1)/final.odb
	@mkdir -p $(BUILD)/$(1)/checks
	@rm -f $(BUILD)/$(1)/checks/routed_*
	@set -e; for sdc in $(sort $(wildcard constraints/$(DESIGN_$(1))_*.sdc)); do \
	  mode=$$$${sdc##*_}; mode=$$$${mode%.sdc}; \
	  for corner in SS FF; do \
	    wiring=0; if [ $$$$mode = func ] && [ $$$$corner = SS ]; then wiring=1; fi; \
	    STAGE=routed CORNER=$$$$corner ROUTING_CHECKS=$$$$wiring LEVEL=$(1) DESIGN=$(DESIGN_$(1)) MODE=$$$$mode \
	    SDC=$$$$sdc IN=$(BUILD)/$(1)/final.odb OUT=$(BUILD)/$(1)/checks/routed_$$$${mode}_$$$$corner.txt \
	    MACRO_LEFS="$(MACRO_LEFS_$(1))" MACRO_LIBS="$(MACRO_LIBS_$(1))" \
	    $(LAYOUT) flow/ci_gate.tcl > $(BUILD)/$(1)/checks/routed_$$$${mode}_$$$$corner.log 2>&1 \
	      || { tail -20 $(BUILD)/$(1)/checks/routed_$$$${mode}_$$$$corner.log; exit 1; }; \
	  done; \
	done
	$$(PYTHON) scripts/ci_gate.py --pending $$(PENDING) $(BUILD)/$(1)/checks/routed_*.txt
endef

$(eval $(call ROUTED_GATE_RULES,slice))
$(eval $(call ROUTED_GATE_RULES,top))

# PICTURES
RESOLUTION_slice := 0.3
RESOLUTION_top := 0.5

$(BUILD)/%/place.png: $(BUILD)/%/place.odb flow/draw.tcl
	IN=$(BUILD)/$*/place.def OUT=$@ MACRO_LEFS="$(MACRO_LEFS_$*)" RESOLUTION=$(RESOLUTION_$*) \
	QT_QPA_PLATFORM=offscreen openroad -exit flow/draw.tcl > $(BUILD)/$*/logs/draw.log 2>&1

$(BUILD)/%/final.png: $(BUILD)/%/final.def flow/draw.tcl
	IN=$(BUILD)/$*/final.def OUT=$@ MACRO_LEFS="$(MACRO_LEFS_$*)" RESOLUTION=$(RESOLUTION_$*) \
	QT_QPA_PLATFORM=offscreen openroad -exit flow/draw.tcl > $(BUILD)/$*/logs/draw_final.log 2>&1

# Each spare cluster of a routed level, marked and named, and the used spares
# as the spare table finds them.
$(BUILD)/%/spares.png: $(BUILD)/%/final.def flow/draw_spares.py scripts/spare_table.py
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/draw_spares.py -rd def=$(BUILD)/$*/final.def \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS_$*)" -rd prefix=spare_ -rd out=$@ -rd width=3000 \
	  > $(BUILD)/$*/logs/draw_spares.log 2>&1 || { tail -20 $(BUILD)/$*/logs/draw_spares.log; exit 1; }

# TARGETS
.PHONY: synth-slice floorplan-slice place-slice abstract-slice synth-top floorplan-top place-top pictures spare-pictures
.PHONY: cts-slice route-slice gds-slice eco-slice cts-top route-top gds-top eco-top route
synth-slice: $(BUILD)/slice/synth.v
floorplan-slice: $(BUILD)/slice/pdn.odb
place-slice: $(BUILD)/slice/place.odb
abstract-slice: $(BUILD)/slice/mcr_slice.lef
synth-top: $(BUILD)/top/synth.v
floorplan-top: $(BUILD)/top/pdn.odb
place-top: $(BUILD)/top/place.odb
cts-slice: $(BUILD)/slice/cts.odb
route-slice: $(BUILD)/slice/route.odb
gds-slice: $(BUILD)/slice/final.gds
eco-slice: $(BUILD)/slice/eco.odb
cts-top: $(BUILD)/top/cts.odb
route-top: $(BUILD)/top/route.odb
gds-top: $(BUILD)/top/final.gds
eco-top: $(BUILD)/top/eco.odb
route: route-slice route-top
pictures: $(BUILD)/slice/place.png $(BUILD)/top/place.png
spare-pictures: $(BUILD)/slice/spares.png $(BUILD)/top/spares.png
include mk/ci.mk
include mk/project.mk
include mk/flat.mk
include mk/scan.mk
include mk/clock.mk
include mk/ir.mk
include mk/handoff.mk
