ifndef EQUIV_MK
EQUIV_MK := 1
EQUIV_GOAL := $(.DEFAULT_GOAL)

EQUIV_REF ?= gatesyn ref
EQUIV_CHECK ?= eqcheck
EQUIV_NETLIST ?= laypnr -exit
EQUIV_WALL_S ?= 1800
EQUIV_THREADS ?= $(NUM_THREADS)

# The standard cells as the flow reads them, slow corner.
EQUIV_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,\
  $(firstword $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))))
equiv_empty :=
equiv_space := $(equiv_empty) $(equiv_empty)
equiv_comma := ,
EQUIV_LIBERTY = $(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(strip $(foreach lib,$(EQUIV_LIBS),'$(lib)')))

# Macros and the slice are boxes, compared at their pins. The simulation
# models only declare their ports here.
EQUIV_BOXES_slice := fakeregfile_128x64
EQUIV_MODELS_slice := sim/fakeregfile_128x64.v
EQUIV_BOXES_top := mcr_slice fakeram7_256x256
EQUIV_MODELS_top := sim/fakeram7_256x256.v

# The chains of both levels end at scan_out, which leaves both sides.
EQUIV_REMOVED_slice := scan_out
EQUIV_REMOVED_top := scan_out

# A level's proof runs in the real folder, not through the build link, with
# its inputs one folder below, and only exit 0 passes.
define EQUIV_RULES
.PHONY: equiv-$(1)
equiv-$(1):
	@test -f $$(BUILD)/$(1)/final.odb || { echo "no routed database $$(BUILD)/$(1)/final.odb"; exit 1; }
	@test -n "$$(strip $$(EQUIV_LIBS))" || { echo "no standard cell Liberty under $$(PLATFORM_DIR)"; exit 1; }
	@rm -rf $$(BUILD)/$(1)/equiv
	@mkdir -p $$(BUILD)/$(1)/equiv/in
	@echo "$$(DESIGN_$(1)): reference from the RTL, netlist from $$(BUILD)/$(1)/final.odb"
	@$$(EQUIV_REF) --top $$(DESIGN_$(1)) $$(addprefix --lib ,$$(EQUIV_LIBS)) $$(addprefix --blackbox ,$$(EQUIV_BOXES_$(1))) \
	  $$(addprefix --remove-port ,$$(EQUIV_REMOVED_$(1))) --findings $$(BUILD)/$(1)/equiv/in/ref.findings \
	  -o $$(BUILD)/$(1)/equiv/in/ref.v $$(RTL) $$(EQUIV_MODELS_$(1)) > $$(BUILD)/$(1)/equiv/ref.log 2>&1 \
	  || { tail -20 $$(BUILD)/$(1)/equiv/ref.log; exit 1; }
	@! grep -q '^stop' $$(BUILD)/$(1)/equiv/in/ref.findings || { grep '^stop' $$(BUILD)/$(1)/equiv/in/ref.findings; exit 1; }
	@LEVEL=$(1) IN=$$(BUILD)/$(1)/final.odb FULL=$$(BUILD)/$(1)/equiv/final.v OUT=$$(BUILD)/$(1)/equiv/in/net.v \
	  $$(EQUIV_NETLIST) tools/equiv_netlist.tcl > $$(BUILD)/$(1)/equiv/netlist.log 2>&1 \
	  || { tail -20 $$(BUILD)/$(1)/equiv/netlist.log; exit 1; }
	@sed -e "s|@TOP@|$$(DESIGN_$(1))|g" -e "s|@LIBERTY@|$$(EQUIV_LIBERTY)|" -e "s|@WALL@|$$(EQUIV_WALL_S)|" \
	  -e "s|@THREADS@|$$(EQUIV_THREADS)|" tools/equiv_job.yaml > $$(BUILD)/$(1)/equiv/job.yaml
	@cd $$$$(realpath $$(BUILD)/$(1)/equiv) && start=$$$$(date +%s) && \
	  { timeout $$$$(( $$(EQUIV_WALL_S) + 300 )) $$(EQUIV_CHECK) --config job.yaml > eqcheck.out 2>&1; status=$$$$?; } ; \
	  seconds=$$$$(( $$$$(date +%s) - start )); \
	  verdict=$$$$(grep -o 'Verdict: .*' eqcheck.out | tail -1 | cut -c1-400); \
	  echo "exit $$$$status seconds $$$$seconds $$$${verdict:-no verdict}" > result.txt; \
	  echo "$$(DESIGN_$(1)) equivalence: exit $$$$status in $$$$seconds s, $$$${verdict:-no verdict}"; \
	  test $$$$status -eq 0
endef

$(eval $(call EQUIV_RULES,slice))
$(eval $(call EQUIV_RULES,top))

# Included early, this file leaves the default goal to the main makefile.
.DEFAULT_GOAL := $(EQUIV_GOAL)

endif
