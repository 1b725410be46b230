BUILD ?= build/top_rtl/unit
SEED ?= 1
PACKETS ?= 5000
TOP_RTL = $(filter rtl/% sim/%,$(shell cat tests/unit/files.f))
SLICE_BUILD ?= build/slice_rtl/unit
SLICE_SOURCES = $(filter rtl/% sim/% tests/%,$(shell cat tests/unit/mcr_slice_unit.f))

.PHONY: lint run run-slice

# the package also holds the slice's constants
lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module mcr_top $(TOP_RTL) tests/unit/stub/mcr_slice.sv

$(BUILD)/unit_sim: $(shell cat tests/unit/files.f)
	@mkdir -p $(BUILD)
	verilator --binary --timing -j 4 --timescale 1ns/1ps --top-module mcr_top_unit_tb \
	  -Wno-fatal -Wno-lint -Wno-style -f tests/unit/files.f --Mdir $(BUILD) -o unit_sim

run: $(BUILD)/unit_sim
	$(BUILD)/unit_sim +packets=$(PACKETS) +verilator+seed+$(SEED) | tee $(BUILD)/run_$(SEED).log
	grep -q "UNIT PASS" $(BUILD)/run_$(SEED).log

$(SLICE_BUILD)/slice_sim: $(SLICE_SOURCES) tests/unit/mcr_slice_unit.f
	@mkdir -p $(SLICE_BUILD)
	verilator --binary --timing -j 4 --timescale 1ns/1ps --top-module mcr_slice_unit_tb \
	  -Wno-fatal -Wno-lint -Wno-style -f tests/unit/mcr_slice_unit.f --Mdir $(SLICE_BUILD) -o slice_sim

run-slice: $(SLICE_BUILD)/slice_sim
	$(SLICE_BUILD)/slice_sim +verilator+seed+$(SEED) | tee $(SLICE_BUILD)/run_$(SEED).log
	grep -qx PASS $(SLICE_BUILD)/run_$(SEED).log
