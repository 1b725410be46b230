BUILD ?= build/top_rtl/unit
SEED ?= 1
PACKETS ?= 5000
TOP_RTL = $(filter rtl/% sim/%,$(shell cat tests/unit/files.f))

.PHONY: lint run

# the package also holds the slice's constants
lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module mcr_top $(TOP_RTL) tests/unit/stub/mcr_slice.sv

$(BUILD)/unit_sim: $(shell cat tests/unit/files.f)
	verilator --binary --timing -j 4 --timescale 1ns/1ps --top-module mcr_top_unit_tb \
	  -Wno-fatal -Wno-lint -Wno-style -f tests/unit/files.f --Mdir $(BUILD) -o unit_sim

run: $(BUILD)/unit_sim
	$(BUILD)/unit_sim +packets=$(PACKETS) +verilator+seed+$(SEED) | tee $(BUILD)/run_$(SEED).log
	grep -q "UNIT PASS" $(BUILD)/run_$(SEED).log
