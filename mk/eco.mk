ifndef ECO_MK
ECO_MK := 1
ECO_GOAL := $(.DEFAULT_GOAL)
ECO_MAKEFILE := $(firstword $(MAKEFILE_LIST))

SIGNOFF ?= signoff
PYTHON ?= python3
SIGNOFF_JOBS ?= 4

# RELEASE 1.2
# Release 1.1's layouts, rebuilt by the flow from the frozen sources, changed
# in metal alone. The revised RTL, bench and model are a patch that is
# applied to a copy of the sources. The sign-off configurations under
# signoff/eco name these paths, so ECO_BUILD stays below the build folder.
ECO_BUILD := $(BUILD)/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCH := eco/revision_1_2.patch
ECO_BASE := eco/release_1_1.sha256
ECO_COPY := rtl tb model tests sim designs design.json tools
ECO_RTL = $(ECO_SRC)/rtl/mcr_pkg.sv $(filter-out %/mcr_pkg.sv,$(patsubst %,$(ECO_SRC)/%,$(sort $(wildcard rtl/*.sv))))
ECO_SIGNOFF := $(ECO_BUILD)/signoff

ECO_MACRO_LEFS_slice := $(MACRO_LEFS_slice)
ECO_MACRO_LIBS_slice := $(MACRO_LIBS_slice)
ECO_MACRO_LEFS_top := $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(ECO_BUILD)/slice/mcr_slice.lef
ECO_MACRO_LIBS_top := $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib $(ECO_BUILD)/slice/mcr_slice_ss.lib
ECO_GDS_CELLS_top := $(ECO_BUILD)/slice/final.gds

# REVISED SOURCES
# The design files of the copy name its own RTL, bench and model.
$(ECO_BUILD)/src.sha: $(ECO_PATCH) $(shell find $(ECO_COPY) -type f -not -name '*.pyc') FORCE
	$(update_hash)

$(ECO_SRC)/applied: $(ECO_BUILD)/src.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPY) $(ECO_SRC)/
	patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $(ECO_PATCH) > $(ECO_BUILD)/patch.log \
	  || { cat $(ECO_BUILD)/patch.log; exit 1; }
	for design in design.json designs/mcr_slice.json; do \
	  sed -E 's#"(rtl|tb|sim|model)/#"$(ECO_SRC)/\1/#' $(ECO_SRC)/$$design > $(ECO_BUILD)/$$(basename $$design) || exit 1; \
	done
	touch $@

# SYNTHESIS OF THE REVISED RTL
# The netlists that equivalence compares the changed layouts with. The top
# reads the slice's views of release 1.1, whose pins are those of 1.2.
$(ECO_RTL): $(ECO_SRC)/applied ;

define ECO_SYNTH_RULES
$(ECO_BUILD)/$(1)/synth.sha: $$(ECO_RTL) tools/synth.tcl tools/tools.mk $(SYNTH_SDC_$(1)) FORCE
	$$(update_hash)

$(ECO_BUILD)/$(1)/synth.v: $(ECO_BUILD)/$(1)/synth.sha $(filter $(BUILD)/%,$(MACRO_LIBS_$(1)))
	@mkdir -p $(ECO_BUILD)/$(1)/logs $(ECO_BUILD)/$(1)/reports/synth
	SYNTH_TOP=$(DESIGN_$(1)) SYNTH_RTL="$$(ECO_RTL)" SYNTH_SDC=$(SYNTH_SDC_$(1)) \
	SYNTH_OUT=$(ECO_BUILD)/$(1)/reports/synth SYNTH_BLACKBOXES="$(BLACKBOXES_$(1))" \
	SYNTH_MACRO_LIBS="$(MACRO_LIBS_$(1))" SYNTH_MACRO_LEFS="$(filter $(PLATFORM_DIR)/%,$(MACRO_LEFS_$(1)))" \
	$(SYNTHESIZE) > $(ECO_BUILD)/$(1)/logs/synth.log 2>&1 || { tail -20 $(ECO_BUILD)/$(1)/logs/synth.log; exit 1; }
	cp $(ECO_BUILD)/$(1)/reports/synth/synth.v $$@
endef

$(eval $(call ECO_SYNTH_RULES,slice))
$(eval $(call ECO_SYNTH_RULES,top))

# BASE
# The change runs only on release 1.1's routed DEFs, byte for byte.
$(ECO_BUILD)/base.txt: $(BUILD)/slice/final.def $(BUILD)/top/final.def $(ECO_BASE) scripts/base_check.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/base_check.py $(ECO_BASE) slice=$(BUILD)/slice/final.def top=$(BUILD)/top/final.def > $@.new \
	  || { cat $@.new; rm -f $@.new; exit 1; }
	mv $@.new $@

# METAL STAGES
# Each level's change reads its routed database of release 1.1 and writes
# the final database, DEF and netlist beside its own. The placed database
# is release 1.1's, linked for the checks that read it.
define METAL_RULES
$(ECO_BUILD)/$(1)/metal.sha: $(BUILD)/$(1)/final.odb eco/metal.tcl eco/metal_$(1).tcl flow/settings_$(1).tcl \
  $(FLOW_COMMON) $(CLOCK_FLOW) $(wildcard constraints/$(DESIGN_$(1))_*) $(ECO_BUILD)/base.txt FORCE
	$$(update_hash)

$(ECO_BUILD)/$(1)/metal.odb: $(ECO_BUILD)/$(1)/metal.sha
	@mkdir -p $(ECO_BUILD)/$(1)/logs
	LEVEL=$(1) DESIGN=$(DESIGN_$(1)) IN=$(BUILD)/$(1)/final.odb OUT=$$@ SDC=$(SDC_$(1)) \
	REPORTS=$(ECO_BUILD)/$(1)/reports/metal MACRO_LEFS="$(ECO_MACRO_LEFS_$(1))" MACRO_LIBS="$(ECO_MACRO_LIBS_$(1))" \
	$(LAYOUT) eco/metal_$(1).tcl > $(ECO_BUILD)/$(1)/logs/metal.log 2>&1 || { tail -20 $(ECO_BUILD)/$(1)/logs/metal.log; exit 1; }
	ln -sfn ../../$(1)/place.odb $(ECO_BUILD)/$(1)/place.odb
	ln -sfn ../../$(1)/place.def $(ECO_BUILD)/$(1)/place.def

$(ECO_BUILD)/$(1)/final.odb $(ECO_BUILD)/$(1)/final.def $(ECO_BUILD)/$(1)/final.v: $(ECO_BUILD)/$(1)/metal.odb

$(ECO_BUILD)/$(1)/final.gds: $(ECO_BUILD)/$(1)/metal.odb $(ECO_BUILD)/$(1)/final.def flow/gds.py $(ECO_GDS_CELLS_$(1))
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/gds.py -rd def=$(ECO_BUILD)/$(1)/final.def -rd out=$$@ \
	  -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd allow_empty='$(GDS_ALLOW_EMPTY)' \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(ECO_MACRO_LEFS_$(1))" -rd gds="$(CELL_GDS) $(ECO_GDS_CELLS_$(1))" \
	  > $(ECO_BUILD)/$(1)/logs/gds.log 2>&1 || { tail -20 $(ECO_BUILD)/$(1)/logs/gds.log; exit 1; }
endef

$(eval $(call METAL_RULES,slice))
$(eval $(call METAL_RULES,top))

# The changed slice's abstract and timing views, one corner a session. Its
# pins are release 1.1's; its timing is its own.
$(ECO_BUILD)/slice/abstract.sha: $(ECO_BUILD)/slice/final.odb flow/abstract.tcl flow/settings_slice.tcl $(FLOW_COMMON) FORCE
	$(update_hash)

$(ECO_BUILD)/slice/mcr_slice.lef: $(ECO_BUILD)/slice/abstract.sha
	for corner in SS TT FF; do \
	  CORNER=$$corner LEVEL=slice DESIGN=mcr_slice IN=$(ECO_BUILD)/slice/final.odb OUT=$@ SDC=$(SDC_slice) \
	  REPORTS=$(ECO_BUILD)/slice/reports/abstract MACRO_LEFS="$(MACRO_LEFS_slice)" MACRO_LIBS="$(MACRO_LIBS_slice)" \
	  $(LAYOUT) flow/abstract.tcl > $(ECO_BUILD)/slice/logs/abstract_$$corner.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/slice/logs/abstract_$$corner.log; exit 1; }; \
	done
$(ECO_BUILD)/slice/mcr_slice_ss.lib $(ECO_BUILD)/slice/mcr_slice_tt.lib $(ECO_BUILD)/slice/mcr_slice_ff.lib: $(ECO_BUILD)/slice/mcr_slice.lef

# The top's change times its new paths against the changed slice.
$(ECO_BUILD)/top/metal.sha: $(ECO_BUILD)/slice/mcr_slice_ss.lib

# TARGETS
ECO_LAYOUT := $(ECO_BUILD)/slice/final.gds $(ECO_BUILD)/slice/mcr_slice.lef $(ECO_BUILD)/top/final.gds
.PHONY: eco-source eco-synth metal-slice metal-top eco-layout eco-pictures
eco-source: $(ECO_SRC)/applied
eco-synth: $(ECO_BUILD)/slice/synth.v $(ECO_BUILD)/top/synth.v
metal-slice: $(ECO_BUILD)/slice/final.gds $(ECO_BUILD)/slice/mcr_slice.lef
metal-top: $(ECO_BUILD)/top/final.gds
eco-layout: $(ECO_LAYOUT) eco-synth

eco-pictures: $(ECO_BUILD)/slice/final.png $(ECO_BUILD)/top/final.png $(ECO_BUILD)/slice/spares.png $(ECO_BUILD)/top/spares.png

# The main makefile's picture rules draw the changed levels too, with the
# stem eco/slice or eco/top.
MACRO_LEFS_eco/slice := $(ECO_MACRO_LEFS_slice)
MACRO_LEFS_eco/top := $(ECO_MACRO_LEFS_top)
RESOLUTION_eco/slice := $(RESOLUTION_slice)
RESOLUTION_eco/top := $(RESOLUTION_top)

# CHECKS ON THE CHANGED LAYOUTS
# The own checks read a build folder's final files and nothing upstream of
# them, so they run on the changed layouts with that folder as the build.
ECO_CHECK = $(MAKE) --no-print-directory -f $(ECO_MAKEFILE) BUILD=$(ECO_BUILD) RTL="$(ECO_RTL)"
.PHONY: eco-equiv eco-spare-table eco-floorplan-check eco-clock-check eco-scan-shift eco-flat-timing eco-ir-top
eco-equiv: eco-layout
	$(ECO_CHECK) equiv-slice
	$(ECO_CHECK) equiv-top
eco-spare-table: eco-layout
	$(ECO_CHECK) spare-table
eco-floorplan-check: eco-layout
	$(ECO_CHECK) floorplan-check
eco-clock-check: eco-layout
	$(ECO_CHECK) clock-check
eco-scan-shift: eco-layout
	$(ECO_CHECK) scan-shift
eco-flat-timing: eco-layout
	$(ECO_CHECK) flat-timing
eco-ir-top:
	$(ECO_CHECK) ir-top

# The bench, the four-state runs and the lanes check run in the copy.
.PHONY: eco-bench-four-state eco-lanes-check eco-model-tests
eco-bench-four-state: $(ECO_SRC)/applied
	cd $(ECO_SRC) && tests/bench.sh --four-state
eco-lanes-check: $(ECO_SRC)/applied
	cd $(ECO_SRC) && tests/lanes/run.sh
eco-model-tests: $(ECO_SRC)/applied
	cd $(ECO_SRC) && $(PYTHON) -m pytest -q tests/model

# TARGETED MUTANTS
# Each mutant of the RTL lines that the patch changes runs in a fresh
# patched copy, and the bench must fail on every one.
ECO_MUTANTS := eco/mutants_1_2.txt
ECO_MUTANT_RUNS ?= test=basic test=framing test=counters test=random,seed=1
.PHONY: eco-mutants
eco-mutants:
	$(PYTHON) scripts/eco_mutants.py --patch $(ECO_PATCH) --mutants $(ECO_MUTANTS) --copy "$(ECO_COPY)" \
	  --work $(ECO_BUILD)/mutants $(ECO_MUTANT_RUNS)

# SIGN-OFF
# One whole run at a time. The slice goes first, since the top's levels
# check reads its verdict.
.PHONY: eco-signoff-slice eco-signoff-top
eco-signoff-slice: eco-layout
	$(SIGNOFF) run signoff/eco/mcr_slice.toml -j $(SIGNOFF_JOBS) --out $(ECO_SIGNOFF)/mcr_slice

eco-signoff-top: eco-signoff-slice
	$(SIGNOFF) run signoff/eco/mcr_top.toml -j $(SIGNOFF_JOBS) --out $(ECO_SIGNOFF)/mcr_top

.DEFAULT_GOAL := $(ECO_GOAL)
endif
